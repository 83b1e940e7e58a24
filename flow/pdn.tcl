# cpcal power grid

source flow/config.tcl
set_thread_count $threads
open_stage scan

# Join cell and memory supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps north-south, which are the pins
# The rails run parallel to Metal5, so they join the TopMetal1 straps directly.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 30.0 -spacing 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps west-east, in a grid of their own
# Within the rail grid the router of the grid would try to join each rail to a
# parallel Metal5 strap and stop. Each strap lies midway between two rails
# (pitch and spacing in whole rows of 3.78 um) to leave room for the rails'
# via stacks, and the pitch leaves most Metal5 tracks to the beam bus.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 49.14 -offset 13.23 -spacing 5.56
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Memory grids: Metal5 straps across each memory's Metal4 supply pins
# The pitch is below the height of the shortest supply pin (VDDARRAY! of the
# 64x64 memory, about 19 um), so every pin gets a strap of its net.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 1.6 -pitch 14.0 -offset 3.0 -spacing 5.4
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# Count the Metal5 tracks that cross the die untouched by the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[$block getTech] findLayer Metal5]
set grid [$block findTrackGrid $metal5]
set clearance [expr {[$metal5 getSpacing] + [$metal5 getWidth] / 2}]
set taken {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $metal5} {
                    lappend taken [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set y [lindex [$box getViaXY] 1]
            foreach part [$via getBoxes] {
                if {[$part getTechLayer] eq $metal5} {
                    lappend taken [list [expr {$y + [$part yMin] - $clearance}] [expr {$y + [$part yMax] + $clearance}]]
                }
            }
        }
    }
}
set free 0
foreach y [$grid getGridY] {
    set clear 1
    foreach span $taken {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
            set clear 0
            break
        }
    }
    incr free $clear
}
puts "pdn: $free Metal5 tracks cross the die free of the grid"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
