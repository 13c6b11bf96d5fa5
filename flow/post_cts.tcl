# Timing repair after the clock tree

# The port budgets count from the mean clock arrival at the registers, which
# the SDC can only find once the tree exists. So the SDC is read again here
# and the repair deferred from the tree step runs on it.
set ::clock_tree_built 1
source $::env(IMM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
