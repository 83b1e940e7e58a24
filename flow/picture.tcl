# cpcal layout pictures

source flow/config.tcl
set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}

# Read the layout as DEF
foreach lef $lefs {
    read_lef $lef
}
read_def $build/$stage/cpcal.def

# Draw the whole block
set picture $build/$stage/layout.png
save_image -resolution 1.0 $picture
puts "picture: wrote $picture"

# Draw a small copy for the documents
set small $build/$stage/layout_small.png
save_image -resolution 3.0 $small
puts "picture: wrote $small"

# Add up standard-cell area in square bins of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set core [$block getCoreArea]
set columns [expr {[$core dx] / $bin}]
set rows [expr {[$core dy] / $bin}]
set fill [lrepeat [expr {$columns * $rows}] 0.0]
set macro [lrepeat [expr {$columns * $rows}] 0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set is_macro [[$inst getMaster] isBlock]
    set x1 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set x2 [expr {min($columns - 1, ([$box xMax] - [$core xMin] - 1) / $bin)}]
    set y1 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set y2 [expr {min($rows - 1, ([$box yMax] - [$core yMin] - 1) / $bin)}]
    for {set row $y1} {$row <= $y2} {incr row} {
        for {set column $x1} {$column <= $x2} {incr column} {
            set index [expr {$row * $columns + $column}]
            if {$is_macro} {
                lset macro $index 1
                continue
            }
            set left [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
            set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
            set bottom [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
            set top [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
            set share [expr {double($right - $left) * ($top - $bottom) / (double($bin) * $bin)}]
            lset fill $index [expr {[lindex $fill $index] + $share}]
        }
    }
}

# Write the bins as a PNG, blue empty to red full, memories grey, north up
proc chunk {type data} {
    set body [binary format a4 $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set scale 4
set lines ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$row * $columns + $column}]
        if {[lindex $macro $index]} {
            set pixel [binary format ccc 96 96 96]
        } else {
            set level [expr {min(1.0, [lindex $fill $index])}]
            set pixel [binary format ccc [expr {int(255 * $level)}] [expr {int(80 * (1 - abs(2 * $level - 1)))}] [expr {int(255 * (1 - $level))}]]
        }
        append line [string repeat $pixel $scale]
    }
    append lines [string repeat $line $scale]
}
set density $build/$stage/density.png
set file [open $density wb]
puts -nonewline $file [binary format c8 {-119 80 78 71 13 10 26 10}]
puts -nonewline $file [chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $lines]]
puts -nonewline $file [chunk IEND ""]
close $file
set full 0
foreach level $fill used $macro {
    if {!$used && $level > 0.9} {
        incr full
    }
}
puts "picture: wrote $density ($columns x $rows bins of 20 um, $full over 90 % full)"
