# Uraninite-IMM, revision imm_metal_eco2: the capture unit drops a due LLR
# start in the cycle of the waiting sample's last decision beat, made in
# metal and via layers only on the spare cells that imm_metal_eco1 left free
include = ["signoff/imm_1g1.limits.toml", "signoff/imm_common.toml"]
design = "design_metal_eco2.json"

[vars]
layout = "build/flow/results/asap7/imm/metal_eco2"

[[mode]]
name = "func"
sdc = ["constraints/imm_func.sdc"]
vars = { IMM_CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/imm_shift.sdc"]

# the revision's bench again, with chip-enable checks bound into the
# capture buffers and histogram macros
[[extra_bench]]
top = "imm_tb"
files = ["tb/imm_tb_macro_checks.sv", "build/last_decision/tb/imm_tb.sv"]
plusargs = ["+test=clear", "+test=core_reset"]

[files]
synth = "build/last_decision/synth/imm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Only connections and wiring change: the cells, their places and the fill
# are imm_metal_eco1's, and so imm_spare's
[frozen]
start = "build/flow/results/asap7/imm/metal_eco1/6_final.def"
keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]

# The change's own size, from the ECO's list (run 025): no cell added,
# removed, resized or moved, and the 39 nets whose connections changed,
# the only nets routed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 39

# hand-off views, rebuilt by make handoff
[[rebuilt]]
committed = "views/imm_metal_eco2/*.lib"
built = "build/handoff/metal_eco2/*.lib"

[[rebuilt]]
committed = "views/imm_metal_eco2/*.lef"
built = "build/handoff/metal_eco2/*.lef"

[[rebuilt]]
committed = "views/imm_metal_eco2/*_pins.txt"
built = "build/handoff/metal_eco2/*_pins.txt"
