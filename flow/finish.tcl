source [file join [file dirname [info script]] settings.tcl]

# slow and fast views, with func and shift timed together
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $build/eco/$design.odb

# Fill cells only: the kit's decap cells break rule M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# final database, layout and netlist, written before extraction
save_stage
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

# timing on the router's wires
set ::clock_tree_built 1
set func_sdc $::env(FLOW_SDC)
set shift_sdc $::env(SHIFT_SDC)
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
        set worst [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
        set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
        puts [format "finish: %s %s worst %.3f ns, total %.3f ns, %d failing endpoints" $scene \
            [dict get {max setup min hold} $side] [get_property [lindex $worst 0] slack] $total [llength $failing]]
    }
}
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 10 -digits 3 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
