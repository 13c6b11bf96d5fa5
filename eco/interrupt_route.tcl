# Miscorrection interrupt: route of the new and touched nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_2_scan.odb 8_0_base.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# Only nets without wires get guides, so every other wire stays
global_route -congestion_report_file $::env(REPORTS_DIR)/8_3_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/8_3_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

write_db $::env(RESULTS_DIR)/8_3_route.odb
