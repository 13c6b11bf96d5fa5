tests/unit/capture_tb.sv
rtl/imm_capture.sv
rtl/imm_tap_framing.sv
rtl/imm_stress.sv
rtl/imm_regs_counter.sv
rtl/imm_clock_gate.sv
rtl/imm_sram_256x128.sv
rtl/models/fakeram_256x128.sv
rtl/models/ICGx1_ASAP7_75t_L.sv
