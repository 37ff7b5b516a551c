source [file join [file dirname [info script]] settings.tcl]

# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $build/final/$design.odb

# parasitics of the corner
# The kit's calibrated rules are nominal. Its max and min rule sets put the
# capacitance about 11% above and below them, so the slow and fast corners
# scale the capacitance by 1.12 and 0.88, as sign-off's max and min RC do.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
set spef $stage_dir/${design}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef.nominal

set nominal [open $spef.nominal r]
set scaled [open $spef w]
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled [format "*C_UNIT %g %s" [expr {$value * $capacitance_scale}] $unit]
        break
    }
    puts $scaled $line
}
if {[eof $nominal]} {
    error "no C_UNIT line in $spef.nominal"
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $spef.nominal

# The constraints come without their driving cells, because a timing model
# would otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

# abstract, written once
set block [ord::get_db_block]
if {$corner eq "slow"} {
    set lef $stage_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]

    set notch {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "Metal1"} {
            set notch [list [$box xMin] [$box yMin]]
        }
    }
    if {$notch eq {}} {
        error "no notch obstruction on Metal1"
    }
    lassign $notch notch_x notch_y

    # The whole-die obstructions are cut back to the L, and OVERLAP gives the
    # L as well, so that the chip can place the motion-compensation block in
    # the notch and route there.
    set file [open $lef r]
    set text [read $file]
    close $file
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text whole shapes]} {
        error "no OBS section in $lef"
    }
    set layers {}
    foreach line [split $shapes \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend layers $layer
        } elseif {![regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> right top]
                || abs($right - $width) > 1e-3 || abs($top - $height) > 1e-3} {
            error "unexpected obstruction in $lef: $line"
        }
    }
    proc l_shape {corner_x corner_y} {
        format "     RECT  0 0 %.3f %.3f ;\n     RECT  0 %.3f %.3f %.3f ;" $::width [expr {$corner_y / double($::dbu)}] \
            [expr {$corner_y / double($::dbu)}] [expr {$corner_x / double($::dbu)}] $::height
    }
    set obstructions "\n  OBS\n"
    foreach layer [concat OVERLAP $layers] {
        append obstructions "    LAYER $layer ;\n[l_shape $notch_x $notch_y]\n"
    }
    append obstructions "  END\n"
    set file [open $lef w]
    puts -nonewline $file [string map [list $whole $obstructions] $text]
    close $file
    set core [$block getCoreArea]
    puts [format "views: abstract %.2f x %.2f um, notch corner at %.2f %.2f um, core margin %.2f um" \
        $width $height [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] [expr {[$core xMin] / double($dbu)}]]

    # supply pins: the TopMetal1 straps that run north to south
    foreach net_name {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDY] <= [$wire getDX]} {
                    continue
                }
                lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [expr {[$wire getDX] / double($dbu)}] \
                    [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
        if {[llength $straps] < 2} {
            error "fewer than two TopMetal1 straps on $net_name"
        }
        set straps [lsort -real -index 0 $straps]
        set steps {}
        foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
            lappend steps [expr {[lindex $right 0] - [lindex $left 0]}]
        }
        set tops [lsort -real -unique [lmap strap $straps {format %.3f [lindex $strap 3]}]]
        puts [format "views: straps %s TopMetal1 %d, width %.3f to %.3f um, x %.3f to %.3f um, pitch %.3f to %.3f um, bottom %.3f um, tops %s um" \
            $net_name [llength $straps] \
            [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]] [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 1}]] \
            [lindex $straps 0 0] [lindex $straps end 0] [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps] \
            [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]] [join $tops /]]
    }
}

# insertion delay: the rising edge at each clock pin, early and late averaged
foreach clock {clk_pix clk_fab} {
    set sinks [clock_sinks $clock]
    dict for {kind pins} $sinks {
        if {![llength $pins]} { continue }
        set times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -digits 4 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "no arrival of $clock at [get_full_name $pin]"
            }
            lappend times [expr {($early + $late) / 2.0}]
        }
        set times [lsort -real $times]
        puts [format "views: insertion %s %s %s %d pins, min %.3f mean %.3f max %.3f ns" $clock $corner $kind \
            [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
}
