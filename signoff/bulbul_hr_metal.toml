include = ["signoff/bulbul_hr.limits.toml", "signoff/bulbul_hr.power.toml", "signoff/bulbul_hr.common.toml"]
design = "design_metal.json"

# a flat block of this size needs longer than the tools' default time-outs
patience = 3

[vars]
final = "build/bulbul_hr_final"
build = "build/bulbul_hr_metal"
layout = "final"

[files]
synth = "$build/synth/bulbul_hr.v"
def = "$build/$layout/bulbul_hr.def"
gds = "$build/final/bulbul_hr.gds"

[decks]
extra_rules = true

# The metal revision changes release 1.2's final layout in its wiring alone.
# Only the nets of eco/metal/changes.txt may differ: the PHASE bits and
# ENABLE that the spare gates now read, the spares' tie nets that those
# inputs leave, the four new nets of the spare gates, a net whose wire shut in
# a spare's output and the two nets of the ID tie cells, which trade them.
[frozen]
start = "$final/final/bulbul_hr.def"
keep = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = [
    "spare_037_low_a",
    "spare_037_low_b",
    "spare_032_low_b",
    "u_cfg_sync.pixel_config\\[23\\]",
    "u_cfg_sync.pixel_config\\[24\\]",
    "u_cfg_sync.pixel_config\\[25\\]",
    "u_cfg_sync.pixel_config\\[26\\]",
    "u_cfg_sync.pixel_config\\[27\\]",
    "u_cfg_sync.pixel_config\\[28\\]",
    "u_cfg_sync.pixel_config\\[29\\]",
    "_012533_",
    "_012534_",
    "eco_phase_high_zero",
    "eco_phase_low_zero",
    "eco_phase_nonzero",
    "eco_frame_enabled",
    "u_cand.pixel_column\\[5\\]",
    "_011092_",
    "_011121_",
]
reason = "the metal change's nets, routed again by the ECO stage from the change list in eco/metal/changes.txt"

# pixel latency, exactly the base's
[[goal]]
figure = "bench_min_latency_cycles"
min = 32

[[goal]]
figure = "bench_max_latency_cycles"
max = 32
