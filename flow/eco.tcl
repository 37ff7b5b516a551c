source [file join [file dirname [info script]] settings.tcl]
read_stage_two_corners clock_eco

set ::clock_tree_built 1
define_scenes
set_dont_use $dont_use_cells

set scenes {func_slow func_fast shift_slow shift_fast}
set block [ord::get_db_block]

# The clock tree's SRAM feeders and the cells added here have no supply
# connection until global_connect runs.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $::stage_dir/$name.spef
    read_spef $::stage_dir/$name.spef
    set ::extracted $name
}

# the extraction of the saved layout under the stage's own name, which the
# clock tree check reads
proc keep_extraction {} {
    file copy -force $::stage_dir/$::extracted.spef $::stage_dir/$::design.spef
}

# worst slack and failing endpoints of each scene and side, as a dict
proc slack_table {label} {
    set table {}
    foreach scene $::scenes {
        foreach side {max min} {
            set worst [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
            set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set slack [get_property [lindex $worst 0] slack]
            dict set table $scene $side [list $slack [llength $failing]]
            puts [format "eco: %s %s %s worst %.3f ns, %d failing endpoints" $label $scene \
                [dict get {max setup min hold} $side] $slack [llength $failing]]
        }
    }
    return $table
}

proc worst {table side} {
    set values {}
    dict for {scene sides} $table {
        lappend values [lindex [dict get $sides $side] 0]
    }
    tcl::mathfunc::min {*}$values
}

# timing of the routed design on its extracted wires; an extraction left by
# an earlier run of the stage is not read
file delete -force $stage_dir/$design.spef
extract routed
set before [slack_table routed]

# Where the router has a repair of its own on extracted wires (set by
# FLOW_HOOKS), it runs whether or not the routed design meets timing. It
# routes and extracts again after each round and takes back the rounds that
# lose. Sign-off read the final revision's setup 0.03 ns worse than this
# extraction on the same layout, and its hold 0.01 ns better (run record
# "Final revision: estimates from the extraction rules"). In release 1.2 it
# read one path 0.154 ns worse, through a net of 441 fF, so the setup margin
# is 0.2 ns and the hold margin 0.02 ns. Sign-off's slow corner reads the
# wire capacitance 12% above the kit's nominal rules that this extraction
# takes (run record "Wire capacitance on the frozen outline"), and after that
# repair it still found three pins up to 2.4% over their slew or capacitance
# limit, so the repair below then keeps 15% of each limit in hand.
set limit_margin 0
if {[llength [info procs repair_routed]]} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
    repair_routed 0.2 0.02
    extract repaired_on_routes
    set before [slack_table repaired_on_routes]
    set limit_margin 15
}

if {$limit_margin == 0 && [worst $before max] >= 0 && [worst $before min] >= 0} {
    puts "eco: setup and hold met in every scene, the routed design is kept as it is"
    global_connect
    save_stage
    keep_extraction
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
    exit
}

# what each cell and net is before a repair
proc connections {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
proc snapshot {} {
    set ::masters {}
    set ::locations {}
    foreach inst [$::block getInsts] {
        dict set ::masters [$inst getName] [[$inst getMaster] getName]
        dict set ::locations [$inst getName] [$inst getLocation]
    }
    set ::wiring {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { dict set ::wiring [$net getName] [connections $net] }
    }
}

# cells that the repair added, resized or moved since the snapshot
proc changed_cells {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} { continue }
        if {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]
            || [dict get $::locations $name] ne [$inst getLocation]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Only new, resized and moved cells are legalized. The others are locked
# for the legalizer and released after it, so that it cannot make room by
# moving routed cells. Nets whose pins changed or moved are routed again
# from the global routes. Returns the number of nets routed again.
proc route_changes {changed} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} { continue }
        set touched [expr {![dict exists $::wiring [$net getName]] || [dict get $::wiring [$net getName]] ne [connections $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
        }
        if {!$touched} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental

    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $::stage_dir/eco_drc.rpt -top_routing_layer Metal5 -verbose 1
    set_thread_count $::env(PNR_THREADS)

    # rerouted long nets can break antenna rules again
    for {set round 0} {1} {incr round} {
        set ::antennas [check_antennas -report_file $::stage_dir/antenna.rpt]
        if {$::antennas == 0 || $round == 3} { break }
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_placement
        detailed_route -output_drc $::stage_dir/eco_drc.rpt -top_routing_layer Metal5 -verbose 1
    }
    check_placement -verbose
    global_connect
    return $rerouted
}

# The scan enable is held by case analysis in both modes, so no repair sees
# the slew of its nets. In release 1.2 the run buffer's clock gates stand 700
# to 1,000 um from the enable's buffers, and sign-off read their SCE pins at
# up to 3.34 ns against the limit of 2.507 ns, so the limits repair runs with
# the enable free.
proc repair_limits {margin} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    repair_design -slew_margin $margin -cap_margin $margin
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
    set_mode func
}

# repair on the extracted wires, setup first
snapshot
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
set setup_margin 0.02
set hold_margin 0.02
if {$limit_margin > 0} {
    repair_limits $limit_margin
}
if {[worst $before max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin
set masters_before $masters
set changed [changed_cells]
set rerouted [route_changes $changed]
extract repaired

# The last detailed route can lengthen a net that the repair held within its
# margin: in the final revision a sg13g2_buf_1's net grew from 0.212 to
# 0.262 pF of nominal wire in the route after the hold repair, which sign-off's
# slow corner read as 301 fF against the limit of 300 (run record "Clock ECO
# on the final revision's full rows"). The limits are repaired again on the
# new extraction, with the same margin, and routed, until the repair changes
# nothing; a repair that still changes cells after three rounds stops the
# stage.
if {$limit_margin > 0} {
    for {set round 1} {1} {incr round} {
        snapshot
        global_route -start_incremental
        repair_limits $limit_margin
        set again [changed_cells]
        if {![dict size $again]} {
            global_route -end_incremental
            puts "eco: limits round $round changes nothing"
            break
        }
        if {$round > 3} {
            error "eco: the limits repair still changes [dict size $again] cells after three rounds"
        }
        puts "eco: limits round $round changes [dict size $again] cells"
        set changed [dict merge $changed $again]
        incr rerouted [route_changes $again]
        extract limits_$round
    }
}

save_stage

set markers 0
if {[file exists $stage_dir/eco_drc.rpt]} {
    set report [open $stage_dir/eco_drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
}
set added [llength [lmap name [dict keys $changed] { expr {[dict exists $masters_before $name] ? [continue] : $name} }]]
puts [format "eco: %d cells added, %d resized or moved, %d nets routed again, %d router violations, %d antenna violations" \
    $added [expr {[dict size $changed] - $added}] $rerouted $markers $antennas]

keep_extraction
slack_table $extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
