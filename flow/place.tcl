source [file join [file dirname [info script]] settings.tcl]

read_stage pdn
read_sdc $::env(FLOW_SDC)

# wire estimates from the kit's layer values
set_placement_estimates

# The SRAMs' read data leaves 0.9 ns after a clock-to-output of up to 5.45 ns,
# so the registers that take it are held in the pin channel of their pair.
# The write side has several ns to spare and would not fit there as well.
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# a channel runs from the top of a mirrored macro to the bottom of the one facing it
set held 0
set channels 0
foreach lower $macros {
    if {[$lower getOrient] ne "MX"} { continue }
    set box [$lower getBBox]
    set upper ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax]
            && ($upper eq "" || [$other_box yMin] < [[$upper getBBox] yMin])} {
            set upper $other
        }
    }
    set region [odb::dbRegion_create $block "channel_$channels"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [[$upper getBBox] yMin]
    incr channels

    foreach macro [list $lower $upper] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} { continue }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} { continue }
                if {[[$other getMTerm] getName] ne "D" || [$inst getRegion] ne "NULL"} { continue }
                $region addInst $inst
                incr held
            }
        }
    }
}
puts "place: $held registers held in $channels pin channels"

if {$revision eq "final"} {
    source [file join [file dirname [info script]] spare_sites.tcl]
}

# global placement
global_placement -timing_driven -density $place_density -random_seed 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# The legalizer keeps every cell outside a region out of it, so the tie cells,
# hold delays and write-data buffers of the SRAM pins piled up at the channel
# ends and ran back along the channel. The regions go once the read registers
# stand in their channels.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The final revision's islands go on their sites, and its cells are
# legalised before the repair. Global placement leaves some cells over the
# SRAMs, and the legaliser takes each to the nearest free row, above or below
# the SRAM, so that a repair on the global placement's positions sizes drivers
# for nets that the legaliser then draws out across an SRAM (run record
# "Release 1.2: spare islands").
if {$revision eq "final"} {
    source [file join [file dirname [info script]] spares.tcl]
    detailed_placement {*}$legalize_limit
}

# buffers at the ports, then repair of slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
# The final revision's ID bits come from tie cells that a metal change can
# rewire, so they stay as synthesis wrote them.
if {$revision eq "final"} {
    foreach inst [$block getInsts] {
        if {[string match u_regs.id_bit*.u_tie.g_tie.u_cell [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement {*}$legalize_limit
check_placement -verbose

save_stage

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_cell_usage > $stage_dir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold_paths.rpt

foreach clock {clk_pix clk_fab} {
    set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing { set tns [expr {$tns + [$path slack]}] }
    set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [$worst slack]] : 0.0}]
    puts [format "timing: %s WNS %.3f ns TNS %.2f ns failing endpoints %d" \
        $clock $wns [sta::time_sta_ui $tns] [llength $failing]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
