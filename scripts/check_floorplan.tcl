set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$root/build/bulbul_hr/place/bulbul_hr.def"}]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$root/flow/settings.tcl"}]

set chain_count 16
set chain_length 2000
set top_signal_layer Metal5
set macro_orientations {R0 MX}
set spare_kinds {inv_a inv_b nand2 nor2 and2 or2 nor4 mux2 xor2 buf flop tie_a tie_b tie_c}
set island_reach 100.0
set listed_cells 20

set failures 0

proc verdict {item passed text} {
    puts [format "%-5s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

proc examples {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 4] {, }])" : ""}
}

proc give_up {text} {
    puts "FAIL  read         $text"
    exit 1
}

# flow settings
# The settings read the flow's environment and call flow commands, so they are sourced in an interpreter of their
# own in which every unknown command does nothing.
if {![file readable $settings_file]} {
    give_up "cannot read $settings_file"
}
set settings [interp create]
$settings eval {proc unknown {args} {}}
foreach {name value} [list DESIGN bulbul_hr BUILD_DIR build STAGE_DIR build PDK_ROOT $::env(PDK_ROOT) MACROS {} PNR_THREADS 1] {
    $settings eval [list set ::env($name) [expr {[info exists ::env($name)] ? $::env($name) : $value}]]
}
if {[catch {$settings eval [list source $settings_file]} message]} {
    give_up "$settings_file: $message"
}
foreach name {signal_layers macro_halo utilization base_utilization utilization_tolerance} {
    if {![$settings eval [list info exists $name]]} {
        give_up "$settings_file sets no $name"
    }
}
set signal_layers [$settings eval {set signal_layers}]
set macro_halo [$settings eval {set macro_halo}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
switch $revision {
    base { set utilization_target [expr {100.0 * [$settings eval {set base_utilization}]}] }
    final { set utilization_target [expr {100.0 * [$settings eval {set utilization}]}] }
    default { give_up "unknown revision $revision" }
}
set utilization_tolerance [expr {100.0 * [$settings eval {set utilization_tolerance}]}]
set claimed_chains [expr {[$settings eval {info exists scan_chains}] ? [$settings eval {set scan_chains}] : 0}]

# views and layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
    read_lef $lef
}
if {![file readable $def_file]} {
    give_up "cannot read $def_file"
}
if {[catch {read_def $def_file} message]} {
    give_up "$def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$def_file holds no design"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

proc um {value} {
    expr {$value / $::microns}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# outline and notch
# The notch is the die's north-east quarter. Its inner corner is the concave vertex of an L-shaped die, else
# half the die's width and height.
set die [box [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set corner_x [expr {($die_x0 + $die_x1) / 2}]
set corner_y [expr {($die_y0 + $die_y1) / 2}]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set x [[$points get $index] getX]
    set y [[$points get $index] getY]
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        set corner_x $x
        set corner_y $y
    }
}
set notch [list $corner_x $corner_y $die_x1 $die_y1]

set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set margin_x [expr {$core_x0 - $die_x0}]
set margin_y [expr {$core_y0 - $die_y0}]
set core_notch [list [expr {$corner_x - $margin_x}] [expr {$corner_y - $margin_y}] $core_x1 $core_y1]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [overlap $core $core_notch]}]

# instances
# A spare is named spare_NNN_KIND, and its island is every instance that shares spare_NNN_.
set macros {}
set cell_area 0.0
set spare_area 0.0
set cells {}
set islands {}
set misnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set spare [regexp {^spare_([0-9]{3})_(\w+)$} $name -> island kind]
    if {[string match spare_* $name] && !($spare && $kind in $spare_kinds)} {
        lappend misnamed $name
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
        if {$spare} {
            set spare_area [expr {$spare_area + $area}]
            dict lappend islands $island $inst
        }
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    give_up "$def_file has no standard cells"
}

