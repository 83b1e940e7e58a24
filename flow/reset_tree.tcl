# cpcal core reset tree

# The core reset's release leaves its synchroniser through the test_mode
# multiplexer and reaches every clear pin of clk_core within one cycle. Repair
# strings it through dozens of small buffers. This builds a tree instead: the
# clear pins are split by region into clusters of at most max_fanout, every
# pin sits the same number of buffers below the root, and each buffer stands
# at the middle of what it drives. The tree's nets are then kept from later
# repairs, so the tree stays as planned.

# Find the net that the synchroniser's multiplexer drives
proc reset_tree_root {synchroniser} {
    set block [ord::get_db_block]
    set net [$block findNet $synchroniser.stage2]
    if {$net eq "NULL"} {
        error "reset tree: no net $synchroniser.stage2"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            return [[$inst findITerm X] getNet]
        }
    }
    error "reset tree: no test_mode multiplexer behind $synchroniser.stage2"
}

# Collect the loads below a net through buffers, and the buffers passed
proc reset_tree_loads {net loads_name buffers_name} {
    upvar $loads_name loads $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            reset_tree_loads [[$inst findITerm X] getNet] loads buffers
        } else {
            lappend loads $iterm
        }
    }
}

# Split points {x y item} into parts of near equal size, by region
proc reset_tree_split {points parts} {
    if {$parts == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $points]) * $first / $parts))}]
    concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [reset_tree_split [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# Build one buffer of the tree over its points, below it the rest
# Returns {x y input_iterm} of the new buffer.
proc reset_tree_level {points level} {
    global reset_tree_state
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set levels [dict get $reset_tree_state levels]
    set fanout [dict get $reset_tree_state fanout]
    set cell [lindex [dict get $reset_tree_state cells] [expr {$level - 1}]]

    # Split the points into the children of this buffer
    if {$level < $levels} {
        set capacity [expr {int(pow($fanout, $levels - $level))}]
        set parts [expr {([llength $points] + $capacity - 1) / $capacity}]
        set loads {}
        foreach group [reset_tree_split $points $parts] {
            lappend loads [reset_tree_level $group [expr {$level + 1}]]
        }
    } else {
        set loads $points
    }

    # Place a buffer at the middle of its loads and wire them to it
    dict incr reset_tree_state count
    set count [dict get $reset_tree_state count]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master reset_tree_${level}_$count]
    set net [odb::dbNet_create $block reset_tree_net_${level}_$count]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    foreach load $loads {
        [lindex $load 2] connect $net
    }
    dict lappend reset_tree_state nets $net
    return [list $x $y [$inst findITerm A]]
}

# Replace the repair buffers of the core reset by a planned tree
proc build_reset_tree {synchroniser cells fanout} {
    global reset_tree_state
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [reset_tree_root $synchroniser]

    # Take the loads off the old buffers and remove those
    set loads {}
    set buffers {}
    reset_tree_loads $root loads buffers
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    puts "reset tree: [llength $loads] loads of [$root getName], [llength $buffers] repair buffers removed"

    # Build the levels, as many as the fanout limit needs
    set levels 1
    while {pow($fanout, $levels) < [llength $loads]} {
        incr levels
    }
    if {$levels > [llength $cells]} {
        error "reset tree: $levels levels needed, cells given for [llength $cells]"
    }
    set cells [lrange $cells end-[expr {$levels - 1}] end]
    set reset_tree_state [dict create levels $levels fanout $fanout cells $cells count 0 nets [list $root]]
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
    }
    set top [reset_tree_level $points 1]
    [lindex $top 2] connect $root
    puts "reset tree: [dict get $reset_tree_state count] buffers in $levels levels ([join $cells {, }]), fanout at most $fanout"
    return [dict get $reset_tree_state nets]
}

# Keep the tree's nets from later repairs
proc keep_reset_tree {synchroniser} {
    set root [reset_tree_root $synchroniser]
    set loads {}
    set buffers {}
    reset_tree_loads $root loads buffers
    set nets [list $root]
    foreach inst $buffers {
        lappend nets [[$inst findITerm X] getNet]
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "reset tree: [llength $nets] nets with [llength $loads] loads kept from repair"
}

# Find the late rising arrival at a pin, or an empty string
proc reset_tree_arrival {pin {corner ""}} {
    set command [list report_arrival -digits 6 $pin]
    if {$corner ne ""} {
        set command [list report_arrival -scene $corner -digits 6 $pin]
    }
    with_output_to_variable text $command
    if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# Size each buffer of the tree for an even delay a level
# Loads differ from region to region, so one cell a level leaves the
# branches far apart. Each round moves a buffer one size up where its delay
# is over the aim and one size down where it is well under.
proc size_reset_tree {synchroniser cells aim rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set root [reset_tree_root $synchroniser]
        set loads {}
        set buffers {}
        reset_tree_loads $root loads buffers
        set changed 0
        set worst 0.0
        foreach inst $buffers {
            set name [$inst getName]
            set input [reset_tree_arrival [get_pins $name/A]]
            set output [reset_tree_arrival [get_pins $name/X]]
            if {$input eq "" || $output eq ""} {
                error "reset tree: no arrival at $name"
            }
            set delay [expr {$output - $input}]
            set worst [expr {max($worst, $delay)}]
            set size [lsearch -exact $cells [[$inst getMaster] getName]]
            if {$delay > $aim && $size < [llength $cells] - 1} {
                replace_cell $name [lindex $cells [expr {$size + 1}]]
                incr changed
            } elseif {$delay < 0.6 * $aim && $size > 0} {
                replace_cell $name [lindex $cells [expr {$size - 1}]]
                incr changed
            }
        }
        puts [format "reset tree: sizing round %d, worst buffer delay %.3f ns, %d buffers resized" $round $worst $changed]
        if {!$changed} {
            break
        }
    }
}

# Report the tree's arrival spread at its loads, for each corner loaded
proc report_reset_tree {synchroniser} {
    set root [reset_tree_root $synchroniser]
    set loads {}
    set buffers {}
    reset_tree_loads $root loads buffers
    set depths {}
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    set driver [$root getFirstOutput]
    set source [get_pins [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $source]
        set start [lindex [regexp -inline {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text] 2]
        set early 1e30
        set late -1e30
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> low high]} {
                set early [expr {min($early, $low)}]
                set late [expr {max($late, $high)}]
            }
        }
        if {$start eq "" || $late < 0} {
            puts "reset tree: $corner no arrival found"
            continue
        }
        puts [format "reset tree: %s insertion %.3f to %.3f ns from the multiplexer, spread %.3f ns, %d loads, %d buffers" \
            $corner [expr {$early - $start}] [expr {$late - $start}] [expr {$late - $early}] [llength $pins] [llength $buffers]]
    }
}
