# cpcal detailed placement

source flow/config.tcl
source flow/checks.tcl
set_thread_count $threads
open_stage stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints
check_constrained
source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $barred_cells

# Buffer the ports, repair slew, load and fan-out, then legalise
estimate_parasitics -placement
buffer_ports

# Keep each port on its own buffer
# Later repairs may otherwise hang loads straight on a port net (the reset
# synchronizer of rst_reg_n was found on its port after the clock tree).
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact {clk_core clk_reg} [$net getName]] < 0} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "place: $kept port nets kept from repair"
repair_design
detailed_placement

# Distribute the core reset by a planned tree where the settings give one
if {[llength $reset_tree_cells]} {
    source flow/reset_tree.tcl
    build_reset_tree $reset_tree_synchroniser $reset_tree_cells $max_fanout
    keep_reset_tree $reset_tree_synchroniser
    detailed_placement
    size_reset_tree $reset_tree_synchroniser $reset_tree_sizes $reset_tree_aim 4
    detailed_placement
    global_connect
}

# Buffer memory inputs that repair left slow
# Repair buffers a memory input as if the wire could cross the macro beside
# it, where only Metal5 runs west-east. A buffer at the pins' edge takes the
# slew limit of the memory off the long wire round the macro.
estimate_parasitics -placement
with_output_to_variable slow {report_check_types -max_slew -max_capacitance -violators}
set loads {}
foreach {all pin} [regexp -all -inline {\n(\S+u_macro/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $slow] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    dict lappend loads [list [[$iterm getNet] getName] [$inst getName]] $iterm
}
set count 0
dict for {key iterms} $loads {
    set inst [[lindex $iterms 0] getInst]
    set box [$inst getBBox]
    set pin_box [[lindex $iterms 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
        set y [expr {[$box yMin] / double($dbu) - $halo_channel - 2.0}]
    } else {
        set y [expr {[$box yMax] / double($dbu) + $halo_channel + 2.0}]
    }
    set pins {}
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
        -buffer_name memory_input_buffer_$count -net_name memory_input_net_$count
    incr count
}
puts "place: $count memory inputs buffered at their pins"
detailed_placement
check_legal
check_supplies

# Report timing at the slow corner
file mkdir $build/place
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $build/place/timing.txt
report_checks -path_delay max -group_path_count 200 -format end > $build/place/endpoints.txt
report_failing_paths -max_count 50 -file $build/place/failing.json
save_stage place
