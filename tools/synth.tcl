# cpcal synthesis

# Take the arguments from tools.mk
lassign $argv out_dir lags sdc threads
set files [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Read the slow-corner cells first, since they set the units, then the memories
# Scan flops come in after the floorplan. Flops with a second output, the
# clock gate without a test input, latches, three-state, fill, decap, antenna
# and delay cells are barred.
set barred {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_lgcp_1
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate*
}
read_liberty -dont_use $barred $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Take wires from the technology LEF, not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# Keep every register as written
# Registers that are constant or equal from reset on would otherwise be
# merged, and the register check against the RTL could not pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top cpcal -parameter LAGS=$lags {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synthesis: [llength $gates] clock gates kept"

synthesize
report_results

# Write the netlist and reports
file mkdir $out_dir
write_netlist $out_dir/cpcal.v
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt

# Give each gate to the unit of the first register, memory or output it feeds
proc unit_of {name} {
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} {
        return top
    }
    return $unit
}
set owner {}
set ends [all_registers -data_pins]
foreach macro [get_cells -filter "is_macro == 1" *] {
    lappend ends {*}[get_pins -of_objects $macro -filter "direction == input"]
}
foreach pin [lsort [lmap end $ends {get_full_name $end}]] {
    regsub {/[^/]*$} $pin {} instance
    set unit [unit_of $instance]
    foreach cell [get_fanin -to [get_pins $pin] -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $owner $name]} {
            dict set owner $name $unit
        }
    }
}

# Count cells and area by unit
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_dfr* $ref] || [get_property $cell is_macro] || ![dict exists $owner $name]} {
        set unit [unit_of $name]
    } else {
        set unit [dict get $owner $name]
    }
    set area [get_property $cell area]
    set plain [expr {![get_property $cell is_buffer] && ![string match sg13g2_tie* $ref]}]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0 0.0 0}
    }
    lassign [dict get $units $unit] all logic total_area flops
    incr all
    incr logic $plain
    set total_area [expr {$total_area + $area}]
    if {[string match sg13g2_dfr* $ref]} {
        incr flops
    }
    dict set units $unit [list $all $logic $total_area $flops]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-16s %8s %8s %8s %12s" unit cells plain flops area_um2]
set sums {0 0 0 0.0}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] all logic total_area flops
    puts $report [format "%-16s %8d %8d %8d %12.1f" $unit $all $logic $flops $total_area]
    lassign $sums s_all s_logic s_flops s_area
    set sums [list [expr {$s_all + $all}] [expr {$s_logic + $logic}] [expr {$s_flops + $flops}] [expr {$s_area + $total_area}]]
}
lassign $sums s_all s_logic s_flops s_area
puts $report [format "%-16s %8d %8d %8d %12.1f" total $s_all $s_logic $s_flops $s_area]
close $report
