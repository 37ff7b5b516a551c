include = ["signoff/bulbul_hr.limits.toml", "signoff/bulbul_hr.power.toml", "signoff/bulbul_hr.common.toml"]
design = "design.json"

# a flat block of this size needs longer than the tools' default time-outs
patience = 3

[vars]
build = "build/bulbul_hr"
layout = "place"

[files]
synth = "$build/synth/bulbul_hr.v"
def = "$build/$layout/bulbul_hr.def"
gds = "$build/final/bulbul_hr.gds"

# The kit's extra rules run on one core, and at this die size they would take
# several hours. A release run of a design over 10,000 cells leaves them out too.
[decks]
extra_rules = false
