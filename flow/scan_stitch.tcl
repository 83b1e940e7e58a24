# cpcal scan chains

source flow/config.tcl
set_thread_count $threads
open_stage gpl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set terms [$net getBTerms]
        if {[llength $terms]} {
            return [[lindex $terms 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach pin [[$driver getInst] getITerms] {
            set mterm [$pin getMTerm]
            if {[$pin isInputSignal] && [$mterm getName] in {A CLK}} {
                set iterm $pin
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Find the net on a pin, or make one
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Find the centre of a cell
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_masters [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set flops [$inst getName] [list $inst [clock_port [$inst findITerm CLK]]]
    }
}
puts "scan: [dict size $flops] scan flops"

# Keep each synchroniser's first stage just ahead of its second stage, so that
# the first stage drives nothing else and ends no chain
set follower {}
dict for {name entry} $flops {
    set first 0
    foreach pattern $sync_first_stages {
        if {[string match $pattern $name]} {
            set first 1
        }
    }
    if {!$first} {
        continue
    }
    set q [[lindex $entry 0] findITerm Q]
    set next ""
    foreach pin [[net_of $q] getITerms] {
        if {[[$pin getMTerm] getName] eq "D" && [string match $::scan_masters [[[$pin getInst] getMaster] getName]]} {
            set next [[$pin getInst] getName]
        }
    }
    if {$next eq ""} {
        error "scan: first stage $name has no second stage"
    }
    dict set follower $name $next
}
set followers [dict values $follower]

# Gather the units of the chains: a flop alone, or a first and second stage together
set units {core {} reg {}}
dict for {name entry} $flops {
    if {$name in $followers} {
        continue
    }
    lassign $entry inst port
    set members [list $inst]
    if {[dict exists $follower $name]} {
        lappend members [lindex [dict get $flops [dict get $follower $name]] 0]
    }
    switch $port {
        clk_core {set domain core}
        clk_reg {set domain reg}
        default {error "scan: $name is clocked from '$port'"}
    }
    lassign [centre $inst] x y
    dict lappend units $domain [list $x $y $members]
}

# Order units in columns, up one column and down the next
proc snake {units width} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {int($x / $width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Split the clk_core units into strips of equal count
set column [expr {round(25.0 * $dbu)}]
set core_units [lsort -integer -index 0 [dict get $units core]]
set per_chain [expr {int(ceil([llength $core_units] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [snake $strip $column]
}
lappend chains [snake [dict get $units reg] $column]

# Free a scan output from its tie cell
proc free_port {net} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        $pin disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# Stitch each chain from scan_in to scan_out
set buffer [$db findMaster sg13g2_buf_2]
file mkdir $build/stitch
set report [open $build/stitch/chains.txt w]
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    foreach unit $chain {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q]]
            incr count
        }
    }
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    free_port $out
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $out
    set last [lindex [lindex [lindex $chain end] 2] end]
    lassign [centre $last] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts $report "chain $index: $count flops"
    puts "scan: chain $index holds $count flops"
    incr index
}
close $report

# Build the scan enable tree, eight loads to a buffer, by place
proc grow_tree {source sinks leaf upper} {
    set block [ord::get_db_block]
    set master $leaf
    set made 0
    while {[llength $sinks] > 8} {
        set ordered [snake $sinks [expr {round(60.0 * [$block getDbUnitsPerMicron])}]]
        set next {}
        for {set at 0} {$at < [llength $ordered]} {incr at 8} {
            set group [lrange $ordered $at [expr {$at + 7}]]
            set name "scan_enable_buffer_$made"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "scan_enable_net_$made"]
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink x y pin
                $pin disconnect
                $pin connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            [$buffer findITerm X] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr made
        }
        set sinks $next
        set master $upper
    }

    # Drive the top of the tree from a buffer at the port
    set root [odb::dbInst_create $block $upper "scan_enable_root"]
    set net [odb::dbNet_create $block "scan_enable_root_net"]
    foreach sink $sinks {
        set pin [lindex $sink 2]
        $pin disconnect
        $pin connect $net
    }
    [$root findITerm X] connect $net
    [$root findITerm A] connect $source
    set port [[lindex [$source getBTerms] 0] getBBox]
    $root setLocation [expr {([$port xMin] + [$port xMax]) / 2}] [expr {max([$port yMin], [[$block getCoreArea] yMin])}]
    $root setPlacementStatus PLACED
    return [incr made]
}
set enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach pin [$enable getITerms] {
    if {[$pin isInputSignal]} {
        lassign [centre [$pin getInst]] x y
        lappend sinks [list $x $y $pin]
    }
}
dict for {name entry} $flops {
    set inst [lindex $entry 0]
    lassign [centre $inst] x y
    lappend sinks [list $x $y [$inst findITerm SCE]]
}
set made [grow_tree $enable $sinks [$db findMaster sg13g2_buf_2] [$db findMaster sg13g2_buf_4]]
puts "scan: scan_en drives [llength $sinks] pins through $made buffers"

# Join the new buffers to the supply nets
global_connect

save_stage stitch
