source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc um {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# cell and macro areas of the netlist, each flop counted as its scan twin
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> kind]} {
        set area [master_area [[ord::get_db] findMaster sg13g2_s$kind]]
    }
    set scan_area [expr {$scan_area + $area}]
}
set placed_area [expr {$scan_area * $placement_growth}]

set bank_width [expr {[[[ord::get_db] findMaster $line_bank] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $line_bank] getHeight] / double($dbu)}]
set row_width [expr {[[[ord::get_db] findMaster $vector_row] getWidth] / double($dbu)}]
set row_height_um [expr {[[[ord::get_db] findMaster $vector_row] getHeight] / double($dbu)}]
set pair_height [expr {2 * $bank_height + $bank_channel}]
set pair_step [expr {$pair_height + $back_gap}]

# the core is the die less its margin, and the notch keeps the same margin
proc l_core_area {width height} {
    set margin $::core_margin
    expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4.0}
}

# outline that utilization asks for: the final revision's placed cells at 63% of the L core less the srams
set needed [expr {$placed_area * $final_growth / $utilization + $macro_area}]
set height_utilization 500.0
while {[l_core_area [expr {$aspect_ratio * $height_utilization}] $height_utilization] < $needed} {
    set height_utilization [expr {$height_utilization + 1.0}]
}

# Face-to-face pairs run down the west edge. The lowest of them share their
# channel's exit with the south leg, whose pairs stand in columns of one to
# three, every channel opening east into the gap beside its column. The gaps
# share the width that the columns leave in proportion to the wires that cross
# them, and the arrangement fails when that asks for more than the planned use.
proc arrange {width height} {
    set margin $::core_margin
    set pairs_needed [expr {[llength [get_line_banks]] / 2}]
    set notch_x [expr {$width / 2 - $margin}]
    set notch_y [expr {$height / 2 - $margin}]

    set row_pair_height [expr {2 * $::row_height_um + $::vector_channel}]
    set row_x [expr {$notch_x - $::macro_halo - $::row_width}]
    if {$row_x - ($margin + $::bank_width) < $::band_least} { return {} }

    set west_count [expr {int(($height - 2 * $margin + $::back_gap) / $::pair_step)}]
    if {$west_count < 1} { return {} }

    # Every wire of a west pair leaves at the east end of its channel, so the
    # west channels also take the height that the column leaves over.
    set west_channel [expr {floor((($height - 2 * $margin + $::back_gap) / $west_count
        - $::back_gap - 2 * $::bank_height) / 0.42) * 0.42}]
    set west_step [expr {2 * $::bank_height + $west_channel + $::back_gap}]
    for {set rows 1} {$rows <= 3} {incr rows} {
        set south_top [expr {$margin + $rows * $::pair_height + ($rows - 1) * $::back_gap}]
        if {$south_top + $::band_least > $notch_y} { break }

        set west {}
        for {set i 0} {$i < min($west_count, $pairs_needed)} {incr i} {
            set y [expr {$height - $margin - $west_step + $::back_gap - $i * $west_step}]
            lappend west [list $margin $y $west_channel]
        }
        set south_count [expr {$pairs_needed - [llength $west]}]
        if {$south_count < 1} { continue }
        set columns [expr {($south_count + $rows - 1) / $rows}]
        if {[llength $::gap_wires] != $columns + 1} { continue }

        set room [expr {$width - $margin - ($columns + 1) * $::bank_width}]
        if {$room <= 0} { continue }
        set wires [tcl::mathop::+ {*}$::gap_wires]
        set use [expr {$wires * $::gap_pitch / ($::gap_layers * $room)}]
        if {$use > $::gap_use} { continue }
        set gaps [lmap count $::gap_wires {expr {$count * $::gap_pitch / ($::gap_layers * $use)}}]

        set south {}
        set x [expr {$margin + $::bank_width}]
        for {set c 0} {$c < $columns} {incr c} {
            set x [expr {$x + [lindex $gaps $c]}]
            for {set r 0} {$r < $rows} {incr r} {
                lappend south [list $x [expr {$margin + $r * $::pair_step}] $::bank_channel]
            }
            set x [expr {$x + $::bank_width}]
        }

        set row_y [expr {$height - $margin - $row_pair_height}]
        return [dict create rows $rows columns $columns gaps $gaps use $use \
            south_x [lindex $south 0 0] west_channel $west_channel \
            pairs [concat $west [lrange $south 0 [expr {$south_count - 1}]]] \
            vector_rows [list $row_x $row_y]]
    }
    return {}
}

