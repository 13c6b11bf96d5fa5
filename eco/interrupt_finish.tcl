# Miscorrection interrupt: fill and supply connections

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/8_5_repair.odb

filler_placement -prefix FILLER_ECO1_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
