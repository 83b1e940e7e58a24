# cpcal fill and final database

source flow/config.tcl
set_thread_count $threads
open_stage eco
file mkdir $build/final

# Fill the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Check that the fill left the wiring clean
check_routing final
report_design_area
save_stage final

# List the views that the stream needs
set file [open $build/final/stream.txt w]
foreach lef $lefs {
    puts $file "lef $lef"
}
foreach gds $cell_gds {
    puts $file "gds $gds"
}
puts $file "map $layer_map"
close $file