proc get_line_banks {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::line_bank} { lappend found $inst }
    }
    return $found
}

proc get_vector_rows {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::vector_row} { lappend found $inst }
    }
    return [lsort -command compare_names $found]
}

# Previous frame before next frame, and banks p and p + 5 of a frame next to
# each other, so that they face each other across one channel. The line
# buffer merges their read words there, since no fetch reads both at once.
proc bank_key {inst} {
    set name [$inst getName]
    set frame [expr {[string match *next* $name] ? 1 : 0}]
    set number 0
    regexp {(\d+)\D*$} $name -> number
    set pairs 5
    return [expr {$frame * 100 + ($number % $pairs) * 2 + $number / $pairs}]
}

proc compare_names {a b} {
    expr {[bank_key $a] - [bank_key $b]}
}

# frozen outline
set width $die_width
set height $die_height
if {abs(($height - 2 * $core_margin) / $row_height - round(($height - 2 * $core_margin) / $row_height)) > 1e-6} {
    error "the frozen height $height is not a whole number of rows"
}
if {abs($width / (2 * $site_width) - round($width / (2 * $site_width))) > 1e-6} {
    error "the frozen width $width is not a whole number of site pairs"
}
set arrangement [arrange $width $height]
if {$arrangement eq {}} {
    error "the sram arrangement does not fit the frozen outline $width x $height um"
}
set l_area [expr {0.75 * $width * $height}]
set free_area [expr {[l_core_area $width $height] - $macro_area}]

puts [format "outline: cells %.0f um2 synthesized, %.0f um2 with scan flops, %.0f um2 placed (estimate), srams %.0f um2" \
    $cell_area $scan_area $placed_area $macro_area]
puts [format "outline: utilization asks for H %.1f um, the frozen outline has H %.1f um" $height_utilization $height]
puts [format "outline: die %.2f x %.2f um, %.0f um2, L area %.3f mm2, notch %.2f x %.2f um" \
    $width $height [expr {$width * $height}] [expr {$l_area / 1e6}] [expr {$width / 2}] [expr {$height / 2}]]
puts [format "outline: placed utilization %.1f%% base, %.1f%% final (estimate)" \
    [expr {100 * $placed_area / $free_area}] [expr {100 * $placed_area * $final_growth / $free_area}]]
puts [format "outline: south leg %d rows, gaps %s um at %.0f%% track use, channels %.1f um west and %.1f um south" \
    [dict get $arrangement rows] [join [lmap gap [dict get $arrangement gaps] {format %.1f $gap}] " / "] \
    [expr {100 * [dict get $arrangement use]}] [dict get $arrangement west_channel] $bank_channel]

# die, core and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# notch for the motion-compensation block
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]
set notch_keepout [list [expr {$width / 2 - $core_margin}] [expr {$height / 2 - $core_margin}] $width $height]
create_blockage -region $notch_keepout
# The notch pins end on the notch's edge. The blockage on their layers stands
# back by the router's spacing to wide metal, which still keeps every wire of
# the block out of the notch.
foreach name $blocked_layers {
    set layer [$tech findLayer $name]
    lassign $notch x0 y0 x1 y1
    if {$name eq $pin_layer_horizontal} {
        set x0 [expr {$x0 + $notch_pin_clearance}]
    } elseif {$name eq $pin_layer_vertical} {
        set y0 [expr {$y0 + $notch_pin_clearance}]
    }
    odb::dbObstruction_create $block $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {um $value}]
}

# rows end at the notch keep-out
lassign [lmap value $notch_keepout {um $value}] keepout_x keepout_y
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} { continue }
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {($keepout_x - $x) / [$site getWidth]}]
    set row_name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}
# line banks in face-to-face pairs, mirrored bank below
set banks [lsort -command compare_names [get_line_banks]]
set index 0
foreach pair [dict get $arrangement pairs] {
    lassign $pair x y channel
    set lower [lindex $banks $index]
    set upper [lindex $banks [expr {$index + 1}]]
    place_macro -exact -macro_name [$lower getName] -orientation MX \
        -location [list [snap $x $site_width] [snap $y 0.42]]
    place_macro -exact -macro_name [$upper getName] -orientation R0 \
        -location [list [snap $x $site_width] [snap [expr {$y + $bank_height + $channel}] 0.42]]
    incr index 2
}