# utilization
set macro_area 0.0
foreach inst $macros {
    set footprint [box [$inst getBBox]]
    set macro_area [expr {$macro_area + [overlap $footprint $core] - [overlap $footprint $core_notch]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set spare_text ""
if {$revision eq "final"} {
    set spare_text [format ", spares included (%.1f%% without the %.0f um2 of spares)" \
        [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $macro_area)}] [expr {$spare_area / $microns / $microns}]]
}
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% (%s revision %.0f%% +/- %.0f): %.0f um2 of cells in %.0f um2 of L-shaped core less %.0f um2 of SRAM%s" \
    $utilization $revision $utilization_target $utilization_tolerance [expr {$cell_area / $microns / $microns}] \
    [expr {$core_area / $microns / $microns}] [expr {$macro_area / $microns / $microns}] $spare_text]

# keep-outs
set halo [expr {round($macro_halo * $microns)}]
set keep_outs {}
foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend keep_outs [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders {}
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend intruders "[$inst getName] (unplaced)"
        continue
    }
    set footprint [box [$inst getBBox]]
    if {[overlap $footprint $notch] > 0} {
        lappend intruders "[$inst getName] (notch)"
        continue
    }
    foreach {name keep_out} $keep_outs {
        if {[overlap $footprint $keep_out] > 0} {
            lappend intruders "[$inst getName] ($name halo)"
            break
        }
    }
}
set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlap [box [$row getBBox]] $notch] > 0} {
        incr rows_in_notch
    }
}
verdict keep-outs [expr {![llength $intruders] && !$rows_in_notch}] \
    "[llength $intruders] cells in the notch or within $macro_halo um of an SRAM, $rows_in_notch rows in the notch[examples $intruders]"

