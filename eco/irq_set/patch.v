// Metal change of revision imm_metal_eco1: the next state of the eleven
// registers that IRQ_SET and the new ID alter, as the old next state with
// one term set or cleared. Inputs are the start netlist's register outputs
// (the scan flops give QN), the reset synchronizers' second stages, the
// netlist's own inverted scan_mode and the registers' present data nets.
// The inverted scan_mode is taken inside the block, next to the register
// slave, because a wire from the scan_mode pin would run beside the
// core_clk root at the west edge.
module irq_set_patch (
  input  wire [15:2] address_n,
  input  wire [2:0]  phase_n,
  input  wire        access_write_n,
  input  wire        core_in_reset_n,
  input  wire        axi_reset_stage_n,
  input  wire        core_reset_stage_n,
  input  wire        scan_mode_n,
  input  wire        core_strobe_n,
  input  wire        core_strobe_seen_n,
  input  wire [2:0]  core_target_n,
  input  wire        write_strobe_0_n,
  input  wire [3:0]  write_data_n,
  input  wire [3:0]  irq_status_data,
  input  wire [2:0]  core_target_data,
  input  wire        core_strobe_data,
  input  wire        bresp_1_data,
  input  wire        rresp_1_data,
  input  wire        rdata_0_data,
  output wire [3:0]  irq_status_next,
  output wire [2:0]  core_target_next,
  output wire        core_strobe_next,
  output wire        bresp_1_next,
  output wire        rresp_1_next,
  output wire        rdata_0_next
);

  // Register values
  wire [15:2] address = ~address_n;
  wire [2:0]  phase = ~phase_n;
  wire        access_write = ~access_write_n;
  wire        core_in_reset = ~core_in_reset_n;
  wire        core_strobe = ~core_strobe_n;
  wire        core_strobe_seen = ~core_strobe_seen_n;
  wire [2:0]  core_target = ~core_target_n;
  wire        write_strobe_0 = ~write_strobe_0_n;
  wire [3:0]  write_data = ~write_data_n;

  // Resets as the synchronizers give them
  wire axi_reset = axi_reset_stage_n & scan_mode_n;
  wire core_reset = core_reset_stage_n & scan_mode_n;

  // Address decode
  wire access = phase == 3'd2;
  wire register_region = address[15:8] == 8'h00;
  wire irq_set_offset = address[7:2] == 6'h09;
  wire id_offset = address[7:2] == 6'h00;

  // New terms
  wire irq_set_access = ~axi_reset & access & register_region & irq_set_offset & ~core_in_reset;
  wire irq_set_write = irq_set_access & access_write;
  wire irq_set_target = ~axi_reset & irq_set_offset;
  wire id_read = ~axi_reset & access & ~access_write & register_region & id_offset;
  wire irq_set_pulse = ~core_reset & core_strobe & ~core_strobe_seen & (core_target == 3'd7) & write_strobe_0;

  // IRQ_SET sets IRQ_STATUS bits, and its target code is 7
  assign irq_status_next = irq_status_data | ({4{irq_set_pulse}} & write_data);
  assign core_target_next = core_target_data | {3{irq_set_target}};

  // 0x0024 is mapped: a write strobes the core side, and the response is
  // OKAY outside a core reset
  assign core_strobe_next = core_strobe_data | irq_set_write;
  assign bresp_1_next = bresp_1_data & ~irq_set_access;
  assign rresp_1_next = rresp_1_data & ~irq_set_access;

  // ID 0x494D4D03
  assign rdata_0_next = rdata_0_data | id_read;

endmodule
