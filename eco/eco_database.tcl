# An ECO's DEF as the revision's database, with its scan chain list

source [file dirname [info script]]/scan_trace.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
check_placement -verbose

# The chain list written from the ECO's database, for the shift test
write_chain_list $::env(RESULTS_DIR)/scan_chains.txt 8

write_db $::env(ECO_DB)
