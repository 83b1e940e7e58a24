# cpcal 160 MHz speed grade: the values that differ from flow/config.tcl
# flow/config.tcl sources this file last when the Makefile builds the grade
# (REVISION=fast), so the released levels never read it.

# Constraints of the grade, by mode
set sdc constraints/fast/func.sdc
set mode_sdc {func constraints/fast/func.sdc shift constraints/fast/shift.sdc}

# Core reset tree, root first: strong cells where the wires cross the die
set reset_tree_cells {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
set reset_tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_aim 0.25

# Memory clocks lead their read registers by this much at the slow corner
set memory_clock_lead 0.2
