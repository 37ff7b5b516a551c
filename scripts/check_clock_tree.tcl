set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set def_file [expr {[info exists ::env(CLOCK_TREE_DEF)] ? $::env(CLOCK_TREE_DEF) : "$root/build/bulbul_hr/final/bulbul_hr.def"}]
set spef_file [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : "$root/constraints/bulbul_hr_func.sdc"}]

set skew_limit 0.25
set advance_least 0.30
set advance_most 3.00

set failures 0

proc verdict {item passed text} {
    puts [format "%-5s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

proc give_up {text} {
    puts "FAIL  read             $text"
    exit 1
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc span {times} {
    set times [lsort -real $times]
    list [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# slow views and layout
# The stage's DEF is read because openroad can't read the schema of the flow's .odb.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
if {[catch {read_def $def_file} message]} {
    give_up "$def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$def_file holds no design"
}
if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

# propagated clocks
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    give_up "$sdc_file: $message"
}

# wires
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        give_up "cannot read $spef_file"
    }
    if {[catch {read_spef $spef_file} message]} {
        give_up "$spef_file: $message"
    }
    # Outputs that drive nothing, such as those of spare cells, have nothing
    # to annotate.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
        give_up "no count of unannotated drivers after reading $spef_file"
    }
    set unannotated 0
    set open_outputs 0
    set listing 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[string match "Found * unannotated drivers." $name]} { set listing 1; continue }
        if {[string match "Found *" $name]} { set listing 0; continue }
        if {!$listing || $name eq ""} { continue }
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1
                && ![llength [[$iterm getNet] getBTerms]])} {
            incr open_outputs
        } else {
            incr unannotated
        }
    }
    if {$open_outputs + $unannotated != $listed} {
        give_up "$listed unannotated drivers reported, $open_outputs open outputs and $unannotated others read"
    }
    if {$unannotated} {
        give_up "$spef_file leaves $unannotated drivers without parasitics"
    }
    set wires "extracted"
} else {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    set wires "estimated from placement"
}
puts "clock tree: [file tail $def_file], slow corner, wires $wires"

# register arrivals by clock
# Macros and clock gates are not registers of the tree. A clock pin without a rising arrival is counted as a fault.
set clocks [lmap clock [all_clocks] { expr {[$clock is_virtual] ? [continue] : [get_name $clock]} }]
if {![llength $clocks]} {
    give_up "$sdc_file defines no clock"
}
set register_arrival {}
foreach clock $clocks {
    set times {}
    set missing {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} { continue }
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} { continue }
        set time [arrival $pin]
        if {$time eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        dict set register_arrival [$inst getName] $time
        lappend times $time
    }
    if {![llength $times]} {
        verdict "skew $clock" 0 "no register clock pin with a rising arrival"
        continue
    }
    lassign [span $times] first last mean
    set skew [expr {$last - $first}]
    set text [format "%d registers at %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (limit %.2f)" \
        [llength $times] $first $last $mean $skew $skew_limit]
    if {[llength $missing]} {
        append text ", [llength $missing] without arrival ([join [lrange $missing 0 2] {, }])"
    }
    verdict "skew $clock" [expr {$skew <= $skew_limit && ![llength $missing]}] $text
}

# SRAM advance on the read registers
# The read registers are found from the data outputs, through buffers, inverters and delay cells, to a register.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {![llength $srams]} {
    give_up "$def_file holds no SRAM"
}

proc read_registers {sram} {
    set found {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} { continue }
            set inst [$load getInst]
            set name [$inst getName]
            if {[dict exists $::register_arrival $name]} {
                dict set found $name 1
                continue
            }
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    dict keys $found
}

foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set name [$sram getName]
    set clock_pin [get_pins -quiet $name/A_CLK]
    set sram_time [expr {[llength $clock_pin] ? [arrival $clock_pin] : ""}]
    if {$sram_time eq ""} {
        verdict advance 0 "$name: no rising clock arrival at A_CLK"
        continue
    }
    set registers [read_registers $sram]
    if {![llength $registers]} {
        verdict advance 0 "$name: clock at [format %.3f $sram_time] ns, no read register found"
        continue
    }
    lassign [span [lmap register $registers { dict get $register_arrival $register }]] first last
    set least [expr {$first - $sram_time}]
    set most [expr {$last - $sram_time}]
    verdict advance [expr {$least >= $advance_least && $most <= $advance_most}] \
        [format "%s: clock at %.3f ns, %d read registers at %.3f to %.3f ns, advance %.3f to %.3f ns (limits %.2f to %.2f)" \
            $name $sram_time [llength $registers] $first $last $least $most $advance_least $advance_most]
}

puts "clock tree: [llength $clocks] clocks, [llength $srams] SRAMs, $failures failing"
exit [expr {$failures ? 1 : 0}]
