# scan clock
# Both clock ports carry the one 25 MHz tester clock in shift, so they are a single clock with two sources. Its
# setup uncertainty is the larger of the two functional ones.
create_clock -name scan_clock -period 40.0 [get_ports {clk_pix clk_fab}]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clock]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clock]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_pix clk_fab}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_pix_n rst_fab_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {mv_* ip_* rf_*_valid rf_*_sof rf_*_data*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode scan_in*}]
set_load 0.020 [get_ports {rf_*_ready px_* ahb_rdata* ahb_readyout ahb_resp scan_out*}]

# shift selected
# scan_mode enables the clock gates through their test pins and bypasses the reset synchronizers, and scan_en
# selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# every port under the tester
set tester [at_mean_arrival scan_clock]
set inputs [get_ports {rst_pix_n rst_fab_n mv_* ip_* rf_*_valid rf_*_sof rf_*_data* ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready scan_in*}]
set outputs [get_ports {rf_*_ready px_* ahb_rdata* ahb_readyout ahb_resp scan_out*}]
set_input_delay {*}$tester -max 10.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 10.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs
