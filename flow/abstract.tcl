# cpcal abstract, netlist and constraints for integration

source flow/config.tcl
set_thread_count $threads
open_stage final
file mkdir $build/views

# Write the abstract and the netlist without fill
write_abstract_lef $build/views/cpcal.lef
write_verilog -remove_cells $fill_cells $build/views/cpcal.v

# Write each mode's constraints as timed on the built tree
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode {func shift} {
    write_sdc -mode $mode $build/views/cpcal_$mode.sdc
}
