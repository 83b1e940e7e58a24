# cpcal routing

source flow/config.tcl
set_thread_count $threads
open_stage_corners cts
set ::clock_tree_built 1
read_sdc $sdc
source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $barred_cells
unset_dont_use $antenna_cell
file mkdir $build/route

# Route globally and stop on overflow
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# Route in detail, then cure what antenna faults the router left and route again
set_thread_count $route_threads
detailed_route -output_drc $build/route/drc_route.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set faults [check_antennas -report_file $build/route/antenna.rpt]
    puts "route: antenna round $round, $faults nets over the ratio"
    if {$faults == 0} {
        break
    }
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $build/route/drc_route.rpt -verbose 1
}
check_antennas -report_file $build/route/antenna.rpt

# Check the wiring with the router's own rules
drt::check_drc -output_file $build/route/drc.rpt
set markers [llength [regexp -all -inline {violation type:} [read [open $build/route/drc.rpt]]]]
puts "route: $markers markers left by the router's check"

# Write the routed design before extraction, which drops the router's patches
save_stage route

# Report timing on extracted wires
read_extracted $build/route/spef
report_design_area
report_corners
report_clock_slew $clock_slew_limit
report_port_skew $port_skew_limit
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $build/route/timing.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $build/route/hold.txt
