# cpcal spare cells

# Build one group as a block of rows: the gates, then the tie cells that hold
# their inputs low. Every output stays open. The flop is held in reset and
# clocked through a spare clock gate whose enable is tied low, because an
# unclocked register fails the timing checks. An ECO that uses a flop ties
# that enable high or moves the flop's clock pin to a leaf nearby.
proc spare_group {index x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [format "spare_%02d" $index]
    set cells {}
    set inputs {}
    set count 0
    foreach {master number} $::spare_cells {
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[incr count]]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $::spare_clock_net
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set ties [expr {([llength $inputs] + $::max_fanout - 1) / $::max_fanout}]
    for {set i 0} {$i < $ties} {incr i} {
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie_$i]
        set net [odb::dbNet_create $block ${prefix}_low_$i]
        [$tie findITerm $::spare_tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$i * $::max_fanout}] [expr {($i + 1) * $::max_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
    }

    # Pack the group into rows from its corner, left to right
    set row 0
    set at $x
    set limit [expr {$x + round($::spare_width * $dbu)}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$at + $width > $limit} {
            incr row
            set at $x
        }
        if {$row >= $::spare_rows} {
            error "spares: group $prefix does not fit in $::spare_rows rows"
        }
        set row_y [expr {$y + $row * $::row_pitch}]
        $inst setOrient [dict get $::row_orient $row_y]
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set at [expr {$at + $width}]
    }
    return [llength $cells]
}

# Check that a box lies on rows, clear of blockages, regions and macros
proc spare_site_free {x1 y1 x2 y2} {
    for {set y $y1} {$y < $y2} {incr y $::row_pitch} {
        if {![dict exists $::row_spans $y]} {
            return 0
        }
        set covered 0
        foreach {low high} [dict get $::row_spans $y] {
            if {$low <= $x1 && $x2 <= $high} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    foreach box $::spare_keepouts {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the rows by height, with their spans and orientation
set row_spans {}
set row_orient {}
set site_step 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [$box xMin] [$box xMax]
    dict set row_orient [$box yMin] [$row getOrient]
    set row_pitch [[$row getSite] getHeight]
    set site_step [[$row getSite] getWidth]
}

# Keep out of the macros, the placement blockages and the regions other
# than the edge bands
set spare_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($halo_channel * $dbu)}]
        lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getName] in $spare_open_regions} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Find the free place for a box nearest a point, searching outward in rings
proc spare_place {centre_x centre_y width height} {
    set best ""
    for {set ring 0} {$ring < 400 && $best eq ""} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set x [expr {$::core_x1 + round(($centre_x - $width / 2.0 - $::core_x1) / $::site_step + $dx * 8) * $::site_step}]
                set y [expr {$::core_y1 + round(($centre_y - $height / 2.0 - $::core_y1) / $::row_pitch + $dy) * $::row_pitch}]
                if {[spare_site_free $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
                    set distance [expr {hypot($x + $width / 2.0 - $centre_x, $y + $height / 2.0 - $centre_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place near [expr {$centre_x / $::dbu}] [expr {$centre_y / $::dbu}] um"
    }
    lappend ::spare_keepouts [list [lindex $best 1] [lindex $best 2] [expr {[lindex $best 1] + $width}] \
        [expr {[lindex $best 2] + $height}]]
    return $best
}

set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_width [expr {[$core xMax] - $core_x1}]
set core_height [expr {[$core yMax] - $core_y1}]

# Gate the spare flops' clock off, from the middle of the core
# The gate's enable comes from a flop held in reset, since the timer takes
# a gate with a tied enable for a stopped clock and its registers as unclocked.
set spare_clock_net [odb::dbNet_create $block spare_clock]
set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] spare_clock_gate]
set enable [odb::dbInst_create $block [$db findMaster [lindex $spare_cells 0]] spare_clock_enable]
set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_clock_tie]
set low [odb::dbNet_create $block spare_clock_low]
set on [odb::dbNet_create $block spare_clock_on]
set core_clock [[$block findBTerm $spare_clock] getNet]
[$tie findITerm $spare_tie_pin] connect $low
foreach pin {D SCD SCE RESET_B} {
    [$enable findITerm $pin] connect $low
}
[$enable findITerm CLK] connect $core_clock
[$enable findITerm Q] connect $on
[$gate findITerm GATE] connect $on
[$gate findITerm SCE] connect $low
[$gate findITerm CLK] connect $core_clock
[$gate findITerm GCLK] connect $spare_clock_net
$low setDoNotTouch 1
$on setDoNotTouch 1
set width 0
foreach inst [list $gate $enable $tie] {
    incr width [[$inst getMaster] getWidth]
}
lassign [spare_place [expr {$core_x1 + $core_width / 2}] [expr {$core_y1 + $core_height / 2}] $width $row_pitch] distance x y
foreach inst [list $gate $enable $tie] {
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Put a group at the free place nearest each grid point
set group_width [expr {round($spare_width * $dbu)}]
set group_height [expr {$spare_rows * $row_pitch}]
set placed 3
set index 0
for {set row 0} {$row < [lindex $spare_grid 1]} {incr row} {
    for {set column 0} {$column < [lindex $spare_grid 0]} {incr column} {
        set centre_x [expr {$core_x1 + ($column + 0.5) * $core_width / [lindex $spare_grid 0]}]
        set centre_y [expr {$core_y1 + ($row + 0.5) * $core_height / [lindex $spare_grid 1]}]
        lassign [spare_place $centre_x $centre_y $group_width $group_height] distance x y
        set cells [spare_group [incr index] $x $y]
        incr placed $cells
        puts [format "spares: group %d at %.2f %.2f um, %.1f um from its grid point, %d cells" $index \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / $dbu}] $cells]
    }
}
global_connect
puts "spares: $index groups and a clock gate, $placed cells"
