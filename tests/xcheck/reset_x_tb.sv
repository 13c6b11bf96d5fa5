// Four-state check: no control output of imm is unknown once its resets have acted
`timescale 1ns/1ps
module reset_x_tb;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic llr_valid = 1'b0;
  logic llr_sof = 1'b0;
  logic [7:0] llr_tag = '0;
  logic [383:0] llr_data = '0;
  logic dec_valid = 1'b0;
  logic dec_sof = 1'b0;
  logic [7:0] dec_tag = '0;
  logic [63:0] dec_data = '0;

  logic s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;

  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [1:0] s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic irq;
  logic status_busy;
  logic status_capture;
  logic status_error;
  logic [7:0] scan_out;

  imm dut (
    .core_clk, .axi_clk, .core_rst_n, .axi_rst_n,
    .llr_valid, .llr_sof, .llr_tag, .llr_data,
    .dec_valid, .dec_sof, .dec_tag, .dec_data,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_araddr,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp,
    .irq, .status_busy, .status_capture, .status_error,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out
  );

  // 1 GHz core clock, 500 MHz AXI clock on every other core edge
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;

  logic [17:0] controls;
  assign controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                     s_axi_rvalid, s_axi_rresp, irq, status_busy, status_capture, status_error,
                     |scan_out, scan_out[0]};

  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("unknown control output at %0t: %b", $time, controls);
      end
    end
  end

  initial begin
    // Both resets held for 16 core cycles, released on a core edge
    repeat (16) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    // Synchronizers take two edges; give them a few more
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);

    // Each reset alone, then release
    core_rst_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (100) @(posedge core_clk);
    axi_rst_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    axi_rst_n <= 1'b1;
    repeat (100) @(posedge core_clk);

    if (unknown_cycles != 0) begin
      $error("control outputs unknown in %0d cycles after reset", unknown_cycles);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