# Wires that leave a west channel turn north or south in front of it, as
# densely as in a gap, so the placer keeps logic out of that strip.
set mouth_x [expr {$core_margin + $bank_width + $macro_halo}]
foreach pair [dict get $arrangement pairs] {
    lassign $pair x y channel
    if {$x != $core_margin} { continue }
    create_blockage -soft -region [list $mouth_x [expr {$y + $bank_height - $macro_halo}] \
        [expr {$mouth_x + $mouth_width}] [expr {$y + $bank_height + $channel + $macro_halo}]]
}

# The strip under the west column is reached only through the west gap, so
# it is kept free of logic.
set west_bottom [tcl::mathfunc::min {*}[lmap pair [dict get $arrangement pairs] {
    lassign $pair x y
    expr {$x == $core_margin ? $y : [continue]}
}]]
if {$west_bottom - $core_margin > $macro_halo} {
    create_blockage -region [list $core_margin $core_margin [expr {$core_margin + $bank_width + $macro_halo}] $west_bottom]
}

# vector rows as one pair against the notch's west edge
lassign [dict get $arrangement vector_rows] x y
lassign [get_vector_rows] lower upper
place_macro -exact -macro_name [$lower getName] -orientation MX \
    -location [list [snap $x $site_width] [snap $y 0.42]]
place_macro -exact -macro_name [$upper getName] -orientation R0 \
    -location [list [snap $x $site_width] [snap [expr {$y + $row_height_um + $vector_channel}] 0.42]]

foreach inst [concat $banks [get_vector_rows]] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# pins
suppress_message PPL 70
proc ports_like {pattern} {
    lsort -dictionary [lmap term [$::block getBTerms] {
        if {[string match $pattern [$term getName]]} { $term getName } else { continue }
    }]
}

proc place_column {edge names layer x y_start step args} {
    set y $y_start
    foreach name $names {
        lappend ::pin_order [list $name $edge $layer]
        place_pin -pin_name $name -layer $layer -location [list $x [snap $y 0.42]] {*}$args
        set y [expr {$y + $step}]
    }
}

proc place_line {edge names layer y x_start step args} {
    set x $x_start
    foreach name $names {
        lappend ::pin_order [list $name $edge $layer]
        place_pin -pin_name $name -layer $layer -location [list [snap $x 0.48] $y] {*}$args
        set x [expr {$x + $step}]
    }
}

set pin_order {}
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

set notch_pin_offset [expr {$notch_pin_length / 2}]

# notch west edge: clock and reset at the inner corner, then the vector stream
set notch_west [concat clk_pix rst_pix_n [ports_like mv_*]]
place_column notch_west $notch_west $pin_layer_horizontal [expr {$half_width - $notch_pin_offset}] [expr {$half_height + 10}] 1.68 \
    -pin_size [list $notch_pin_length 0.2]

# notch south edge: interpolated pixels from the inner corner eastwards
place_line notch_south [ports_like ip_*] $pin_layer_vertical [expr {$half_height - $notch_pin_offset}] [expr {$half_width + 10}] 1.92 \
    -pin_size [list 0.2 $notch_pin_length]

# east edge below the notch: output stream
place_column east [ports_like px_*] $pin_layer_horizontal $width [expr {$half_height - 200}] 1.68 -force_to_die_boundary

# south edge: the refill streams in the west gap and the first column gap
set gap_west_x [expr {$core_margin + $bank_width + $macro_halo}]
set gap_column_x [expr {[dict get $arrangement south_x] + $bank_width + $macro_halo}]
place_line south [ports_like rf_prev_*] $pin_layer_vertical 0 $gap_west_x 0.96 -force_to_die_boundary
place_line south [ports_like rf_next_*] $pin_layer_vertical 0 $gap_column_x 0.96 -force_to_die_boundary

# west edge: bus, fabric clock and reset, scan
set west_pins [concat clk_fab rst_fab_n [ports_like ahb_*] [ports_like scan_*]]
place_column west $west_pins $pin_layer_horizontal 0 [expr {$height * 0.6}] 1.68 -force_to_die_boundary

# pin order for the neighbours: name, edge, layer and centre in um
set pin_file [open $stage_dir/$design.pins w]
foreach entry $pin_order {
    lassign $entry name edge layer
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    puts $pin_file [format "%-16s %-12s %-7s %10.3f %10.3f" $name $edge $layer \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $pin_file

save_stage

puts "floorplan: [llength $banks] line banks, [llength [get_vector_rows]] vector rows, [llength [$block getRows]] rows"
