source [file join [file dirname [info script]] settings.tcl]

# Clock ECO on the routed design: the timing plan's clock tree limits on
# extracted wires.
#
# The tree stage balances its trees on estimated wires, and the extraction of
# the routed design reads their leaf wires heavier than the trunks, so a few
# leaves arrive early: the routed base spread its registers over 0.277 ns and
# two SRAMs led their read registers by 0.281 ns, and the final revision spread
# its registers over 0.350 ns (run record "Clock tree limits on the routed
# base"). This stage measures each leaf net on the extracted routes and
# delays each leaf that arrives too early, which delays that leaf's registers
# alone. Where the rows hold room near the leaf's driver, a delay cell goes
# after the driver: the fastest of the settings' cells whose delay covers the
# lateness. In full rows the legalizer would put a new cell hundreds of
# microns away, so there the driver itself becomes the smaller buffer, in its
# own place, that brings the leaf's first register to the aim, timed on the
# routed wires. Only leaves are delayed, and only where the leaf's latest
# register has more room before the clock's latest register than the delay
# with a margin. The stage routes the changed nets in one round and extracts
# again. Timing repair follows in the ECO stage, on the new arrivals.

read_views
read_db $build/route/$design.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set_dont_use $dont_use_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_routing_layers -signal $signal_layers -clock $signal_layers

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::stage_dir/$name.spef
    read_spef $::stage_dir/$name.spef
}

# rising edge at a clock pin, early and late averaged, as the timing plan reads it
proc edge_time {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# leaf net -> {clock {register time ...}} for the registers of every clock;
# clock gates and SRAMs are not registers of the tree
proc leaves_of_clocks {} {
    set leaves {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} { continue }
        foreach pin [all_registers -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
            set cell [$pin instance]
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} { continue }
            set drives_clock 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} { set drives_clock 1 }
            }
            if {$drives_clock} { continue }
            set net [[$::block findITerm [get_full_name $pin]] getNet]
            dict set leaves [$net getName] clock [get_name $clock]
            dict set leaves [$net getName] registers [$inst getName] [edge_time $pin]
        }
    }
    return $leaves
}

# register -> least arrival that its SRAM asks for: the SRAM's clock plus the
# advance aimed at. As in the timing plan, the read registers are those that
# the data outputs reach through cells of one input and one output alone.
proc sram_needs {} {
    set needs {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        set least [expr {[edge_time [get_pins $name/A_CLK]] + $::clock_eco_advance}]
        set front [lmap iterm [$inst getITerms] {
            expr {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        set visited {}
        while {[llength $front]} {
            set next {}
            foreach net $front {
                if {[dict exists $visited $net]} { continue }
                dict set visited $net 1
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} { continue }
                    set cell [$load getInst]
                    set register [$cell getName]
                    if {[llength [get_pins -quiet $register/CLK]]} {
                        if {![dict exists $needs $register] || [dict get $needs $register] < $least} {
                            dict set needs $register $least
                        }
                        continue
                    }
                    set inputs 0
                    set outputs {}
                    foreach iterm [$cell getITerms] {
                        if {[$iterm isInputSignal]} { incr inputs }
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
                    }
                    if {$inputs == 1 && [llength $outputs] == 1} { lappend next {*}$outputs }
                }
            }
            set front $next
        }
    }
    return $needs
}

proc summary {label leaves} {
    set spans {}
    dict for {net leaf} $leaves {
        set clock [dict get $leaf clock]
        foreach time [dict values [dict get $leaf registers]] {
            dict lappend spans $clock $time
        }
    }
    dict for {clock times} $spans {
        set times [lsort -real $times]
        puts [format "clock_eco: %s %s %d registers at %.3f to %.3f ns, skew %.3f ns" $label $clock \
            [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    return $spans
}

proc leaf_driver {net} {
    foreach iterm [[$::block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock_eco: leaf net $net has no driver"
}

proc destroy_wire {net} {
    set wire [[$::block findNet $net] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::block getDbUnitsPerMicron])}
}

# the free stretches of every row: row y -> list of {x_min x_max}
proc free_rows {} {
    set taken {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set free {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set cells {}
        if {[dict exists $taken $y]} {
            set cells [lsort -integer -index 0 [dict get $taken $y]]
        }
        foreach cell $cells {
            lassign $cell x0 x1
            if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} { continue }
            if {$x0 > $x} { dict lappend free $y [list $x $x0] }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$box xMax]} { dict lappend free $y [list $x [$box xMax]] }
    }
    return $free
}

# whether a stretch of a row within the reach of the driver takes the cell
proc has_room {free driver cell} {
    set dbu [$::block getDbUnitsPerMicron]
    set reach [expr {$::clock_eco_reach * $dbu}]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    lassign [$driver getLocation] dx dy
    dict for {y stretches} $free {
        set rest [expr {$reach - abs($y - $dy)}]
        if {$rest < $width} { continue }
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set x0 [expr {max($x0, $dx - $rest)}]
            set x1 [expr {min($x1, $dx + $rest)}]
            if {$x1 - $x0 >= $width} { return 1 }
        }
    }
    return 0
}

# The place {x y orient} nearest to the leaf's registers, within the reach of
# the driver, where a stretch of a row takes the cell, or nothing. The
# stretch is shortened, so that the next cell does not count on the same
# room.
proc take_room {free_name driver cell net} {
    upvar $free_name free
    set dbu [$::block getDbUnitsPerMicron]
    set reach [expr {$::clock_eco_reach * $dbu}]
    set site [expr {round($::site_width * $dbu)}]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    lassign [$driver getLocation] dx dy

    # centre of the leaf's registers
    set sx 0
    set sy 0
    set loads 0
    foreach iterm [[$::block findNet $net] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
        incr loads
    }
    set tx [expr {$sx / $loads - $width / 2}]
    set ty [expr {$sy / $loads}]

    set best {}
    dict for {y stretches} $free {
        set rest [expr {$reach - abs($y - $dy)}]
        if {$rest < $width} { continue }
        set row [dict get $::row_starts $y]
        set index 0
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set low [expr {max($x0, $dx - $rest)}]
            set low [expr {[lindex $row 0] + (($low - [lindex $row 0] + $site - 1) / $site) * $site}]
            set high [expr {min($x1, $dx + $rest) - $width}]
            if {$high >= $low} {
                set x [expr {min(max($tx, $low), $high)}]
                set x [expr {[lindex $row 0] + (($x - [lindex $row 0]) / $site) * $site}]
                if {$x < $low} { incr x $site }
                set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$x <= $high && (![llength $best] || $cost < [lindex $best 0])} {
                    set best [list $cost $x $y $index [lindex $row 1]]
                }
            }
            incr index
        }
    }
    if {![llength $best]} { return {} }
    lassign $best cost x y index orient
    lassign [lindex [dict get $free $y] $index] x0 x1
    dict set free $y [lreplace [dict get $free $y] $index $index \
        {*}[expr {$x > $x0 ? [list [list $x0 $x]] : {}}] \
        {*}[expr {$x1 > $x + $width ? [list [list [expr {$x + $width}] $x1]] : {}}]]
    return [list $x $y $orient]
}

