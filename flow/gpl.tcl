# cpcal global placement

source flow/config.tcl
source flow/checks.tcl
set_thread_count $threads
open_stage pdn

# Check the constraints, memories and supplies before placing
read_constraints
check_constrained
check_macros
check_supplies

source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $barred_cells

# Fix the spare cell groups
source flow/spares.tcl
check_supplies

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage gpl
