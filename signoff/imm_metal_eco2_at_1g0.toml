# Uraninite-IMM, revision imm_metal_eco2 at the 1.0 GHz grade: the layout
# held to the released limits, core_clk 1.0 ns and axi_clk 2.0 ns. Only its
# timing group is run (make signoff_metal_eco2); every other check of the
# revision is imm_metal_eco2.toml's.
include = ["signoff/imm.limits.toml", "signoff/imm_common.toml", "signoff/imm_modes.toml"]
design = "design_metal_eco2_at_1g0.json"

[files]
synth = "build/last_decision/synth/imm.v"
def = "build/flow/results/asap7/imm/metal_eco2/6_final.def"
gds = "build/flow/results/asap7/imm/metal_eco2/6_final.gds"
