# cpcal decoupling cells

# Decap goes in after the last legalisation and before detailed routing, so
# that the router sees the cells' Metal1 and keeps its wires clear of it
# (M1.b). The share of free area left to plain fill lies farthest from the
# clock leaves and the beam stages, and keeps room for antenna diodes and an
# ECO's buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Bin the clock tree's leaf buffers and the beam stages' cells
set bin [expr {round($decap_bin * $dbu)}]
set hot {}
set hot_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $decap_near {
        if {[string match $pattern $name]} {
            set match 1
            break
        }
    }
    if {!$match} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend hot "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
    incr hot_count
}
puts "decap: $hot_count clock leaf and beam stage cells to weight towards"

proc nearest_hot {x y} {
    set bx [expr {$x / $::bin}]
    set by [expr {$y / $::bin}]
    set best 1e12
    for {set ring 0} {$ring <= $::decap_rings} {incr ring} {
        if {$best < ($ring - 1) * $::bin} {
            break
        }
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
                if {![dict exists $::hot $key]} {
                    continue
                }
                foreach point [dict get $::hot $key] {
                    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                    if {$distance < $best} {
                        set best $distance
                    }
                }
            }
        }
    }
    return $best
}

# Find the free stretches of each row
set by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set masters {}
foreach {name sites} $decap_cells {
    lappend masters [$db findMaster $name] $sites
}
set slots {}
set free_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set orient [$row getOrient]
    set spans {}
    if {[dict exists $by_row $y]} {
        set spans [dict get $by_row $y]
    }
    foreach box_blocked $blocked {
        lassign $box_blocked x1 y1 x2 y2
        if {$y1 < $y + $height && $y < $y2} {
            lappend spans [list $x1 $x2]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set at [$box xMin]
    set end [$box xMax]
    lappend spans [list $end $end]
    foreach span $spans {
        lassign $span left right
        set left [expr {min($left, $end)}]
        if {$left > $at} {
            set free_area [expr {$free_area + ($left - $at) * double($height)}]
            foreach {master sites} $masters {
                set width [expr {$sites * $site}]
                while {$at + $width <= $left} {
                    set distance [nearest_hot [expr {$at + $width / 2}] [expr {$y + $height / 2}]]
                    lappend slots [list $distance $at $y $orient $master]
                    incr at $width
                }
            }
        }
        set at [expr {max($at, $right)}]
        if {$at >= $end} {
            break
        }
    }
}

# Take the slots nearest the hot cells until the decap share is reached
set target [expr {$decap_share * $free_area}]
set area 0
set count 0
foreach slot [lsort -real -index 0 $slots] {
    lassign $slot distance x y orient master
    set cell_area [expr {[$master getWidth] * double([$master getHeight])}]
    if {$area + $cell_area > $target} {
        break
    }
    set inst [odb::dbInst_create $block $master decap_[incr count]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set area [expr {$area + $cell_area}]
}
global_connect
puts [format "decap: %d cells, %.0f um2, %.1f %% of %.0f um2 free, the farthest within %.1f um of a hot cell" \
    $count [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $free_area}] [expr {$free_area / $dbu / $dbu}] \
    [expr {$count ? $distance / $dbu : 0}]]
