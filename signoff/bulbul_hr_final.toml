include = ["signoff/bulbul_hr.limits.toml", "signoff/bulbul_hr.power.toml", "signoff/bulbul_hr.common.toml"]
design = "design_final.json"

# a flat block of this size needs longer than the tools' default time-outs
patience = 3

[vars]
base = "build/bulbul_hr"
build = "build/bulbul_hr_final"
layout = "place"

[files]
synth = "$build/synth/bulbul_hr.v"
def = "$build/$layout/bulbul_hr.def"
gds = "$build/final/bulbul_hr.gds"

# The kit's extra rules run in parts beside the main rules. On the base's
# routed GDS with four jobs they passed in 45 minutes, against 17 for the main
# rules alone (run record "The kit's extra DRC rules"), so the whole run takes
# them. A release run of a design over 10,000 cells leaves them out whatever
# this says.
[decks]
extra_rules = true

# The final revision is laid out on the base's floorplan and power grid. The
# SRAMs and the grid below TopMetal1 are compared with the base's by the
# project's own script, since signal wires share those layers.
[frozen]
start = "$base/pdn/bulbul_hr.def"
keep = ["outline", "pins", "pin_order", "ports"]
layers = ["TopMetal1", "TopVia1"]

# pixel latency, exactly the base's
[[goal]]
figure = "bench_min_latency_cycles"
min = 32

[[goal]]
figure = "bench_max_latency_cycles"
max = 32
