# Uraninite-IMM, flat block: sign-off configuration of the base revision
include = ["signoff/imm.limits.toml", "signoff/imm_common.toml"]

[files]
synth = "build/synth/imm.v"
def = "build/flow/results/asap7/imm/base/6_final.def"
gds = "build/flow/results/asap7/imm/base/6_final.gds"

# hand-off views, rebuilt by make handoff
[[rebuilt]]
committed = "views/imm/*.lib"
built = "build/handoff/base/*.lib"

[[rebuilt]]
committed = "views/imm/*.lef"
built = "build/handoff/base/*.lef"

[[rebuilt]]
committed = "views/imm/*_pins.txt"
built = "build/handoff/base/*_pins.txt"
