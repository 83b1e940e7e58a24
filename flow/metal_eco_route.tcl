# cpcal revision 3: route the rewired nets on Metal1 to Metal3

source flow/config.tcl
source tools/eco.tcl
set_thread_count $threads
set eco $::env(ECO_BUILD)
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $eco/edit/pruned.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc fail {message} {
    puts "metal_eco: ERROR $message"
    exit 1
}

# Read the plan of the edit
set route {}
set taps {}
set file [open $eco/edit/plan.txt]
while {[gets $file line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        route {
            lappend route [lindex $words 1]
        }
        tap {
            dict lappend taps [lindex $words 1] [list [lindex $words 2] [lindex $words 3]]
        }
    }
}
close $file

# Make each tap: a temporary net from a pin at the tap point that
# metal_eco.py chose, on the other of Metal2 and Metal3 so that it does not
# short the parent's wire
set file [open $eco/edit/taps.txt]
while {[gets $file line] >= 0} {
    lassign [split $line " "] kind tap_name name layer x y pin_layer
    set net [odb::dbNet_create $block $tap_name]
    set bterm [odb::dbBTerm_create $net $tap_name]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $pin_layer] [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]
    $bpin setPlacementStatus FIRM
    foreach load [dict get $taps $name] {
        lassign $load inst_name pin
        set inst [$block findInst $inst_name]
        $inst setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $inst setDoNotTouch 1
    }
    lappend route $tap_name
}
close $file

# Hold every other net, and keep the routed ones to Metal1 to Metal3
set free {}
foreach name $route {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name to route"
    }
    dict set free $name 1
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} {
        continue
    }
    $net setDoNotTouch 1
    incr held
}
puts "metal_eco: routing [dict size $free] nets, holding $held"
set_routing_layers -signal $signal_layers
eco_keep_layers [dict keys $free] Metal1-Metal3

# Route
global_route -allow_congestion
set start [clock seconds]
eco_detailed_route $eco/edit/route_drc.rpt
puts "metal_eco: detailed routing took [expr {[clock seconds] - $start}] s"

# List the spares at whose pins a new wire meets another net, for the next
# round of the edit to leave out
set file [open $eco/edit/route_drc.rpt]
set report [read $file]
close $file
set blocked {}
foreach {match first second x1 y1 x2 y2} [regexp -all -inline \
        {srcs: net:(\S+) net:(\S+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    foreach name [list $first $second] {
        set net [$block findNet $name]
        if {![string match eco_* $name] || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            if {[string match spare_* [$inst getName]] && [$box xMin] <= $x2 * 1000 && $x1 * 1000 <= [$box xMax] &&
                    [$box yMin] <= $y2 * 1000 && $y1 * 1000 <= [$box yMax]} {
                dict set blocked [$inst getName] 1
            }
        }
    }
}
set markers [regexp -all {violation type:} $report]
if {[dict size $blocked]} {
    set file [open $eco/avoid.txt a]
    puts $file [join [dict keys $blocked] "\n"]
    close $file
    puts "metal_eco: $markers markers, spares blocked by other wires: [dict keys $blocked]"
    exit 3
}
if {$markers} {
    fail "$markers markers left by the router, see $eco/edit/route_drc.rpt"
}
write_def $eco/edit/routed.def
