tests/unit/top_smoke_tb.sv
rtl/imm_code_pkg.sv
rtl/imm.sv
rtl/imm_capture.sv
rtl/imm_clock_gate.sv
rtl/imm_decoder.sv
rtl/imm_decoder_control.sv
rtl/imm_decoder_lane.sv
rtl/imm_decoder_schedule.sv
rtl/imm_histogram.sv
rtl/imm_regs.sv
rtl/imm_regs_counter.sv
rtl/imm_reset_sync.sv
rtl/imm_rf_128x64.sv
rtl/imm_rf_64x64.sv
rtl/imm_rotator.sv
rtl/imm_sram_256x128.sv
rtl/imm_sram_256x32.sv
rtl/imm_sram_64x256.sv
rtl/imm_stress.sv
rtl/imm_sync.sv
rtl/imm_syndrome.sv
rtl/imm_tap_framing.sv
rtl/models/ICGx1_ASAP7_75t_L.sv
rtl/models/fakeram7_256x32.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeregfile_64x64.sv
tests/unit/imm_decoder_checks.sv
tests/unit/imm_schedule_checks.sv
