# One mode's constraints as the timer holds them on the routed block

# Budgets count from the register nearest the mean clock arrival, which
# depends on the corner. The slow corner's is written.
define_corners SS
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner SS $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner SS $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(VIEW_OUT)
