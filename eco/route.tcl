# Incremental route of the nets that the outline change touched

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_clock.odb 7_0_base.sdc
set_propagated_clock [all_clocks]

# Routing layers and capacities as in the base
source $::env(FASTROUTE_TCL)

# Nets whose wires the earlier steps removed get new guides; the router keeps
# the sound wires of every other net.
global_route -congestion_report_file $::env(REPORTS_DIR)/7_3_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_3_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

write_db $::env(RESULTS_DIR)/7_3_route.odb
