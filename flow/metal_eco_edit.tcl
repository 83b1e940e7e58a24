# cpcal revision 3: rewire spare cells on the drop's final layout

source flow/config.tcl
set_thread_count $threads
set eco $::env(ECO_BUILD)
set start $::env(ECO_START)
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $start/cpcal.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $eco/edit

proc fail {message} {
    puts "metal_eco: ERROR $message"
    exit 1
}

# Find a net or instance by its name, with the brackets escaped as stored
proc bus_name {name index} {
    return "$name\\\[$index\\\]"
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}
proc find_one_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances match $pattern, expected one"
    }
    return [lindex $found 0]
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers and nets of the change
# RELOAD is the four flops clocked by the CTRL write; the third holds its bit
# inverted (its reset value is 1), so its D comes through an inverter.
set reload_flops {}
set reload_data {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [find_one_inst "u_regs.reload_cfg\\\\\\\[$bit\\\\\\\]*"]
    lappend reload_flops $flop
    lappend reload_data [[$flop findITerm D] getNet]
}
set write_enable [find_net [bus_name u_port.req_wdata 31]]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [find_net [bus_name u_port.req_addr $bit]]
}

# Read data bit 0 is loaded from an AND-OR gate, X = A1 & A2 | B1, so an OR
# term on B1 sets the bit in every state in which the register loads
set read_flop [find_one_inst "u_regs.core_rdata\\\\\\\[0\\\\\\\]*"]
set read_gate [[[$read_flop findITerm D] getNet] getFirstOutput]
if {$read_gate eq "NULL" || ![string match sg13g2_a21o_* [[[$read_gate getInst] getMaster] getName]]} {
    fail "bit 0 of the read data register is not loaded from an a21o gate"
}
set read_gate [$read_gate getInst]
set read_or_input [[$read_gate findITerm B1] getNet]
puts "metal_eco: read data bit 0 through [$read_gate getName], OR term on B1 ([$read_or_input getName])"

# Spare cells by group and function
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d\d)_\d+$} [$inst getName]]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
set used {}

# Leave out the spares whose pins the router could not reach in an earlier
# round, since other wires cross them (metal_eco_route.tcl lists them)
set avoid {}
if {[file exists $eco/avoid.txt]} {
    set file [open $eco/avoid.txt]
    set avoid [split [string trim [read $file]]]
    close $file
    puts "metal_eco: avoiding [llength $avoid] spare cells: $avoid"
}
proc take_spare {master x y} {
    set best ""
    foreach inst [dict get $::spares $master] {
        if {[lsearch -exact $::used $inst] >= 0 || [lsearch -exact $::avoid [$inst getName]] >= 0} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        fail "no spare $master left"
    }
    set inst [lindex $best 1]
    lappend ::used $inst
    return $inst
}

# Connections, kept as lists until the edit
# Each new gate takes its inputs from existing nets or from earlier gates'
# outputs; gate names are the gate map's.
set gates {}
set taps {}
set moves {}
proc centre_of {sources} {
    set sx 0
    set sy 0
    foreach source $sources {
        lassign $source x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $sources]}] [expr {$sy / [llength $sources]}]]
}
proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        fail "net [$net getName] has no driver"
    }
    return [pin_centre $driver]
}

# Take the spare nearest a place: the load for a gate that drives an existing
# pin, else the middle of its inputs' drivers
set gate_places {}
proc add_gate {name master inputs {anchor ""}} {
    if {$anchor eq ""} {
        set points {}
        foreach {pin source} $inputs {
            if {[dict exists $::gate_places $source]} {
                lappend points [dict get $::gate_places $source]
            } else {
                lappend points [driver_place $source]
            }
        }
        set anchor [centre_of $points]
    }
    lassign $anchor x y
    set inst [take_spare $master $x $y]
    set box [$inst getBBox]
    dict set ::gate_places $name [list [$box xMin] [$box yMin]]
    dict set ::gates $name [list $inst $inputs]
    return $inst
}

# RELOAD holds unless bit 31 of the write is set
# Bit 31 reaches the four selects through a spare buffer among them, since
# the register that holds it cannot drive the whole way alone (300 fF).
set hold_places {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [lindex $reload_flops $bit]
    add_gate reload_hold_$bit sg13g2_mux2_1 [list A0 [[$flop findITerm Q] getNet] A1 [lindex $reload_data $bit] \
        S reload_write] [pin_centre [$flop findITerm D]]
    dict set moves reload_hold_$bit [list $flop D]
    lappend hold_places [dict get $gate_places reload_hold_$bit]
}
add_gate reload_write sg13g2_buf_1 [list A $write_enable] [centre_of $hold_places]

