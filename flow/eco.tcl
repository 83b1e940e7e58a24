# cpcal timing ECO on the routed design

source flow/config.tcl
set_thread_count $threads
open_stage_corners route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $barred_cells
unset_dont_use $antenna_cell
file mkdir $build/eco

# Time the extracted wires
read_extracted $build/eco/spef_before
report_corners
set setup [worst_slack max]
set hold [worst_slack min]
set slews [sta::max_slew_violation_count]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew violations" $setup $hold $slews]

# Pass the routed design on unchanged when nothing fails
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    puts "eco: nothing to repair"
    file copy -force $build/route/cpcal.odb $build/route/cpcal.def $build/eco

    # Date the copies now, since a copy keeps the routed files' older time
    # and make would then run this stage again each time
    set now [clock seconds]
    file mtime $build/eco/cpcal.odb $now
    file mtime $build/eco/cpcal.def $now
    exit
}

# Note where every cell stands before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires
global_route -start_incremental
if {$slews > 0} {
    repair_design
}
if {$setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Legalise with only new and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Unroute the nets of every new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets unrouted"

# Route the changes
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt
set_thread_count $route_threads
route_in_detail eco
check_routing eco
save_stage eco
report_routed eco
