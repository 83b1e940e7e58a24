# cpcal abstract, netlist and constraints for integration

source flow/config.tcl
set_thread_count $threads
open_stage final
file mkdir $build/views

# Write the abstract and the netlist without fill
# Every layer that the block uses is blocked over the whole die, because its
# metal fill lies in the gaps between wires and a chip route there would
# short to it.
write_abstract_lef -bloat_occupied_layers $build/views/cpcal.lef
write_verilog -remove_cells $fill_cells $build/views/cpcal.v

# Write each mode's constraints as timed on the built tree
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode [dict get $mode_sdc $mode]
}
foreach mode {func shift} {
    write_sdc -mode $mode $build/views/cpcal_$mode.sdc
}
