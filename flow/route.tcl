source [file join [file dirname [info script]] settings.tcl]
read_stage_two_corners cts

set ::clock_tree_built 1
define_scenes

# The extraction of the routed block reads 1.79 times the wire capacitance
# that the kit's layer values give on the same routes, and the same
# resistance, so the repair on the global routes takes the extracted load.
# Where set_estimates has the router foretell the extraction from the kit's
# rules, those take the place of these values.
set extracted_capacitance_ratio 1.79
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_wire_rc -signal -layer $layer
    set_layer_rc -layer $layer \
        -resistance [expr {[rsz::wire_signal_resistance [sta::cmd_scene]] * 1e-9}] \
        -capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6 * $extracted_capacitance_ratio}]
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set_dont_use $dont_use_cells
set_estimates
set_repair_prices

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack global_route

# repair on the global routes, whose changes are routed again at the end
if {$route_repair} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
# The final revision takes new sizes alone on the global routes (flow/settings.tcl).
if {$route_sizing} {
    global_route -start_incremental
    repair_timing -setup -sequence size
    detailed_placement {*}$legalize_limit
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_slack repaired
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $stage_dir/global_route_paths.rpt

# Detailed routing takes most of the run, and setup reads worse on global
# routes than once extracted, so only a miss beyond route_stop_slack
# (flow/settings.tcl) at more than route_stop_ends endpoints stops the flow here.
set worst [get_property [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack] 0] slack]
set beyond [llength [find_timing_paths -path_delay max -scenes func_slow -slack_max $route_stop_slack \
    -group_path_count 100000 -endpoint_path_count 1]]
if {$beyond > $route_stop_ends} {
    error "route: setup misses by [format %.3f [expr {-$worst}]] ns on the global routes, see global_route_paths.rpt"
}

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $stage_dir/antenna_global.rpt
detailed_placement
check_placement -verbose

# detailed route, signals up to Metal5 only
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $stage_dir/route_drc.rpt -top_routing_layer Metal5 -verbose 1
set_thread_count $::env(PNR_THREADS)

save_stage

check_antennas -report_file $stage_dir/antenna.rpt
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set report [open $stage_dir/route_drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
}
puts "route: $markers router violations"
