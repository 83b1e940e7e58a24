# Decap cells placed after detailed routing

source flow/config.tcl
set_thread_count $threads
open_stage eco
set out $::env(DECAP_LATE_OUT)
file mkdir $out

# Fill with decap first, and only the smallest plain fill between
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Count the router's own markers on the filled layout
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "decap-late: $markers markers left by the router's check"
write_db $out/cpcal.odb
write_def $out/cpcal.def
