# One stage's netlist, without physical-only cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_STAGE).odb $::env(FLOW_STAGE).sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$::env(FLOW_STAGE).v
