# cpcal scan flops

source flow/config.tcl
set_thread_count $threads
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan [$db findMaster $scan_master]

# Rebuild a flop as its scan twin, with the same name, nets and group
proc swap_flop {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    return $twin
}

# Swap every plain flop
# The scan enable and scan inputs stay open until the chains are stitched
# after placement, which also builds the enable's buffer tree.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $plain_master} {
        lappend flops $inst
    }
}
foreach inst $flops {
    swap_flop $inst $scan
}
set count [llength $flops]
puts "scan: $count flops swapped to $scan_master"

# List the sequential cells left as they are
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ne $scan_master} {
        puts "scan: left as it is: [$inst getName] ([$master getName])"
    }
}
save_stage scan
