# bulbul_hr: the specification's limits (slow 1.08 V 125 C for setup, hold at every corner)
kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: functional mode
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# clocks: scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# clock and reset pins
[[timing.port]]
name = ["clk_pix", "clk_fab"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_pix_n", "rst_fab_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# notch edge: vector, occlusion and interpolated-pixel inputs
[[timing.port]]
name = ["mv_*", "ip_*"]
modes = ["func"]
input_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"

# south edge: refill streams
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# east edge: pixel output
[[timing.port]]
name = ["px_*"]
modes = ["func"]
output_ns = [0.0, 2.9]
load_ff = 20

# west edge: AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and pixel latency, from the bench
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline, frozen with the RTL: the 1.4:1 rectangle, notch included, whose L core
# less the SRAMs holds the final revision's placed cells at 63% utilization
# (about 58% with the base); height about 2,230 um in whole rows
[[goal]]
figure = "die_area_um2"
max = 6965000
