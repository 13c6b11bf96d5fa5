# Uraninite-IMM, revision imm_spare at the 1.0 GHz grade: the layout held to
# the released limits, core_clk 1.0 ns and axi_clk 2.0 ns. Only its timing
# group is run (make signoff_spare); every other check of the revision is
# imm_spare.toml's.
include = ["signoff/imm.limits.toml", "signoff/imm_common.toml", "signoff/imm_modes.toml"]
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/imm.v"
def = "build/flow/results/asap7/imm/spare/6_final.def"
gds = "build/flow/results/asap7/imm/spare/6_final.gds"
