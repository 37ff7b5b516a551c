include = ["signoff/bulbul_hr.limits.toml", "signoff/bulbul_hr.power.toml", "signoff/bulbul_hr.common.toml"]
design = "design_base_eco.json"

# a flat block of this size needs longer than the tools' default time-outs
patience = 3

[vars]
base = "build/bulbul_hr"
build = "build/bulbul_hr_base_eco"
layout = "final"

[files]
synth = "$build/synth/bulbul_hr.v"
def = "$build/$layout/bulbul_hr.def"
gds = "$build/final/bulbul_hr.gds"

[decks]
extra_rules = true

# The capture mend adds one gate to the base's final layout, on fill cells
# beside the candidate register. Every other cell keeps its place, and only
# the nets of eco/capture/changes.txt and the two whose wires crossed the new
# gate's pins are routed again.
[frozen]
start = "$base/final/bulbul_hr.def"
keep = ["placement", "outline", "pins", "pin_order", "ports", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = [
    "_022765_",
    "u_cand.pixel_framed\\[6\\]",
    "eco_candidate_valid_next",
    "clknet_leaf_1012_clk_pix",
    "net28956",
]
reason = "the nets of the change list in eco/capture/changes.txt, and two nets whose wires crossed the new gate on Metal1 and Metal2, routed again by the ECO stage"

# pixel latency, exactly the base's
[[goal]]
figure = "bench_min_latency_cycles"
min = 32

[[goal]]
figure = "bench_max_latency_cycles"
max = 32
