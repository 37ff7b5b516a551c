set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set source_def $::env(SOURCE_DEF)
set edited_def $::env(EDITED_DEF)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $source_def
set block [ord::get_db_block]

# island boxes by number
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]{3})_} [$inst getName] -> island]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    dict set islands $island [list $x0 $y0 $x1 $y1]
}
if {[dict size $islands] < 2} {
    puts "floorplan case: fewer than two spare islands in $source_def"
    exit 1
}

# The island nearest the die's centre is removed. The centre is the notch's inner corner, in the middle of the
# logic band, where the next islands stand about a grid pitch away.
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set chosen ""
dict for {island box} $islands {
    lassign $box x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
    if {$chosen eq "" || $distance < $nearest} {
        set chosen $island
        set nearest $distance
    }
}

# gap that the island leaves, from its centre to the nearest other island
lassign [dict get $islands $chosen] x0 y0 x1 y1
set x [expr {($x0 + $x1) / 2.0}]
set y [expr {($y0 + $y1) / 2.0}]
set gap Inf
dict for {island box} $islands {
    if {$island eq $chosen} {
        continue
    }
    lassign $box x0 y0 x1 y1
    set gap [expr {min($gap, hypot(max($x0 - $x, $x - $x1, 0), max($y0 - $y, $y - $y1, 0)))}]
}

set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${chosen}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

write_def $edited_def
set microns [$block getDbUnitsPerMicron]
puts [format "floorplan case: spare_%s removed (%d cells at (%.1f, %.1f) um), %.1f um from its centre to the nearest other island" \
    $chosen $removed [expr {$x / $microns}] [expr {$y / $microns}] [expr {$gap / $microns}]]
