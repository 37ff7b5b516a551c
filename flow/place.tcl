source [file join [file dirname [info script]] settings.tcl]

read_stage pdn
read_sdc $::env(FLOW_SDC)

# wire estimates from the kit's layer values
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global placement
global_placement -timing_driven -density $place_density -random_seed 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# buffers at the ports, then repair of slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

detailed_placement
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
