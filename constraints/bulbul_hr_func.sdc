# clk_pix
create_clock -name clk_pix -period 6.45 [get_ports clk_pix]
set_clock_uncertainty -setup 0.2 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# clk_fab
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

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

# scan held off
# Both scan controls are tied inactive so that the chains and the synchronizer bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# pixel interfaces
set pix [at_mean_arrival clk_pix]
set_input_delay {*}$pix -max 2.3 [get_ports {mv_* ip_*}]
set_input_delay {*}$pix -min 0.0 [get_ports {mv_* ip_*}]
set_input_delay {*}$pix -max 3.2 [get_ports {rf_*_valid rf_*_sof rf_*_data*}]
set_input_delay {*}$pix -min 0.0 [get_ports {rf_*_valid rf_*_sof rf_*_data*}]
set_output_delay {*}$pix -max 3.2 [get_ports rf_*_ready]
set_output_delay {*}$pix -min 0.0 [get_ports rf_*_ready]
set_output_delay {*}$pix -max 2.9 [get_ports px_*]
set_output_delay {*}$pix -min 0.0 [get_ports px_*]

# fabric interfaces
set fab [at_mean_arrival clk_fab]
set_input_delay {*}$fab -max 5.0 [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_input_delay {*}$fab -min 0.0 [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_output_delay {*}$fab -max 5.0 [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_output_delay {*}$fab -min 0.0 [get_ports {ahb_rdata* ahb_readyout ahb_resp}]

# fabric reset
set_input_delay {*}$fab -max 5.0 [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0.0 [get_ports rst_fab_n]

# Only the reset synchronizer in the pixel domain sees rst_fab_n on clk_pix. Its outside budget of 5.0 ns counts
# inside the bound, which leaves 5.0 ns for the route.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_fab_n] -to [get_clocks clk_pix]

# pixel reset
# The pin is asynchronous and reaches only the synchronizers while scan_mode is 0. The bound keeps the route
# buffered without tying the synchronizer to the pin.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]

# crossings
# The clocks are asynchronous. Requests, acknowledges and PIX_IN_RESET pass two-flop synchronizers, and the data
# they qualify stands still meanwhile, so each path only needs to settle within one pixel period.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]

# scan ports
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$pix -max 1.0 $pix_scan_in
set_input_delay {*}$pix -min 0.0 $pix_scan_in
set_output_delay {*}$pix -max 1.0 $pix_scan_out
set_output_delay {*}$pix -min 0.0 $pix_scan_out
set_input_delay {*}$fab -max 1.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fab -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab -max 1.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fab -min 0.0 [get_ports {scan_out[15]}]