# spare islands of the final revision
if {$revision eq "final"} {
    set incomplete {}
    set boxes {}
    dict for {island members} $islands {
        set kinds {}
        set island_box {}
        foreach inst $members {
            regexp {^spare_[0-9]{3}_(\w+)$} [$inst getName] -> kind
            lappend kinds $kind
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                lappend incomplete "spare_${island} unplaced"
                continue
            }
            lassign [box [$inst getBBox]] x0 y0 x1 y1
            if {![llength $island_box]} {
                set island_box [list $x0 $y0 $x1 $y1]
            }
            lassign $island_box bx0 by0 bx1 by1
            set island_box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
        set missing [lmap kind $spare_kinds { expr {$kind in $kinds ? [continue] : $kind} }]
        if {[llength $missing]} {
            lappend incomplete "spare_${island} lacks [join $missing {, }]"
        }
        if {[llength $island_box]} {
            dict set boxes $island $island_box
        }
    }
    foreach name $misnamed {
        lappend incomplete "$name misnamed"
    }
    set text "no spare islands (instances named spare_NNN_KIND)"
    if {[dict size $islands]} {
        set text [format "%d islands of %d kinds, %d faults, %.0f um2 of spares%s" [dict size $islands] [llength $spare_kinds] \
            [llength $incomplete] [expr {$spare_area / $microns / $microns}] [examples $incomplete]]
    }
    verdict islands [expr {[dict size $islands] > 0 && ![llength $incomplete]}] $text

    # pin channels, each between a mirrored SRAM and the upright one that faces it above
    set channels {}
    foreach lower $macros {
        if {[$lower getOrient] ne "MX"} {
            continue
        }
        lassign [box [$lower getBBox]] x0 y0 x1 y1
        set upper ""
        foreach other $macros {
            set other_y0 [[$other getBBox] yMin]
            if {[$other getOrient] eq "R0" && [[$other getBBox] xMin] == $x0 && $other_y0 > $y1
                && ($upper eq "" || $other_y0 < [[$upper getBBox] yMin])} {
                set upper $other
            }
        }
        if {$upper ne ""} {
            lappend channels "[$lower getName] / [$upper getName]" [list $x0 $y1 $x1 [[$upper getBBox] yMin]]
        }
    }

    # Islands are binned by the reach, so that a cell looks only at the islands whose box widened by the reach
    # covers its bin. A cell that finds none within reach there is measured against every island.
    set bin_size [expr {$island_reach * $microns}]
    set bins {}
    dict for {island island_box} $boxes {
        lassign $island_box x0 y0 x1 y1
        for {set column [expr {int(floor($x0 / $bin_size)) - 1}]} {$column <= int(floor($x1 / $bin_size)) + 1} {incr column} {
            for {set row [expr {int(floor($y0 / $bin_size)) - 1}]} {$row <= int(floor($y1 / $bin_size)) + 1} {incr row} {
                dict lappend bins "$column $row" $island_box
            }
        }
    }

    proc distance {x y boxes} {
        set nearest Inf
        foreach island_box $boxes {
            lassign $island_box x0 y0 x1 y1
            set dx [expr {max($x0 - $x, $x - $x1, 0)}]
            set dy [expr {max($y0 - $y, $y - $y1, 0)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        return $nearest
    }

    set measured 0
    set worst 0.0
    set worst_band 0.0
    set far {}
    set all_boxes [dict values $boxes]
    foreach inst [expr {[llength $all_boxes] ? $cells : {}}] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [regexp {^spare_[0-9]{3}_} [$inst getName]]} {
            continue
        }
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set bin "[expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]"
        set nearest [expr {[dict exists $bins $bin] ? [distance $x $y [dict get $bins $bin]] : Inf}]
        if {$nearest > $bin_size} {
            set nearest [distance $x $y $all_boxes]
        }
        set nearest [um $nearest]
        incr measured
        set where band
        foreach {channel channel_box} $channels {
            lassign $channel_box cx0 cy0 cx1 cy1
            if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
                set where $channel
                break
            }
        }
        set worst [expr {max($worst, $nearest)}]
        if {$where eq "band"} {
            set worst_band [expr {max($worst_band, $nearest)}]
        }
        if {$nearest > $island_reach} {
            lappend far [list [$inst getName] $nearest $where [um $x] [um $y]]
        }
    }
    set far [lsort -real -decreasing -index 1 $far]
    set band_far [lsearch -all -inline -exact -index 2 $far band]
    set channel_far [lsearch -all -inline -not -exact -index 2 $far band]
    set text "no placed island to measure against"
    if {$measured} {
        set text [format "%d cells against %d islands, worst %.1f um outside the pin channels and %.1f um in all, %d beyond %.0f um (%d outside the channels, %d in %d channels)" \
            $measured [dict size $boxes] $worst_band $worst [llength $far] $island_reach [llength $band_far] \
            [llength $channel_far] [llength [lsort -unique [lmap cell $channel_far { lindex $cell 2 }]]]]
    }
    verdict spare-reach [expr {$measured > 0 && ![llength $band_far]}] $text
    foreach cell [lrange $band_far 0 [expr {$listed_cells - 1}]] {
        lassign $cell name nearest where x y
        puts [format "%19s%8.1f um  %s at (%.1f, %.1f), outside the channels" "" $nearest $name $x $y]
    }
    if {[llength $band_far] > $listed_cells} {
        puts [format "%19s%d more outside the channels" "" [expr {[llength $band_far] - $listed_cells}]]
    }
    foreach cell [lrange $channel_far 0 [expr {$listed_cells - 1}]] {
        lassign $cell name nearest where
        puts [format "%19s%8.1f um  %s in the channel of %s" "" $nearest $name $where]
    }
    foreach {channel channel_box} $channels {
        set inside [lsearch -all -inline -exact -index 2 $channel_far $channel]
        if {[llength $inside]} {
            puts [format "%19s%d cells beyond %.0f um in the channel of %s, worst %.1f um (%s)" "" [llength $inside] $island_reach \
                $channel [lindex $inside 0 1] [lindex $inside 0 0]]
        }
    }
}

# pin sides
# clk_pix and rst_pix_n enter on the notch's west edge within a quarter of its length from the inner corner.
set reach [expr {($die_y1 - $corner_y) / 4}]
set slack [expr {round(1.0 * $microns)}]
set sides [list \
    {clk_pix rst_pix_n} notch_corner \
    {mv_* ip_*} notch \
    {rf_*} south \
    {px_*} east_low \
    {ahb_* scan_* clk_fab rst_fab_n} west]

