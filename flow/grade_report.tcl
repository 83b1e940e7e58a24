# cpcal speed grade report

source flow/config.tcl
source flow/reset_tree.tcl
set_thread_count $threads
set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
open_stage_corners $stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
source $rc_file
set out $build/report
file mkdir $out

# Time the extracted wires of a routed stage, else the placement estimate
if {[file exists $build/$stage/spef/slow.spef]} {
    dict for {corner names} $corners {
        read_spef -corner $corner $build/$stage/spef/$corner.spef
    }
    puts "report: $stage timed on its extracted wires"
} else {
    estimate_parasitics -placement
    puts "report: $stage timed on estimated wires"
}
set status 0

# Report the reset tree and its recovery and removal slack
report_reset_tree $reset_tree_synchroniser
foreach {delay what} {max recovery min removal} {
    foreach corner [dict keys $corners] {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack \
            -to [get_pins -hierarchical */RESET_B]] 0]
        if {$path eq ""} {
            puts "report: no $what path at $corner"
            set status 1
            continue
        }
        puts [format "report: reset %s slack %.3f ns at %s (%s)" $what [get_property $path slack] $corner \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Compare each memory's clock with its read registers' at the slow corner
# The read data leave the macro late in the cycle, so its clock pin must
# lead the registers that take them.
set file [open $out/memory_clocks.csv w]
puts $file "memory,register,memory_clock_ns,register_clock_ns,lead_ns"
set paths [open $out/dout_paths.csv w]
puts $paths "memory,pin,endpoint,slack_ns,launch_clock_ns,capture_clock_ns,skew_ns"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set memory [$inst getName]
    set clock [reset_tree_arrival [get_pins $memory/A_CLK] slow]
    set least 1e30
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $memory/[[$iterm getMTerm] getName]]]
        foreach path [find_timing_paths -path_delay max -scenes slow -from $pin -group_path_count 1] {
            set end [get_property $path endpoint]
            set register [get_full_name [get_cells -of_objects $end]]
            set capture [reset_tree_arrival [get_pins $register/CLK] slow]
            puts $paths [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $memory [get_full_name $pin] [get_full_name $end] \
                [get_property $path slack] $clock $capture [expr {$capture - $clock}]]
            if {![dict exists $registers $register]} {
                dict set registers $register $capture
                puts $file [format "%s,%s,%.3f,%.3f,%.3f" $memory $register $clock $capture [expr {$capture - $clock}]]
                set least [expr {min($least, $capture - $clock)}]
            }
        }
    }
    set verdict [expr {$least >= $memory_clock_lead ? "meets" : "MISSES"}]
    if {$least < $memory_clock_lead} {
        set status 1
    }
    puts [format "report: %s clock at %.3f ns, leads its %d read registers by at least %.3f ns, %s %.2f ns" \
        $memory $clock [dict size $registers] $least $verdict $memory_clock_lead]
}
close $file
close $paths

# List the worst paths from the memories' read data
set outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend outputs {*}[get_pins [$inst getName]/A_DOUT*]
    }
}
report_checks -path_delay max -scenes slow -from $outputs -group_path_count 20 -sort_by_slack \
    -fields {fanout cap slew} > $out/dout_worst.txt
# Look for strings of small repair buffers on the worst paths
set strings 0
set longest 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -sort_by_slack] {
    set run 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(rebuffer|load_slew|fanout|split)} [get_full_name $cell]] && $master in {sg13g2_inv_1 sg13g2_buf_1}} {
            incr run
            set longest [expr {max($longest, $run)}]
        } else {
            if {$run >= 3} {
                incr strings
            }
            set run 0
        }
    }
}
puts "report: $strings strings of three or more small repair buffers on the 200 worst paths, longest $longest"

report_corners
puts "report: written to $out"
exit $status