# half perimeter of the box round a leaf's registers, in um
proc leaf_span {net} {
    set xs {}
    set ys {}
    foreach iterm [[$::block findNet $net] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [$::block getDbUnitsPerMicron]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# worst slew at the leaf's loads
proc leaf_slew {net} {
    set slews {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
    tcl::mathfunc::max {*}$slews
}

# The leaf's driver made the fastest smaller buffer that brings its first
# register to the need, timed on the routed wires, or else the slowest that
# keeps its latest register before the clock's latest and its loads' slew
# within the settings' limit; the driver keeps its place, and its old size
# if none serves.
proc smaller_driver {net driver need latest} {
    set old [[$driver getMaster] getName]
    set index [lsearch -exact $::clock_eco_sizes $old]
    if {$index < 0} { return {} }
    set pins [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set chosen {}
    foreach size [lrange $::clock_eco_sizes [expr {$index + 1}] end] {
        replace_cell [get_cells [$driver getName]] [get_lib_cells $size]
        set times [lmap pin $pins { edge_time $pin }]
        if {[tcl::mathfunc::max {*}$times] > $latest - $::clock_eco_margin} { break }
        if {[leaf_slew $net] > $::clock_eco_slew} { break }
        set chosen $size
        if {[tcl::mathfunc::min {*}$times] >= $need} { break }
    }
    replace_cell [get_cells [$driver getName]] [get_lib_cells [expr {$chosen eq {} ? $old : $chosen}]]
    return $chosen
}

# a report left by an earlier run of the stage is not counted
file delete -force $stage_dir/clock_eco_drc.rpt
extract routed
set delayed 0
for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
    set leaves [leaves_of_clocks]
    set spans [summary "round $round" $leaves]
    set needs [sram_needs]

    # leaves that arrive before their clock's window or before their SRAM's advance
    set early {}
    dict for {net leaf} $leaves {
        set clock [dict get $leaf clock]
        set latest [tcl::mathfunc::max {*}[dict get $spans $clock]]
        set need [expr {$latest - $clock_eco_skew}]
        dict for {register time} [dict get $leaf registers] {
            if {[dict exists $needs $register]} {
                set need [expr {max($need, [dict get $needs $register])}]
            }
        }
        set times [dict values [dict get $leaf registers]]
        set first [tcl::mathfunc::min {*}$times]
        set room [expr {$latest - [tcl::mathfunc::max {*}$times]}]
        if {$first >= $need} { continue }
        # the fastest delay cell whose delay covers the lateness, if the
        # leaf has room for it before the clock's latest register
        set late [expr {$need - $first}]
        set cells $clock_eco_cells
        if {[leaf_span $net] > $clock_eco_span} {
            set cells [lrange $clock_eco_cells 0 1]
        }
        set cell {}
        dict for {master delay} $cells {
            if {$delay >= $late} {
                set cell $master
                break
            }
        }
        if {$cell eq {}} {
            set cell $master
        }
        if {$room < [dict get $clock_eco_cells $cell] + $clock_eco_margin} {
            puts [format "clock_eco: %s is %.3f ns early but only %.3f ns from the latest register, left as it is" \
                $net $late $room]
            continue
        }
        lappend early $net $cell $need $latest
        puts [format "clock_eco: %s, %d registers at %.3f ns, %.3f ns early" $net [llength $times] $first $late]
    }
    if {![llength $early]} { break }

    # One delay cell after each early leaf's driver, where the rows hold
    # room for it near the driver; the leaf net keeps its loads and its name.
    # Where they do not, the driver itself is made a smaller buffer in its
    # own place, which the legalizer need not move.
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    set free [free_rows]
    set row_starts [dict create]
    foreach row [$block getRows] {
        dict set row_starts [[$row getBBox] yMin] [list [[$row getBBox] xMin] [$row getOrient]]
    }
    global_route -start_incremental
    set inserted {}
    foreach {net cell need latest} $early {
        set driver [leaf_driver $net]
        # The base's cells are placed by the legalizer, as when it was
        # signed off. In the final revision's fuller rows two cells took the
        # same room and one went 43 um from its driver, so each cell there
        # takes a place of its own.
        if {$revision eq "final"} {
            set place [take_room free $driver $cell $net]
        } else {
            set place [expr {[has_room $free $driver $cell] ? "legalizer" : ""}]
        }
        if {[llength $place]} {
            insert_buffer -buffer_cell $cell -net [get_nets $net] \
                -buffer_name clock_delay_${round}_ -net_name clock_delay_${round}_
            set buffer [leaf_driver $net]
            if {$place ne "legalizer"} {
                lassign $place x y orient
                $buffer setOrient $orient
                $buffer setLocation $x $y
            }
            dict set inserted [$buffer getName] [$driver getName]
            puts "clock_eco: $net gets [$buffer getName], $cell"
            destroy_wire $net
        } else {
            set size [smaller_driver $net $driver $need $latest]
            if {$size eq {}} {
                puts "clock_eco: $net has no room for $cell near its driver and no smaller driver delays it, left as it is"
                continue
            }
            puts "clock_eco: $net has no room for $cell near its driver, [$driver getName] is made $size"
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
                    destroy_wire [[$iterm getNet] getName]
                }
            }
        }
        incr delayed
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    dict for {buffer driver} $inserted {
        set distance [distance [$block findInst $buffer] [$block findInst $driver]]
        if {$distance > $clock_eco_reach} {
            error [format "clock_eco: %s was legalized %.1f um from its driver %s, beyond %.1f um" \
                $buffer $distance $driver $clock_eco_reach]
        }
    }
    check_placement -verbose
    global_route -end_incremental
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $stage_dir/clock_eco_drc.rpt -top_routing_layer Metal5 -verbose 0
    set_thread_count $::env(PNR_THREADS)
    global_connect
    extract round_$round

    # The delayed leaves' clock slew on the new routes. In the final revision
    # a delay cell whose leaf ends over the limit becomes the buffer of the
    # same width in its place, and its nets are routed again once.
    set swapped {}
    foreach {net cell need latest} $early {
        set slew [leaf_slew $net]
        set delay_cell [leaf_driver $net]
        if {$slew > $clock_eco_slew && $revision eq "final" && [$delay_cell getName] in [dict keys $inserted]
                && [[$delay_cell getMaster] getName] ne [lindex $clock_eco_cells 0]} {
            puts [format "clock_eco: %s has a clock slew of %.3f ns, %s is made %s" $net $slew \
                [$delay_cell getName] [lindex $clock_eco_cells 0]]
            lappend swapped $net $delay_cell
        }
    }
    if {[llength $swapped]} {
        global_route -start_incremental
        foreach {net delay_cell} $swapped {
            replace_cell [get_cells [$delay_cell getName]] [get_lib_cells [lindex $clock_eco_cells 0]]
            foreach iterm [$delay_cell getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                    destroy_wire [[$iterm getNet] getName]
                }
            }
        }
        global_route -end_incremental
        set_thread_count $::env(ROUTE_THREADS)
        detailed_route -output_drc $stage_dir/clock_eco_drc.rpt -top_routing_layer Metal5 -verbose 0
        set_thread_count $::env(PNR_THREADS)
        global_connect
        extract round_${round}_swapped
    }
    foreach {net cell need latest} $early {
        set slew [leaf_slew $net]
        if {$slew > $clock_eco_slew} {
            error [format "clock_eco: %s has a clock slew of %.3f ns, over %.3f ns" $net $slew $clock_eco_slew]
        }
    }
}

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set markers 0
if {[file exists $stage_dir/clock_eco_drc.rpt]} {
    set report [open $stage_dir/clock_eco_drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
}
summary result [leaves_of_clocks]
puts "clock_eco: $delayed leaves delayed, $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "clock_eco: the rerouted clock nets leave $markers router and $antennas antenna violations"
}
save_stage
