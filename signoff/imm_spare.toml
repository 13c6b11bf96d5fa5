# Uraninite-IMM, revision imm_spare: imm_1g1 with spare-cell groups in empty
# sites of its routed database, the base layers of later metal-only changes
include = ["signoff/imm_1g1.limits.toml", "signoff/imm_common.toml"]
design = "design_1g1.json"

# The layout judged; the pilot of two groups is judged with
#   -D layout=build/flow/results/asap7/imm/spare_pilot
[vars]
layout = "build/flow/results/asap7/imm/spare"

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
files = ["tb/imm_tb_macro_checks.sv", "build/eco1/tb/imm_tb.sv"]
plusargs = ["+test=clear", "+test=core_reset"]

[files]
synth = "build/eco1/synth/imm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/results/asap7/imm/1g1/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "the spare groups are new cells in empty sites, their inputs on their own tie cell and their outputs open"

# The change's own size, from the ECO's lists (run 021): 115 groups of 13
# cells, of which the sign-off counts 1,380 as added (one a group fewer
# than the list's 1,495), and the 115 tie nets, the only nets routed. Fill
# taken out and put back is not counted. No start cell moves.
[[goal]]
figure = "cells_added"
max = 1380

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
max = 115

# hand-off views, rebuilt by make handoff
[[rebuilt]]
committed = "views/imm_spare/*.lib"
built = "build/handoff/spare/*.lib"

[[rebuilt]]
committed = "views/imm_spare/*.lef"
built = "build/handoff/spare/*.lef"

[[rebuilt]]
committed = "views/imm_spare/*_pins.txt"
built = "build/handoff/spare/*_pins.txt"
