source [file join [file dirname [info script]] settings.tcl]

read_views
foreach lib $fast_libs {
    read_liberty $lib
}
read_def $::env(METAL_TIMED_DEF)

# The start layout is timed by this script too, for comparison, and nothing
# of it is written.
set result [expr {$::env(METAL_SAVE) eq "1"}]
set label [expr {$result ? "metal" : "start"}]

if {$result} {
    save_stage
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $stage_dir/$design.v
}

set ::clock_tree_built 1
define_scenes

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_slack $label

if {!$result} {
    file delete $stage_dir/$design.spef
    exit
}

report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 10 -digits 3 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# rule check of the whole routed layout
drt::check_drc -output_file $stage_dir/drc.rpt
set report [open $stage_dir/drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "metal: $markers router violations in the layout"
