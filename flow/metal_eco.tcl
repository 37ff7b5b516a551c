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
    if {!(($verb eq "disconnect" && [llength $words] == 3) || ($verb eq "connect" && [llength $words] == 4))} {
        fail $number $line "not a disconnect INSTANCE PIN or connect INSTANCE PIN NET"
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

if {[llength [$block getInsts]] != $cells_before} {
    error "metal eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "metal eco: [dict size $changed] nets changed"
write_def $stage_dir/$design.def
