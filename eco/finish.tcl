# Fill and supply connections of the shrunk block

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/7_5_shift.odb

filler_placement -prefix FILLER_SHRINK_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
