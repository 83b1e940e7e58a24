# cpcal floorplan

source flow/config.tcl
set_thread_count $threads
suppress_message PPL 70

# Read the netlist
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth/cpcal.v
link_design cpcal
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Find the macros by wrapper
proc macro_of {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\]u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro inside $unit"
}
set macro_inst {}
foreach {unit orient side} $macro_plan {
    dict set macro_inst $unit [macro_of $unit]
}
proc size_of {unit} {
    set master [[dict get $::macro_inst $unit] getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [size_of u_seq_a] table_width table_height
lassign [size_of u_avg] wide_width wide_height

# Turn each macro so that its signal pins face the planned side
proc pin_edge {master} {
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] < [$master getHeight] / 2} {
                    incr low
                } else {
                    incr high
                }
            }
        }
    }
    expr {$low > $high ? "south" : "north"}
}
set plan_orient {}
foreach {unit orient side} $macro_plan {
    set edge [pin_edge [[dict get $macro_inst $unit] getMaster]]
    set turned [expr {$edge eq $side ? "R0" : "MX"}]
    if {$turned ne $orient} {
        puts "floorplan: $unit takes $turned, not the planned $orient, since its pins lie on the $edge edge"
    }
    dict set plan_orient $unit $turned
}
puts "floorplan: memory pins lie on the [pin_edge [[dict get $macro_inst u_seq_a] getMaster]] edge in R0"