# Address 0x804: bits 11 and 2 set, the other ten clear
set zero_pairs {{3 4} {7 9} {1 8} {10 0} {5 6}}
set index 0
foreach pair $zero_pairs {
    lassign $pair a b
    add_gate version_zero_$index sg13g2_nor2_1 [list A [lindex $address $a] B [lindex $address $b]]
    incr index
}
add_gate version_high_low sg13g2_nand2_1 {A version_zero_0 B version_zero_1}
add_gate version_mid_low sg13g2_nand2_1 {A version_zero_2 B version_zero_3}
add_gate version_top_low sg13g2_nand2_1 [list A version_zero_4 B [lindex $address 11]]
add_gate version_bit2_low sg13g2_inv_1 [list A [lindex $address 2]]

# Lead the later stages towards the read gate, so that no one gate drives
# the whole way there
set read_place [pin_centre [$read_gate findITerm B1]]
proc towards {target args} {
    set points [list $target]
    foreach name $args {
        lappend points [dict get $::gate_places $name]
    }
    return [centre_of $points]
}
add_gate version_left sg13g2_nor2_1 {A version_high_low B version_mid_low} \
    [towards $read_place version_high_low version_mid_low]
add_gate version_right sg13g2_nor2_1 {A version_top_low B version_bit2_low} \
    [towards $read_place version_top_low version_bit2_low]
add_gate version_miss sg13g2_nand2_1 {A version_left B version_right} \
    [towards $read_place version_left version_right]

# OR the match into B1: B1 = NAND(NOT B1, NOT match)
add_gate version_or_low sg13g2_inv_1 [list A $read_or_input] $read_place
add_gate version_or sg13g2_nand2_1 {A version_or_low B version_miss} $read_place
dict set moves version_or [list $read_gate B1]

# Apply the edit
# Inputs leave their tie nets. An existing net that gains pins keeps its
# wire and reaches them later through a tap (metal_eco_route.tcl); one that
# loses a pin loses the wire to it (metal_eco.py prune), or is routed anew if
# its wire lies on Metal1 to Metal3 alone.
proc upper_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 3} {
            return 1
        }
    }
    return 0
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}
foreach inst $used {
    $inst setDoNotTouch 0
}
set plan [open $eco/edit/plan.txt w]
set reroute {}

# Create the gates' output nets
set new_nets {}
dict for {name gate} $gates {
    lassign $gate inst inputs
    set net [odb::dbNet_create $block eco_$name]
    [output_pin $inst] connect $net
    dict set new_nets $name $net
    puts $plan "gate $name [$inst getName] [[$inst getMaster] getName] [$net getName]"
}

# Move the loads onto the new outputs
set lost {}
dict for {name load} $moves {
    lassign $load inst pin
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $new_nets $name]
    dict set lost [$old getName] $old
    set box [$iterm getBBox]
    puts $plan "move [$inst getName] $pin [$old getName] [[dict get $new_nets $name] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
dict for {name net} $lost {
    if {[upper_wire $net]} {
        puts $plan "prune $name"
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            puts $plan "keep $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    } else {
        dict set reroute $name $net
    }
}

# Connect the inputs
dict for {name gate} $gates {
    lassign $gate inst inputs
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
            fail "[$inst getName]/$pin is not tied low"
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        dict set reroute [$tie getName] $tie
        if {[dict exists $new_nets $source]} {
            $iterm connect [dict get $new_nets $source]
        } elseif {[dict exists $reroute [$source getName]]} {
            $iterm connect $source
        } else {
            set box [$iterm getBBox]
            puts $plan "tap [$source getName] [$inst getName] $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            set box [[$source getFirstOutput] getBBox]
            puts $plan "driver [$source getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# Unroute the nets that are routed anew
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $plan "route $name"
}
dict for {name net} $new_nets {
    puts $plan "route [$net getName]"
}
foreach inst $used {
    $inst setDoNotTouch 1
}
close $plan
write_def $eco/edit/cpcal.def
puts "metal_eco: [llength $used] spare cells used, [dict size $gates] gates, plan in $eco/edit/plan.txt"
