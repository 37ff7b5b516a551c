# sites of the final revision's spare islands, reserved before global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set core_y0 [$core yMin]

# island contents in row order, with a tie cell wherever the next cell would overload the last one
set spare_kinds {}
set tied_inputs $spare_tie_fanout
set tie_count 0
foreach {kind cell} $spare_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell"
    }
    set inputs [llength [lmap mterm [$master getMTerms] {
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}
    }]]
    if {$tied_inputs + $inputs > $spare_tie_fanout} {
        lappend spare_kinds tie_[lindex {a b c d} $tie_count] [[ord::get_db] findMaster $spare_tie]
        incr tie_count
        set tied_inputs 0
    }
    incr tied_inputs $inputs
    lappend spare_kinds $kind $master
}
set island_width 0
foreach {kind master} $spare_kinds {
    incr island_width [$master getWidth]
}

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# the channel between each facing pair of SRAMs, as flow/place.tcl finds it
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set channels {}
foreach lower $macros {
    if {[$lower getOrient] ne "MX"} { continue }
    set box [$lower getBBox]
    foreach upper $macros {
        set upper_box [$upper getBBox]
        if {[$upper getOrient] eq "R0" && [$upper_box xMin] == [$box xMin] && [$upper_box yMin] > [$box yMax]
            && [$upper_box yMin] - [$box yMax] < round(2 * $bank_channel * $dbu)} {
            lappend channels [list [$box xMin] [$box yMax] [$box xMax] [$upper_box yMin]]
        }
    }
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}
}

proc inside_channel {x0 y0 x1 y1} {
    foreach channel $::channels {
        if {[overlaps $channel $x0 $y0 $x1 $y1]} { return 1 }
    }
    return 0
}

# The soft blockages keep logic out of the west channels' mouths for their
# routes, so islands stay out of them as well as out of the notch.
set blocked [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set sites {}

# a free span of the island's width at x in the row at y: {x y orient}, or nothing
proc span_at {x y in_channel} {
    if {![dict exists $::rows $y]} { return {} }
    foreach row [dict get $::rows $y] {
        lassign $row row_x0 row_x1 orient
        set x [expr {$row_x0 + (($x - $row_x0) / $::site_dbu) * $::site_dbu}]
        set x1 [expr {$x + $::island_width}]
        if {$x < $row_x0 || $x1 > $row_x1} { continue }
        set y1 [expr {$y + $::row_height_dbu}]
        if {[inside_channel $x $y $x1 $y1] != $in_channel} { return {} }
        foreach box $::blocked {
            if {[overlaps $box $x $y $x1 $y1]} { return {} }
        }
        foreach site $::sites {
            lassign $site site_x site_y
            if {[overlaps [list [expr {$site_x - $::island_gap}] [expr {$site_y - 2 * $::row_height_dbu}] \
                    [expr {$site_x + $::island_width + $::island_gap}] [expr {$site_y + 3 * $::row_height_dbu}]] $x $y $x1 $y1]} {
                return {}
            }
        }
        return [list $x $y $orient]
    }
    return {}
}

# the free span nearest to a point, within reach
proc add_site {center_x center_y in_channel reach} {
    set best {}
    set best_distance Inf
    set steps [expr {int($reach * $::dbu) / $::row_height_dbu}]
    for {set row_step -$steps} {$row_step <= $steps} {incr row_step} {
        set y [expr {(($center_y - $::core_y0) / $::row_height_dbu + $row_step) * $::row_height_dbu + $::core_y0}]
        for {set column_step -$steps} {$column_step <= $steps} {incr column_step} {
            set distance [expr {hypot($row_step, $column_step)}]
            if {$distance >= $best_distance} { continue }
            set span [span_at [expr {$center_x - $::island_width / 2 + $column_step * $::row_height_dbu}] $y $in_channel]
            if {[llength $span]} {
                set best $span
                set best_distance $distance
            }
        }
    }
    if {[llength $best]} {
        lappend ::sites $best
    }
    return [llength $best]
}

set island_gap [expr {round($spare_pitch * $dbu / 2)}]

# one island inside each channel mouth that opens on rows, the far ends of
# the west column's channels excepted, since they face the core's edge
set mouth_inset [expr {round($macro_halo * $dbu)}]
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    foreach {end x} [list west [expr {$x0 + $mouth_inset + $island_width / 2}] east [expr {$x1 - $mouth_inset - $island_width / 2}]] {
        if {$end eq "west" && $x0 - [$core xMin] < 2 * $mouth_inset} { continue }
        add_site $x $middle 1 $spare_mouth_reach
    }
}
set mouth_sites [llength $sites]

# a square grid over the rows outside the channels, spread evenly over the core
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set missed 0
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        if {![add_site $x $y 0 $spare_reach]} {
            incr missed
        }
    }
}
set grid_sites [expr {[llength $sites] - $mouth_sites}]

# Grid points that fall on an SRAM, a channel or a blockage leave holes at
# the edges of the strips. Every point of the rows outside the channels and
# blockages that is still farther than the aim from every island gets an
# island near it, the farthest first.
proc site_distance {site x y} {
    lassign $site x0 y0
    set dx [expr {max($x0 - $x, 0, $x - $x0 - $::island_width)}]
    set dy [expr {max($y0 - $y, 0, $y - $y0 - $::row_height_dbu)}]
    return [expr {hypot($dx, $dy)}]
}

set step [expr {round($spare_sample * $dbu)}]
set points {}
dict for {y segments} $rows {
    if {($y - $core_y0) % $step >= $row_height_dbu} { continue }
    foreach segment $segments {
        lassign $segment x0 x1
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            if {[inside_channel $x $y $x $y]} { continue }
            set free 1
            foreach box $blocked {
                if {[overlaps $box $x $y $x $y]} { set free 0; break }
            }
            if {!$free} { continue }
            set nearest Inf
            foreach site $sites {
                set nearest [expr {min($nearest, [site_distance $site $x $y])}]
            }
            lappend points [list $x $y $nearest]
        }
    }
}

set aim [expr {$spare_aim * $dbu}]
set holes 0
set unreached 0
while {1} {
    set far {}
    set farthest $aim
    foreach point $points {
        if {[lindex $point 2] > $farthest} {
            set farthest [lindex $point 2]
            set far $point
        }
    }
    if {![llength $far]} { break }
    lassign $far x y
    set reach $spare_reach
    while {![add_site $x $y 0 $reach] && $reach < $spare_pitch / 2} {
        set reach [expr {$reach * 2}]
    }
    if {$reach >= $spare_pitch / 2} {
        incr unreached
        set points [lsearch -all -inline -not -exact $points $far]
        continue
    }
    incr holes
    set site [lindex $sites end]
    set points [lmap point $points {
        lassign $point px py nearest
        list $px $py [expr {min($nearest, [site_distance $site $px $py])}]
    }]
}
puts "spares: [llength $sites] sites, $mouth_sites at channel mouths, $grid_sites on the grid\
    ($missed grid points on SRAMs, channels or blockages), $holes at the edges of the strips,\
    $unreached points with no free span near them"

# Global placement spreads the logic around the reserved sites, so that the
# islands take no room from it. In the first layout of release 1.2 the islands
# were put on the emptiest rows after global placement, and the legaliser
# pushed the cells there into the pin channels' mouths.
set reservations {}
foreach site $sites {
    lassign $site x y
    lappend reservations [odb::dbBlockage_create $block $x $y [expr {$x + $island_width}] [expr {$y + $row_height_dbu}]]
}
