# Ports of eco/last_decision/patch.v and what they join in the start netlist,
# with the kinds of eco/irq_set/bindings.txt
# Nets of the capture logic, found by simulating the start netlist against
# these functions of its registers and ports:
#   start_due           an LLR sof is taken while active, sampling count at 0
#   last_decision_beat  the waiting sample's 72nd decision beat is taken
#                       (state 3, decision beat 71 without sof, active)
#   restart_n           no LLR sof out of tag sequence while a sample waits
#   reset_n             the core reset is low, after the synchronizer
pin start_due _060526_ Y
pin last_decision_beat _060519_ Y
pin restart_n _060460_ Y
pin reset_n rebuffer5292 Y
data llr_write_data u_capture.llr_write_s2$_DFF_P_
pin slot_full_n[0] u_capture.slot_full[0]$_DFF_P_ QN
pin slot_full_n[1] u_capture.slot_full[1]$_DFF_P_ QN
data pending_state_0_data u_capture.pending_state[0]$_DFFE_PP_
drive pending_state_0_next u_capture.pending_state[0]$_DFFE_PP_
data slot_full_data[0] u_capture.slot_full[0]$_DFF_P_
drive slot_full_next[0] u_capture.slot_full[0]$_DFF_P_
data slot_full_data[1] u_capture.slot_full[1]$_DFF_P_
drive slot_full_next[1] u_capture.slot_full[1]$_DFF_P_
drive llr_write_next u_capture.llr_write_s2$_DFF_P_
data drop_0_data u_capture.drop_increment[0]$_DFF_P_
drive drop_0_next u_capture.drop_increment[0]$_DFF_P_
