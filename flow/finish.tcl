source [file join [file dirname [info script]] settings.tcl]
read_stage_two_corners eco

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
define_scenes

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

report_slack finish
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 10 -digits 3 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
