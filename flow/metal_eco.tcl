source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $::env(METAL_START_DIR)/$design.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The change list may name objects without the backslashes that the
# database keeps in front of the brackets of escaped names, so both
# spellings are looked up, and new nets get them.
proc escaped {name} {
    regsub -all {\\?([][])} $name {\\\1}
}

proc find_object {kind name} {
    foreach spelling [list $name [escaped $name]] {
        set object [$::block find$kind $spelling]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

proc fail {number line message} {
    error "metal eco: $::env(METAL_CHANGES) line $number: $message: $line"
}

proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    return 0
}

# A change list of the base may place new cells on fill cells, which are
# taken away under them, and the gaps left are filled again after the list.
set cells_allowed [expr {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS)}]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set added_cells {}
set removed_cells {}

proc place_cell {number line name cell x y orientation} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { fail $number $line "no cell $cell" }
    if {[find_object Inst $name] ne "NULL"} { fail $number $line "$name already exists" }
    set units [$::block getDefUnits]
    set left [expr {round($x * $units)}]
    set bottom [expr {round($y * $units)}]
    set right [expr {$left + [$master getWidth]}]
    set top [expr {$bottom + [$master getHeight]}]
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] >= $right || [$box xMax] <= $left || [$box yMin] >= $top || [$box yMax] <= $bottom} { continue }
        set other [[$inst getMaster] getName]
        if {$other ni $::fill_cells} { fail $number $line "[$inst getName] ($other) stands where $name goes" }
        lappend ::removed_cells [$inst getName]
        puts "metal eco: fill cell [$inst getName] ($other) removed for $name"
        odb::dbInst_destroy $inst
    }
    set inst [odb::dbInst_create $::block $master $name]
    # DEF names of the orientations
    set orientations {N R0 S R180 FN MY FS MX}
    if {![dict exists $orientations $orientation]} { fail $number $line "orientation $orientation is not N, S, FN or FS" }
    $inst setOrient [dict get $orientations $orientation]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lappend ::added_cells $name
    puts "metal eco: $name ($cell) placed at $x $y $orientation"
}

# change list
set changed {}
set kept {}
set number 0
set changes [open $::env(METAL_CHANGES)]
while {[gets $changes line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} { continue }
    set verb [lindex $words 0]
    if {$verb eq "place" && [llength $words] == 6} {
        if {!$cells_allowed} { fail $number $line "a metal-only change list places no cell" }
        place_cell $number $line {*}[lrange $words 1 end]
        continue
    }
    if {$verb eq "reroute" && [llength $words] == 2} {
        set net [find_object Net [lindex $words 1]]
        if {$net eq "NULL"} { fail $number $line "no net [lindex $words 1]" }
        if {[$net isSpecial]} { fail $number $line "[lindex $words 1] is a supply net" }
        dict set changed [$net getName] $net
        puts "metal eco: [$net getName] is routed again"
        continue
    }
    if {!(($verb eq "disconnect" && [llength $words] == 3) || ($verb eq "connect" && [llength $words] == 4))} {
        fail $number $line "not a place INSTANCE CELL X Y ORIENTATION, reroute NET, disconnect INSTANCE PIN or connect INSTANCE PIN NET"
    }
    lassign $words verb inst_name pin_name net_name

    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} { fail $number $line "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { fail $number $line "[[$inst getMaster] getName] has no pin $pin_name" }
    if {[$iterm getSigType] in {POWER GROUND}} { fail $number $line "$pin_name is a supply pin" }
    set old_net [$iterm getNet]

    # Spare cells and the ID's tie cells are kept from the flow's repairs,
    # and stay kept once rewired.
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set kept [$inst getName] $inst
    }

    if {$verb eq "disconnect"} {
        if {$old_net eq "NULL"} { fail $number $line "$inst_name/$pin_name is on no net" }
        $iterm disconnect
        dict set changed [$old_net getName] $old_net
        puts "metal eco: $inst_name/$pin_name leaves [$old_net getName]"
        continue
    }

    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $net_name]]
        puts "metal eco: new net [$net getName]"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fail $number $line "$net_name is a supply net"
    }
    if {$old_net ne "NULL" && [$old_net getName] eq [$net getName]} {
        fail $number $line "$inst_name/$pin_name is already on $net_name"
    }
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT} && [has_driver $net]} {
        fail $number $line "$net_name already has a driver"
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
        dict set changed [$old_net getName] $old_net
    }
    $iterm connect $net
    dict set changed [$net getName] $net
    puts "metal eco: $inst_name/$pin_name joins [$net getName][expr {$old_net eq "NULL" ? "" : " from [$old_net getName]"}]"
}
close $changes
dict for {name inst} $kept {
    $inst setDoNotTouch 1
}
if {![dict size $changed]} {
    error "metal eco: $::env(METAL_CHANGES) changes no net"
}

# Wires that cross a placed cell on the lowest layers shut its pins in, so
# each net with a wire or via on Metal1 or Metal2 there is routed again with
# the changed nets.
set pin_layers {Metal1 Metal2}
set placed_boxes {}
foreach name $added_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ni $fill_cells} { lappend placed_boxes [$inst getBBox] }
}
if {[llength $placed_boxes]} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set crossing 0
        $shapes begin $wire
        while {!$crossing && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $pin_layers} { continue }
            foreach box $placed_boxes {
                if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
                    && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                    set crossing 1
                }
            }
        }
        if {$crossing} {
            dict set changed [$net getName] $net
            puts "metal eco: [$net getName] crosses a placed cell on $pin_layers and is routed again"
        }
    }
}

# Wiring of every changed net is removed, and a net left without pins is
# removed with it, so that the netlist keeps no dangling wire.
set kept [open $stage_dir/changed_nets w]
set removed [open $stage_dir/removed_nets w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        odb::dbNet_destroy $net
        puts $removed $name
        puts "metal eco: $name has no pins left and is removed"
        continue
    }
    puts $kept $name
    puts [format "metal eco: %s has %d pins%s" $name $pins [expr {[has_driver $net] ? "" : ", none of them a driver"}]]
}
close $kept
close $removed

if {[llength $added_cells]} {
    filler_placement -prefix ECO_FILLER_ $fill_cells
    foreach inst [$block getInsts] {
        if {[string match ECO_FILLER_* [$inst getName]]} { lappend added_cells [$inst getName] }
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}
set cells_expected [expr {$cells_before + [llength $added_cells] - [llength $removed_cells]}]
if {[llength [$block getInsts]] != $cells_expected} {
    error "metal eco: [llength [$block getInsts]] cells, against $cells_expected from the change list"
}
set listed [open $stage_dir/changed_cells w]
puts $listed [join [concat $added_cells $removed_cells] \n]
close $listed
puts "metal eco: [llength $added_cells] cells added, [llength $removed_cells] fill cells removed"
puts "metal eco: [dict size $changed] nets changed"
write_def $stage_dir/$design.def
