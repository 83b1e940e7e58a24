# cpcal timing view of one corner

source flow/config.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
file mkdir $build/views

# Read the final layout with this corner's views alone
# With several corners loaded, a model takes the slow corner's clock to
# output at the fast corner too, which would hide hold misses at the top.
foreach lef $lefs {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build/final/cpcal.odb

# Extract the wires and scale them for the corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/views/cpcal.spef
set file [open $build/views/cpcal.spef]
set text [read $file]
close $file
set spread [dict get $corners $corner spread]
set file [open $build/views/cpcal_$corner.spef w]
puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $spread PF"] $text]
close $file
file delete $build/views/cpcal.spef
read_spef $build/views/cpcal_$corner.spef

# Constrain without the driving cells, which name the slow library
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set file [open $build/views/model_$corner.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $file $line
    }
}
close $file
set ::clock_tree_built 1
read_sdc $build/views/model_$corner.sdc
file delete $build/views/model_$corner.sdc

# Write the timing model
write_timing_model -library_name cpcal_$corner $build/views/cpcal_$corner.lib
report_worst_slack -max
report_worst_slack -min
