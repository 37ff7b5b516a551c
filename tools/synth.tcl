set top $::env(DESIGN)
set results $::env(STAGE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# kit views, slow corner
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# scan twins are put in after the floorplan, and clock gates come only from cg_cell
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $results/stages -removed $results/removed_registers.txt

write_netlist $results/$top.v
report_cell_usage > $results/cells.rpt
report_design_area > $results/area.rpt
report_checks -path_count 20 > $results/paths.rpt
report_wns > $results/wns.rpt
report_tns >> $results/wns.rpt
