# One stage's database as DEF
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(FLOW_STAGE).def
