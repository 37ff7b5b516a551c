source [file join [file dirname [info script]] settings.tcl]

# the patched layout, from its DEF
set patch_dir $::env(METAL_DIR)/patch
read_views
read_def $patch_dir/$design.def
set block [ord::get_db_block]

proc read_names {path} {
    set file [open $path]
    set names [regexp -all -inline {\S+} [read $file]]
    close $file
    return $names
}

proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set changed {}
foreach name [read_names $patch_dir/changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal route: changed net $name is not in the patched layout" }
    if {[$net getWire] ne "NULL"} { error "metal route: changed net $name still has wiring" }
    dict set changed $name [pins_of $net]
}

# The router moves wires of other nets to make way, even marked FIXED, and
# FIXED wires stall it. Every other net is therefore held as a special net,
# its shapes turned into special wires, which the router keeps as they are.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set held_shapes 0
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts "metal route: [$net getName] has pins but no wiring and is held unrouted"
            incr unwired
        }
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "metal route: [llength $held] nets held as special wiring ($held_shapes shapes), $unwired held unrouted, [dict size $changed] nets to route"

set cells_before [llength [$block getInsts]]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# No antenna repair runs here, since it would add cells. A violation is
# reported for each changed net, and only a change of layers may cure it.
# A route that adds cells all the same stops the stage below.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer Metal5 -verbose 1
set_thread_count $::env(PNR_THREADS)

set markers 0
if {[file exists $stage_dir/drc.rpt]} {
    set report [open $stage_dir/drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
}

set antennas 0
dict for {name pins} $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength $pins] > 1} {
        error "metal route: $name is not routed"
    }
    if {[pins_of $net] ne $pins} {
        error "metal route: the pins of $name changed in routing"
    }
    set violations [check_antennas -net $name]
    puts "metal route: $name antenna violations $violations"
    incr antennas $violations
}
if {[llength [$block getInsts]] != $cells_before} {
    error "metal route: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}
puts "metal route: [dict size $changed] nets routed, $markers router violations, $antennas antenna violations"

# The held wiring is dropped before the DEF is written. Only the changed
# nets are taken from it, and the writer refuses the small patches of
# routed wires (a few tenths of a micron, odd in both directions) as
# special wires.
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $stage_dir/$design.def