# Size the trial core so that grown cells take the planned share of the free area
set core_area [expr {$macro_area + $cell_area * $cell_growth / $trial_density}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# Widen and heighten where the macro plan needs more room
# The chip bus pins fit between the sequence pair and u_result, and at least
# 40 um of rows stay between facing halos.
set chip_gap 50.0
set least_rows 40.0
set least_width [expr {2 * ($edge_band + $halo_channel) + $table_width + $chip_gap + $wide_width}]
set least_solver [expr {2 * $halo_pins + $least_rows}]
set least_result [expr {$halo_pins + $halo_channel + $least_rows}]
set stack [expr {2 * $halo_channel + 2 * $wide_height + 3 * $table_height + 2 * $halo_channel + $table_channel}]
set least_height [expr {$stack + $least_solver + $least_result}]
if {$width < $least_width} {
    set width $least_width
    set height [expr {$core_area / $width}]
}
if {$height < $least_height} {
    set height $least_height
}
puts [format "floorplan: trial core %.1f x %.1f um, aspect %.2f" $width $height [expr {$width / $height}]]

# Make the rows of the frozen outline, which must hold the macro plan
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite CoreSite]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $frozen_core sites rows
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
if {$width < $least_width || $height < $least_height} {
    error [format "floorplan: the frozen core %.2f x %.2f um is smaller than the macro plan needs (%.2f x %.2f um)" \
        $width $height $least_width $least_height]
}
puts [format "floorplan: frozen core %.2f x %.2f um, aspect %.2f, utilization by the plan %.1f %% before the tree and repairs" \
    $width $height [expr {$width / $height}] [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space $core_margin
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / double($dbu)}]
set die_y1 [expr {[$die yMin] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# Place the macros on the site and row grid
proc snap {value step up} {
    set steps [expr {$value / $step}]
    set whole [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$whole * $step}
}
proc put_macro {unit x y orient {up 1}} {
    set x [expr {$::core_x + [snap $x $::site_width $up]}]
    set y [expr {$::core_y + $y}]
    set inst [dict get $::macro_inst $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %s at %.2f %.2f" $unit $orient $x $y]
}
set west_x [expr {$edge_band + $halo_channel}]
set east_x [expr {$core_w - $edge_band - $halo_channel}]
set top_y [snap [expr {$core_h - $halo_channel - $table_height}] $row_height 0]
put_macro u_seq_a $west_x $top_y [dict get $plan_orient u_seq_a]
put_macro u_seq_b $west_x [snap [expr {$top_y - $seq_channel - $table_height}] $row_height 0] [dict get $plan_orient u_seq_b]
put_macro u_result [expr {$east_x - $wide_width}] [snap [expr {$core_h - $halo_channel - $wide_height}] $row_height 0] [dict get $plan_orient u_result] 0
set avg_y [snap $halo_channel $row_height 1]
put_macro u_avg [expr {$east_x - $wide_width}] $avg_y [dict get $plan_orient u_avg] 0

# Stack the tables above the average memory, with the free height shared
# between the solver below and the result unit above
set free [expr {$core_h - $stack}]
set solver_gap [expr {max($least_solver, $solver_share * $free)}]
set table_x [expr {$east_x - $table_width}]
set y2 [snap [expr {$avg_y + $wide_height + $solver_gap}] $row_height 1]
set y1 [snap [expr {$y2 + $table_height + 2 * $halo_channel}] $row_height 1]
set y0 [snap [expr {$y1 + $table_height + $table_channel}] $row_height 1]
put_macro u_xcorr2 $table_x $y2 [dict get $plan_orient u_xcorr2] 0
put_macro u_xcorr1 $table_x $y1 [dict get $plan_orient u_xcorr1] 0
put_macro u_xcorr0 $table_x $y0 [dict get $plan_orient u_xcorr0] 0

# Take the rows from under the macros
cut_rows -halo_width_x $halo_channel -halo_width_y $halo_channel

# Keep cells off the macro edges
# The pin side's wider halo is room for the read registers and the buffers
# on the memory inputs, so it takes no blockage.
foreach {unit orient side} $macro_plan {
    set box [[dict get $macro_inst $unit] getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo_channel}]
    set bottom [expr {[$box yMin] / double($dbu) - $halo_channel}]
    set right [expr {[$box xMax] / double($dbu) + $halo_channel}]
    set top [expr {[$box yMax] / double($dbu) + $halo_channel}]
    create_blockage -region [list [expr {max($core_x, $left)}] [expr {max($core_y, $bottom)}] \
        [expr {min($core_x + $core_w, $right)}] [expr {min($core_y + $core_h, $top)}]]
}

# Hold register groups in regions: the beam stages in the edge bands, each
# memory's read registers beside its pins, and the clk_reg side of the
# register port by its pins on the south edge
proc hold_in {name x1 y1 x2 y2 patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "floorplan: $count cells held in $name"
}
set core_top [expr {$core_y + $core_h}]
set core_right [expr {$core_x + $core_w}]
hold_in west_band $core_x $core_y [expr {$core_x + $edge_band}] $core_top $west_band_cells
hold_in east_band [expr {$core_right - $edge_band}] $core_y $core_right $core_top $east_band_cells
foreach {unit orient side} $macro_plan {
    set box [[dict get $macro_inst $unit] getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$side eq "south"} {
        set top [expr {[$box yMin] / double($dbu) - $halo_channel}]
        set bottom [expr {$top - $read_depth}]
    } else {
        set bottom [expr {[$box yMax] / double($dbu) + $halo_channel}]
        set top [expr {$bottom + $read_depth}]
    }
    hold_in ${unit}_read $left $bottom $right $top [list "*$unit.rdata*"]
}
set avg_left [expr {[[[dict get $macro_inst u_avg] getBBox] xMin] / double($dbu)}]
hold_in register_port [expr {$core_x + $edge_band + $halo_channel}] $core_y [expr {$avg_left - $halo_channel}] \
    [expr {$core_y + $port_depth}] $register_port_cells

# Order the pins of each side
proc bits {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    lsort -dictionary $names
}
proc spread {names layer side from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set at [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west  {set location [list $::die_x1 $at]}
            east  {set location [list $::die_x2 $at]}
            north {set location [list $at $::die_y2]}
            south {set location [list $at $::die_y1]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# Spread the beam bus over the west edge, with sample pins, clock and reset mid-height
set beam_in [bits beam_in*]
set half [expr {[llength $beam_in] / 2}]
set middle [concat [bits sum_q*] [bits sum_i*] clk_core rst_core_n]
set west [concat [lrange $beam_in 0 [expr {$half - 1}]] $middle [lrange $beam_in $half end]]
set margin [expr {$core_y + $halo_channel}]
spread $west $pin_layer_horizontal west $margin [expr {$core_y + $core_h - $halo_channel}]

# Put each beam_out bit level with its beam_in bit
foreach name $beam_in {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
    set out [string map {beam_in beam_out} $name]
    place_pin -pin_name $out -layer $pin_layer_horizontal -location [list $die_x2 $y] -force_to_die_boundary
}

# Put the chip bus east of the sequence pair and the correction bus at the corner
set seq_right [expr {[[[dict get $macro_inst u_seq_a] getBBox] xMax] / double($dbu)}]
set pitch 1.44
set chip [bits chip_data*]
spread $chip $pin_layer_vertical north [expr {$seq_right + $halo_channel}] [expr {$seq_right + $halo_channel + $pitch * [llength $chip]}]
set corr [concat [bits corr_data*] [bits corr_word*] [bits corr_chain*] corr_valid corr_ready]
set corner [expr {$core_x + $core_w - 4.0}]
spread $corr $pin_layer_vertical north [expr {$corner - $pitch * [llength $corr]}] $corner

# Put the register port, test pins and clk_reg on the south edge, west of the average memory
set south [concat [bits scan_in*] scan_en test_mode [bits reg_addr*] reg_we reg_req clk_reg rst_reg_n \
    [bits reg_wdata*] reg_ack [bits reg_rdata*] [bits scan_out*]]
spread $south $pin_layer_vertical south [expr {$core_x + $edge_band + $halo_channel}] [expr {$avg_left - $halo_channel}]

# Check that every port has a place
foreach term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "floorplan: port [$term getName] has no place"
    }
}

set_routing_layers -signal $signal_layers
puts [format "floorplan: die %.1f x %.1f um, trial density %.1f %%" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
    [expr {100.0 * $cell_area / ($core_w * $core_h - $macro_area)}]]
save_stage floorplan
