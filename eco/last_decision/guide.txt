# Register values of the fourth block of values for scripts/changed_registers.py:
# the waiting sample takes its 72nd decision beat while a due LLR start comes,
# outside reset, with the monitor enabled and no tag check open
u_core_reset.u_sync.sync_stage2$_DFF_P_ 1
u_regs.enable$_DFFE_PP_ 1
u_capture.flush_pending$_DFF_P_ 0
u_capture.pending_state[0]$_DFFE_PP_ 1
u_capture.pending_state[1]$_DFFE_PP_ 1
u_capture.dec_valid_s1$_DFF_P_ 1
u_capture.dec_sof_s1$_DFF_P_ 0
u_capture.u_dec_framing.codeword_open$_DFFE_PP_ 1
u_capture.u_dec_framing.beat_count[0]$_DFFE_PP_ 1
u_capture.u_dec_framing.beat_count[1]$_DFFE_PP_ 1
u_capture.u_dec_framing.beat_count[2]$_DFFE_PP_ 1
u_capture.u_dec_framing.beat_count[3]$_DFFE_PP_ 0
u_capture.u_dec_framing.beat_count[4]$_DFFE_PP_ 0
u_capture.u_dec_framing.beat_count[5]$_DFFE_PP_ 0
u_capture.u_dec_framing.beat_count[6]$_DFFE_PP_ 1
u_capture.llr_valid_s1$_DFF_P_ 1
u_capture.llr_sof_s1$_DFF_P_ 1
u_capture.expected_llr_tag_valid$_DFFE_PP_ 0
u_capture.starts_to_due[0]$_DFFE_PP_ 0
u_capture.starts_to_due[1]$_DFFE_PP_ 0
u_capture.starts_to_due[2]$_DFFE_PP_ 0
u_capture.starts_to_due[3]$_DFFE_PP_ 0
u_capture.starts_to_due[4]$_DFFE_PP_ 0
u_capture.starts_to_due[5]$_DFFE_PP_ 0
u_capture.starts_to_due[6]$_DFFE_PP_ 0
u_capture.starts_to_due[7]$_DFFE_PP_ 0
u_capture.starts_to_due[8]$_DFFE_PP_ 0
u_capture.starts_to_due[9]$_DFFE_PP_ 0
u_capture.starts_to_due[10]$_DFFE_PP_ 0
u_capture.starts_to_due[11]$_DFFE_PP_ 0
u_capture.starts_to_due[12]$_DFFE_PP_ 0
u_capture.starts_to_due[13]$_DFFE_PP_ 0
u_capture.starts_to_due[14]$_DFFE_PP_ 0
u_capture.starts_to_due[15]$_DFFE_PP_ 0
