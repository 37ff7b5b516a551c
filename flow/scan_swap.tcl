source [file join [file dirname [info script]] settings.tcl]

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# every flop of the kit has a scan twin named with an s in front
set swapped 0
set kept {}
foreach inst [lsort [$block getInsts]] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} $name -> kind]} {
        if {[$master isSequential] && ![$master isBlock]} { lappend kept "[$inst getName] $name" }
        continue
    }
    set twin [$db findMaster sg13g2_s$kind]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    # the kit's twins have more pins, so each flop is built anew under its own name
    set flop_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop_name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }

    # Until the chains are stitched, SCE is held on scan_en and SCD on the
    # flop's own output, so that the cell behaves as before in either mode.
    set output [$inst findITerm Q]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $output_net
    }
    [$inst findITerm SCD] connect $output_net
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] other sequential cells kept"
foreach line $kept { puts "scan swap: kept $line" }

save_stage
