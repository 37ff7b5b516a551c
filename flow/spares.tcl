# spare islands of the final revision on the sites of flow/spare_sites.tcl, after global placement and the scan stitch

foreach reservation $reservations {
    odb::dbBlockage_destroy $reservation
}

# cells, ties and supplies of each island, numbered south to north and west to east
set number 0
set dont_touch 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    lassign $site x y orient
    set prefix [format "spare_%03d" $number]
    incr number
    set tie_net NULL
    foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        if {[string match tie_* $kind]} {
            set tie_net [odb::dbNet_create $block ${prefix}_low_[string range $kind 4 end]]
            [$inst findITerm L_LO] connect $tie_net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }

        # The flop is left free, because a kept flop stops the tree builder.
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
            incr dont_touch
        }
    }
}
puts "spares: $number islands of [expr {[llength $spare_kinds] / 2}] cells, [format %.2f [expr {double($island_width) / $dbu}]] um wide, $dont_touch cells kept"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
