# cpcal revision 3: check the joined wiring and save the final database

source flow/config.tcl
source tools/eco.tcl
set_thread_count $threads
set eco $::env(ECO_BUILD)
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $eco/edit/merged.def
set block [ord::get_db_block]
file mkdir $eco/final

proc fail {message} {
    puts "metal_eco: ERROR $message"
    exit 1
}

# Check the wires: the router's rules, opens and antennas
set status 0
drt::check_drc -output_file $eco/final/drc.rpt
set file [open $eco/final/drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "metal_eco: $markers markers in the router's check"
set antennas [check_antennas -report_file $eco/final/antenna.rpt]
puts "metal_eco: $antennas antenna violations"
if {$markers || $antennas} {
    fail "the joined wiring is not clean"
}

# List the wiring faults: the drop's own loops on Metal1 stay, and so do the
# stubs above Metal3 left where a pin was cut away, since those masks are frozen
set faults [eco_wiring_faults]
puts "metal_eco: $faults wiring faults, listed above"

# Time the change at the slow corner on estimated wires
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_file
estimate_parasitics -placement
report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded -fields {slew cap fanout} \
    > $eco/final/timing.txt
report_checks -path_delay min -through [get_nets eco_*] >> $eco/final/timing.txt
puts "metal_eco: worst setup through the new nets [sta::format_time [sta::worst_slack_cmd max] 3] ns (estimate)"

# Save the final database and the stream's view list
write_db $eco/final/cpcal.odb
write_def $eco/final/cpcal.def
set file [open $eco/final/stream.txt w]
foreach lef $lefs {
    puts $file "lef $lef"
}
foreach gds $cell_gds {
    puts $file "gds $gds"
}
puts $file "map $layer_map"
close $file
