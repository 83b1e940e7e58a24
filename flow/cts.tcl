# cpcal clock trees

source flow/config.tcl
set_thread_count $threads
open_stage_corners place
set block [ord::get_db_block]
read_sdc $sdc
source $rc_file
set_routing_layers -signal $signal_layers
set_dont_use $barred_cells

# Take the memory clock pins off the tree
# The tree builder would give the memories a shallow tree of their own. They
# are hung on the register tree once it stands, ahead of their read registers.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
        [$inst findITerm A_CLK] disconnect
    }
}
puts "cts: [llength $memories] memory clock pins taken off"

# Build the trees
# The tree builder finds its own buffer spacing here. Leaves take at most
# eight sinks, the fanout limit of the library, and the skew bound keeps the
# builder from spending skew on data paths. Leaf drivers are held to one
# size, since the builder otherwise picks the next size up for most leaves,
# at more internal power a clock edge and no gain in slack.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -sink_clustering_buffer $cts_leaf_buffer -no_inverters
report_cts -out_file $build/cts/tree.txt

# Stop on an inverting tree cell
# The memories are hung on the tree by walking up through buffers, and an
# inverter pair would put a memory on the falling edge or on a gated branch.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] && ![string match sg13g2_buf_* $master]} {
        error "cts: tree cell [$inst getName] is a $master, not a buffer"
    }
}

# Count the input pins of a net, and find the clock net of a register
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}
proc clock_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Find the clock net into the gate above a leaf net, or NULL if none
# The memories' read registers sit behind a clock gate that opens only after
# a read, and a macro on that branch would miss its own access edges.
proc gate_clock_above {net} {
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            return [[$inst findITerm CLK] getNet]
        }
        if {![string match sg13g2_buf* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Hang each memory clock pin on the tree of its read registers
# The pin goes on the net ahead of the leaf buffer that clocks the most read
# registers, so the memory is clocked one buffer before them. Where that net
# is full, the leaf net itself takes it.
foreach name $memories {
    set inst [$block findInst $name]
    set leaves {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $inst} {
                continue
            }
            set leaf [clock_net_of $flop]
            if {$leaf ne "NULL"} {
                dict incr leaves [$leaf getName]
            }
        }
    }
    if {![dict size $leaves]} {
        error "cts: no read register found for $name"
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaves]
    set leaf [$block findNet [lindex $ranked 0]]
    set gate_clock [gate_clock_above $leaf]
    if {$gate_clock ne "NULL"} {
        set target $gate_clock
        while {[sink_count $target] >= $max_fanout && [$target getFirstOutput] ne "NULL"} {
            set target [[[[$target getFirstOutput] getInst] findITerm A] getNet]
        }
        puts "cts: $name read registers are gated, the macro takes the gate's clock net"
    } else {
        set driver [$leaf getFirstOutput]
        set target $leaf
        if {$driver ne "NULL"} {
            set feed [[$driver getInst] findITerm A]
            if {$feed ne "NULL" && [$feed getNet] ne "NULL" && [sink_count [$feed getNet]] < $max_fanout} {
                set target [$feed getNet]
            }
        }
    }
    if {$target eq $leaf && [sink_count $leaf] >= $max_fanout} {
        puts "cts: warning, $name joins a full leaf net [$leaf getName]"
    }
    [$inst findITerm A_CLK] connect $target
    puts "cts: $name clocked from [$target getName] ([sink_count $target] sinks), ahead of [lindex $ranked 1] read registers"

    # Give the net the strongest buffer for the memory's long clock wire
    set driver [[$target getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $memory_clock_buffer} {
        replace_cell [$driver getName] $memory_clock_buffer
    }
}

# Buffer clock nets that a port drives straight or that pass the fanout limit
# The tree builder can leave a clock of ten registers or fewer without a tree,
# so the port or gate would drive the registers itself.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set clock_nets [[$iterm getNet] getName] 1
    }
}
set split 0
foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    set from_port [expr {[llength [$net getBTerms]] > 0}]
    if {!$from_port && [llength $loads] <= $max_fanout} {
        continue
    }
    set placed {}
    foreach iterm $loads {
        lappend placed [list [lindex [$iterm getAvgXY] 2] $iterm]
    }
    set loads [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
        set pins {}
        foreach iterm [lrange $loads $first [expr {$first + $max_fanout - 1}]] {
            lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split_$split -net_name clock_split_net_$split
        incr split
    }
    set source [expr {$from_port ? "its port" : "a cell"}]
    puts "cts: $name drove [llength $loads] clock pins from $source, now buffered"
}
puts "cts: $split clock buffers added to small or overfull clock nets"

# Time against the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold with a margin for the memories' inputs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# Report timing at each corner
estimate_parasitics -placement
report_design_area
report_corners
report_clock_slew $clock_slew_limit
report_port_skew $port_skew_limit
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $build/cts/timing.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $build/cts/hold.txt
save_stage cts
