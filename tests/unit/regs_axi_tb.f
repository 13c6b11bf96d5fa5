tests/unit/regs_axi_tb.sv
rtl/imm_regs.sv
rtl/imm_histogram.sv
rtl/imm_regs_counter.sv
rtl/imm_clock_gate.sv
rtl/imm_sram_256x128.sv
rtl/imm_sram_256x32.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_256x32.sv
rtl/models/ICGx1_ASAP7_75t_L.sv
