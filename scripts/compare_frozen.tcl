set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}

proc give_up {text} {
    puts "compare frozen: FAIL, $text"
    exit 1
}

# Each layout is read into a database of its own, so that both are held at once.
proc load {def_file} {
    if {![file readable $def_file]} { give_up "cannot read $def_file" }
    set db [odb::dbDatabase_create]
    foreach lef $::lefs {
        if {![file readable $lef]} { give_up "cannot read $lef" }
        odb::read_lef $db $lef
    }
    if {[$db getTech] eq "NULL"} { give_up "no technology in [lindex $::lefs 0]" }
    if {[catch {odb::read_def [$db getTech] $def_file} chip] || $chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        give_up "cannot read $def_file"
    }
    return [$chip getBlock]
}

proc via_of {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {$via eq "NULL"} { give_up "a via of the grid has no definition" }
    return $via
}

# SRAMs by name, grid shapes by net, layer and box, and the vias that the
# grid uses by their cut and metal shapes
proc describe {block} {
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { continue }
        dict set srams [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] ]
    }

    set shapes {}
    set vias {}
    set layers {wires {} vias {}}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [via_of $box]
                    set geometry {}
                    foreach shape [$via getBoxes] {
                        lappend geometry [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                    dict set vias [$via getName] [lsort $geometry]
                    set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
                    set key [list [$net getName] $layer [$via getName] {*}[$box getViaXY]]
                } else {
                    set layer [[$box getTechLayer] getName]
                    set key [list [$net getName] $layer [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                dict incr shapes $key
                set kind [expr {[$box isVia] ? "vias" : "wires"}]
                dict set layers $kind $layer [expr {[dict exists $layers $kind $layer] ? [dict get $layers $kind $layer] + 1 : 1}]
            }
        }
    }
    return [dict create srams $srams shapes $shapes vias $vias layers $layers]
}

proc differences {label base revision} {
    set found {}
    foreach key [lsort -unique [concat [dict keys $base] [dict keys $revision]]] {
        set left [expr {[dict exists $base $key] ? [dict get $base $key] : "none"}]
        set right [expr {[dict exists $revision $key] ? [dict get $revision $key] : "none"}]
        if {$left ne $right} {
            lappend found "$label $key: base $left, revision $right"
        }
    }
    return $found
}

foreach name {BASE_DEF REVISION_DEF} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set base [describe [load $::env(BASE_DEF)]]
set revision [describe [load $::env(REVISION_DEF)]]

if {[dict size [dict get $base srams]] == 0} { give_up "no SRAM in $::env(BASE_DEF)" }
if {[dict size [dict get $base shapes]] == 0} { give_up "no power grid in $::env(BASE_DEF)" }

set found {}
foreach part {srams shapes vias} {
    lappend found {*}[differences [string trimright $part s] [dict get $base $part] [dict get $revision $part]]
}

puts "compare frozen: base $::env(BASE_DEF)"
puts "compare frozen: revision $::env(REVISION_DEF)"
puts "compare frozen: [dict size [dict get $base srams]] SRAMs in the base"
foreach kind {wires vias} {
    set counts [lmap {layer count} [lsort -stride 2 [dict get $base layers $kind]] { string cat "$layer $count" }]
    puts "compare frozen: grid $kind in the base, [join $counts {, }]"
}
if {[llength $found]} {
    foreach line [lrange $found 0 19] { puts "compare frozen: $line" }
    give_up "[llength $found] differences"
}
puts "compare frozen: PASS, every SRAM's place and orientation and every shape of the power grid are the same"
