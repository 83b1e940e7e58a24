# cpcal stage netlists

source flow/config.tcl
set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
file mkdir $build/netlist

# Write the whole netlist
write_verilog $build/netlist/$stage.v

# Write it again without the scan outputs, for the functional comparison
# The chains end on ports that the RTL ties low, so those ports leave the
# netlist and their buffers drive internal nets. Placement keeps port nets
# from repair, so each is released first.
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        [$term getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $term
    }
}
write_verilog $build/netlist/${stage}_functional.v
