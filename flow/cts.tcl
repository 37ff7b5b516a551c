source [file join [file dirname [info script]] settings.tcl]
read_stage_two_corners place

define_scenes

set_placement_estimates
estimate_parasitics -placement

# trees, with the kit's fanout limit of 8 at the leaves
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25

# SRAM clocks
# The read path from an SRAM's clock through its 5.15 to 5.45 ns
# clock-to-output into the bank register is the tightest of the design, and
# the SRAMs' input hold of up to 1.05 ns asks for delay on every address and
# data bit, while those inputs have over 2.5 ns of setup to spare. So each
# SRAM branch is clocked about 0.6 ns ahead of the registers. Buffers that
# pad a branch alone are taken out, the branch's own buffer is sized for its
# two macros, and it is fed from the first net up the tree that is early
# enough, through one added buffer for each such net so that the registers
# on it see no extra load.
set sram_advance 0.6
set feeder_delay 0.3

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    regexp {\(clk_pix \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
    return $late
}

set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set net [[$inst findITerm A_CLK] getNet]
    if {$net ni $branches} { lappend branches $net }
}

set removed 0
set branch_nets {}
foreach net $branches {
    while {1} {
        set buffer [[$net getFirstOutput] getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL"} { break }
        set upper [$input getNet]
        if {[llength [$upper getITerms]] != 2 || [llength [$upper getBTerms]] != 0} { break }
        set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        foreach pin $pins {
            $pin disconnect
            $pin connect $upper
        }
        $input disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
        incr removed
    }
    [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    lappend branch_nets $net
}
estimate_parasitics -placement

# A feeder's net spans at most 2,100 um, half perimeter of its pins. The base's
# widest feeder spans 2.0 mm and its SRAM clocks keep the slew limit at
# sign-off, while one feeder across the final revision's die (3.9 mm) reached
# a slew of 2.2 ns on the global routes and clocked the vector rows after
# their address registers.
set feeder_span 2100.0

proc pin_span {net inst} {
    set xs [list [lindex [$inst getLocation] 0]]
    set ys [list [lindex [$inst getLocation] 1]]
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}
}

set feeders {}
set feeder_count 0
foreach net $branch_nets {
    set branch_buffer [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set sram_clock [[$iterm getInst] getName]/A_CLK }
    }
    set before [late_arrival [get_pins $sram_clock]]
    set goal [expr {$before - $sram_advance - $feeder_delay}]

    # A feeder takes at most 8 branches, and a net of the tree at most 8
    # loads. Where no net with room is early enough, the earliest one that
    # still gains half the advance is taken.
    set upper [[$branch_buffer findITerm A] getNet]
    set chosen ""
    set fallback ""
    set stretched ""
    while {[set driver [$upper getFirstOutput]] ne "NULL"} {
        set driver_inst [$driver getInst]
        set at [late_arrival [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]]
        set feeder_net ""
        if {[dict exists $feeders [$upper getName]]} {
            foreach candidate [dict get $feeders [$upper getName]] {
                if {[llength [$candidate getITerms]] > 8} { continue }
                set span [pin_span $candidate $branch_buffer]
                if {$span > $feeder_span} {
                    if {$stretched eq "" && $at <= $goal + $sram_advance / 2} {
                        set stretched [list $upper $candidate]
                    }
                    continue
                }
                if {$feeder_net eq "" || $span < $narrowest} {
                    set feeder_net $candidate
                    set narrowest $span
                }
            }
        }
        set room [expr {$feeder_net ne "" || [llength [$upper getITerms]] <= 8}]
        if {$room && $at <= $goal} {
            set chosen $upper
            break
        }
        if {$room && $at <= $goal + $sram_advance / 2} {
            set fallback [list $upper $feeder_net]
        }
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} { break }
        set upper [$input getNet]
    }
    if {$chosen eq "" && $fallback ne ""} {
        lassign $fallback chosen feeder_net
    }

    # Where no tree net within reach has room for a new feeder, a wider
    # feeder still gives the branch its advance.
    if {$chosen eq "" && $stretched ne ""} {
        lassign $stretched chosen feeder_net
    }
    if {$chosen eq ""} {
        puts "cts: [$branch_buffer getName] stays at $before ns"
        continue
    }

    if {$feeder_net eq ""} {
        set index $feeder_count
        incr feeder_count
        set feeder [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_buffer_$index]
        $feeder setLocation {*}[[[$chosen getFirstOutput] getInst] getLocation]
        $feeder setPlacementStatus PLACED
        set feeder_net [odb::dbNet_create $block sram_clock_$index]
        $feeder_net setSigType CLOCK
        [$feeder findITerm A] connect $chosen
        [$feeder findITerm X] connect $feeder_net
        dict lappend feeders [$chosen getName] $feeder_net
    }
    set input [$branch_buffer findITerm A]
    $input disconnect
    $input connect $feeder_net
    estimate_parasitics -placement
    puts "cts: [$branch_buffer getName] from $before ns to [late_arrival [get_pins $sram_clock]] ns under [$chosen getName]"
}
foreach nets [dict values $feeders] {
    foreach feeder_net $nets {
        puts [format "cts: %s drives %d branches over %.0f um" [$feeder_net getName] \
            [expr {[llength [$feeder_net getITerms]] - 1}] [pin_span $feeder_net [[$feeder_net getFirstOutput] getInst]]]
    }
}
puts "cts: [llength $branches] sram branches, $removed padding buffers taken out, $feeder_count feeder buffers"

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
estimate_parasitics -placement

# arrival of the active edge at each clock pin, early and late averaged, per clock, sink kind and corner
proc report_arrivals {label} {
    foreach clock {clk_pix clk_fab} {
        set sinks [clock_sinks $clock]
        foreach scene {func_slow func_fast} {
            dict for {kind pins} $sinks {
                if {![llength $pins]} { continue }
                set times {}
                foreach pin $pins {
                    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
                    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                        lappend times [expr {($early + $late) / 2.0}]
                    }
                }
                set times [lsort -real $times]
                puts [format "%s: %s %s %s %d pins, min %.3f max %.3f mean %.3f ns" $label $clock $scene $kind \
                    [llength $times] [lindex $times 0] [lindex $times end] \
                    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
            }
        }
    }
}

report_arrivals tree
report_slack tree

# repair at both corners and in both modes
# The hold margin of 0.1 ns is what the SRAM inputs need to keep hold once
# the wires are extracted. Hold repair puts delay cells on the long
# write-data wires in the channels, which then reach the SRAM inputs above
# their 0.6 ns slew limit, so slew is repaired after it, hold is padded once
# more without downsizing, and the slew of those few cells is repaired last.
# The final revision's setup repair sizes first and buffers after. In one
# layout of release 1.2 a single repair sized its way from -1.489 ns to
# -0.158 ns, its buffering then read -13.3 ns, and the whole repair was taken
# back (run record "Release 1.2: spare islands").
if {$revision eq "final"} {
    repair_timing -setup -skip_pin_swap -skip_buffering
}
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 20
repair_timing -hold -hold_margin 0.1 -skip_size_down
repair_design
detailed_placement {*}$legalize_limit
check_placement -verbose

report_arrivals repaired
report_slack repaired

save_stage

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 3 > $stage_dir/hold_paths.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -digits 3 > $stage_dir/shift_hold_paths.rpt
