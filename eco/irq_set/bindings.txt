# Ports of eco/irq_set/patch.v and what they join in the start netlist:
#   pin PORT INSTANCE PIN   the net on an instance's pin
#   port PORT TOP_PORT      the net of a top-level port
#   inverted PORT TOP_PORT  the net of the one inverter on a top-level port,
#                           behind any buffers on it
#   data PORT INSTANCE      the register's present data net, which the change keeps
#   drive PORT INSTANCE     the register's data pin, which the change takes over
pin address_n[2] u_regs.address[2]$_DFFE_PP_ QN
pin address_n[3] u_regs.address[3]$_DFFE_PP_ QN
pin address_n[4] u_regs.address[4]$_DFFE_PP_ QN
pin address_n[5] u_regs.address[5]$_DFFE_PP_ QN
pin address_n[6] u_regs.address[6]$_DFFE_PP_ QN
pin address_n[7] u_regs.address[7]$_DFFE_PP_ QN
pin address_n[8] u_regs.address[8]$_DFFE_PP_ QN
pin address_n[9] u_regs.address[9]$_DFFE_PP_ QN
pin address_n[10] u_regs.address[10]$_DFFE_PP_ QN
pin address_n[11] u_regs.address[11]$_DFFE_PP_ QN
pin address_n[12] u_regs.address[12]$_DFFE_PP_ QN
pin address_n[13] u_regs.address[13]$_DFFE_PP_ QN
pin address_n[14] u_regs.address[14]$_DFFE_PP_ QN
pin address_n[15] u_regs.address[15]$_DFFE_PP_ QN
pin phase_n[0] u_regs.phase[0]$_DFF_P_ QN
pin phase_n[1] u_regs.phase[1]$_DFF_P_ QN
pin phase_n[2] u_regs.phase[2]$_DFF_P_ QN
pin access_write_n u_regs.access_write$_DFFE_PP_ QN
pin core_in_reset_n u_regs.core_in_reset$_SDFF_PP0_ QN
pin axi_reset_stage_n u_axi_reset.u_sync.sync_stage2$_DFF_P_ QN
pin core_reset_stage_n u_core_reset.u_sync.sync_stage2$_DFF_P_ QN
inverted scan_mode_n scan_mode
pin core_strobe_n u_regs.core_strobe$_DFF_P_ QN
pin core_strobe_seen_n u_regs.core_strobe_seen$_DFF_P_ QN
pin core_target_n[0] u_regs.core_target[0]$_DFF_P_ QN
pin core_target_n[1] u_regs.core_target[1]$_DFF_P_ QN
pin core_target_n[2] u_regs.core_target[2]$_DFF_P_ QN
pin write_strobe_0_n u_regs.write_strobe[0]$_DFFE_PP_ QN
pin write_data_n[0] u_regs.write_data[0]$_DFFE_PP_ QN
pin write_data_n[1] u_regs.write_data[1]$_DFFE_PP_ QN
pin write_data_n[2] u_regs.write_data[2]$_DFFE_PP_ QN
pin write_data_n[3] u_regs.write_data[3]$_DFFE_PP_ QN
data irq_status_data[0] u_regs.irq_status[0]$_DFF_P_
drive irq_status_next[0] u_regs.irq_status[0]$_DFF_P_
data irq_status_data[1] u_regs.irq_status[1]$_DFF_P_
drive irq_status_next[1] u_regs.irq_status[1]$_DFF_P_
data irq_status_data[2] u_regs.irq_status[2]$_DFF_P_
drive irq_status_next[2] u_regs.irq_status[2]$_DFF_P_
data irq_status_data[3] u_regs.irq_status[3]$_DFF_P_
drive irq_status_next[3] u_regs.irq_status[3]$_DFF_P_
data core_target_data[0] u_regs.core_target[0]$_DFF_P_
drive core_target_next[0] u_regs.core_target[0]$_DFF_P_
data core_target_data[1] u_regs.core_target[1]$_DFF_P_
drive core_target_next[1] u_regs.core_target[1]$_DFF_P_
data core_target_data[2] u_regs.core_target[2]$_DFF_P_
drive core_target_next[2] u_regs.core_target[2]$_DFF_P_
data core_strobe_data u_regs.core_strobe$_DFF_P_
drive core_strobe_next u_regs.core_strobe$_DFF_P_
data bresp_1_data u_regs.s_axi_bresp[1]$_DFFE_PP_
drive bresp_1_next u_regs.s_axi_bresp[1]$_DFFE_PP_
data rresp_1_data u_regs.s_axi_rresp[1]$_DFFE_PP_
drive rresp_1_next u_regs.s_axi_rresp[1]$_DFFE_PP_
data rdata_0_data u_regs.s_axi_rdata[0]$_DFFE_PP_
drive rdata_0_next u_regs.s_axi_rdata[0]$_DFFE_PP_
