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

# Route globally; an overflow stops the stage
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route/congestion.rpt -verbose
check_congestion $build/route/congestion.rpt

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
check_congestion $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# Add the decoupling cells
source flow/decap.tcl
check_placement

# Route in detail
set_thread_count $route_threads
route_in_detail route
check_routing route

# Write the routed design before extraction, which drops the router's patches
save_stage route
report_routed route
