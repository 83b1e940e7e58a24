# cpcal stage checks

# Read the constraints and stop on any command that matches nothing
# The timer only warns when a name or pattern finds no object, and the
# command then does nothing, so the warnings are counted here.
proc read_constraints {} {
    with_output_to_variable log {
        read_sdc $::sdc
    }
    puts -nonewline $log
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|names nothing)} $log]
    if {$unmatched} {
        error "check: $unmatched constraint warnings of objects that match nothing in $::sdc"
    }
    puts "check: every object named in $::sdc is found"
}

# Stop on any gap in the constraints
# Scan flop inputs stay open until the chains are stitched, so an
# unconstrained pin without a net counts only from then on.
proc check_constrained {} {
    with_output_to_variable log {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
            -generated_clocks -clock_gating
    }
    if {[string trim $log] ne ""} {
        puts $log
        error "check: the constraints leave gaps"
    }
    with_output_to_variable log {
        check_setup -verbose -unconstrained_endpoints
    }
    set open 0
    set untimed {}
    foreach line [split $log \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr open
            continue
        }
        lappend untimed $name
    }
    if {[llength $untimed]} {
        puts "check: [llength $untimed] unconstrained endpoints, such as"
        puts "  [join [lrange $untimed 0 19] "\n  "]"
        error "check: [llength $untimed] endpoints have no timing constraint"
    }
    puts "check: every connected endpoint is constrained ($open open scan pins left out)"
}

# Stop on memories that are loose, off the row grid, outside the core or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            lappend faults "$name is $status, not fixed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name lies off the site and row grid"
        }
        foreach other $macros {
            set edge [$other getBBox]
            if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] &&
                [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    foreach fault $faults {
        puts "check: $fault"
    }
    if {[llength $faults]} {
        error "check: [llength $faults] faults in the memory placement"
    }
    puts "check: [llength $macros] memories fixed inside the core, on the grid and apart"
}

# Stop on cells whose supply pins are not on a net
proc check_supplies {} {
    set block [ord::get_db_block]
    set count 0
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            incr count
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts "check: unconnected supply pins, such as"
        puts "  [join [lrange $open 0 9] "\n  "]"
        error "check: [llength $open] of $count supply pins are unconnected"
    }
    puts "check: all $count supply pins are connected"
}

# Stop on any fault of the legal placement
proc check_legal {} {
    with_output_to_variable log {
        check_placement -verbose
    }
    puts -nonewline $log
    set faults [regexp -all -line {^\[(WARNING|ERROR) DPL-[0-9]+\]} $log]
    if {$faults} {
        error "check: $faults kinds of placement fault"
    }
    puts "check: the placement is legal"
}