proc on_side {side x0 y0 x1 y1} {
    global die_x0 die_y0 die_x1 corner_x corner_y die_y1 slack reach
    set west_notch [expr {min(abs($x0 - $corner_x), abs($x1 - $corner_x)) <= $slack && $y0 >= $corner_y - $slack}]
    set south_notch [expr {min(abs($y0 - $corner_y), abs($y1 - $corner_y)) <= $slack && $x0 >= $corner_x - $slack}]
    switch $side {
        notch_corner { expr {$west_notch && $y1 <= $corner_y + $reach} }
        notch { expr {$west_notch || $south_notch} }
        south { expr {$y0 - $die_y0 <= $slack} }
        east_low { expr {$die_x1 - $x1 <= $slack && $y1 <= $corner_y} }
        west { expr {$x0 - $die_x0 <= $slack} }
    }
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {patterns where} $sides {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} {
                set side $where
            }
        }
    }
    if {$side eq ""} {
        lappend misplaced "$name (no side)"
        continue
    }
    incr checked
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            if {![on_side $side {*}[box $shape]]} {
                lappend misplaced "$name ($side)"
            }
        }
    }
}
verdict pin-sides [expr {$checked > 0 && ![llength $misplaced]}] "$checked ports, [llength $misplaced] off their edge[examples $misplaced]"

# macro orientation
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni $macro_orientations} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict orientation [expr {[llength $macros] > 0 && ![llength $turned]}] "[llength $macros] SRAMs, [llength $turned] not R0 or MX[examples $turned]"

# scan chains
# A chain is traced from its scan_in port through buffers and latches to each scan flop's SCD pin, and on from the
# flop's outputs, until it reaches its scan_out port.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found [$iterm getNet]
        }
    }
    return $found
}

proc next_in_chain {nets visited} {
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master]} {
                if {[[$iterm getMTerm] getName] eq "SCD" && ![dict exists $visited [$inst getName]]} {
                    return [list flop $inst]
                }
            } elseif {[llength [outputs $inst]] == 1 && [llength [$inst getITerms]] <= 6} {
                lappend nets {*}[outputs $inst]
            }
        }
    }
    return {}
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set stitched 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set visited {}
    set clocks {}
    set step [next_in_chain [list [$port getNet]] $visited]
    while {[lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        dict set visited [$flop getName] 1
        dict set clocks [clock_source $flop] 1
        set step [next_in_chain [outputs $flop] $visited]
    }
    set length [dict size $visited]
    lappend lengths $length
    if {$length} {
        incr stitched
    }
    if {$length && $step ne [list port "scan_out\[$chain\]"]} {
        lappend chain_faults "chain $chain ends at [expr {$step eq {} ? {nothing} : [lindex $step 1]}]"
    }
    if {$length > $chain_length} {
        lappend chain_faults "chain $chain has $length flops"
    }
    if {[dict size $clocks] > 1 || [dict exists $clocks ""]} {
        lappend chain_faults "chain $chain clocks [join [dict keys $clocks] ,]"
    }
}
if {!$stitched} {
    verdict scan-chains [expr {$claimed_chains == 0}] "not stitched yet, and the settings claim [expr {$claimed_chains ? $claimed_chains : {no}}] chains"
} else {
    verdict scan-chains [expr {$stitched == $chain_count && ![llength $chain_faults]}] \
        "$stitched of $chain_count chains stitched, longest [tcl::mathfunc::max {*}$lengths] flops[examples $chain_faults]"
}

# routing layers
set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_faults {}
foreach name [split $signal_layers -] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        give_up "signal_layers names $name, which the kit does not have"
    }
    if {[$layer getRoutingLevel] > $limit} {
        lappend layer_faults "settings $name"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit && [$bterm getSigType] ni {POWER GROUND}} {
                lappend layer_faults "[$bterm getName] [$layer getName]"
            }
        }
    }
}
verdict layers [expr {![llength $layer_faults]}] "signal layers $signal_layers, top allowed $top_signal_layer[examples $layer_faults]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
exit 0
