// Unit test of the register block with the histogram unit behind it
`timescale 1ns / 1ps

module regs_axi_tb;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_reset = 1'b1;
  logic axi_reset = 1'b1;

  always #0.5 core_clk = ~core_clk;
  always #1.0 axi_clk = ~axi_clk;

  // AXI channels
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Core side
  logic        enable;
  logic [15:0] sample_interval;
  logic [4:0]  max_iter;
  logic [7:0]  setting_enable;
  logic [31:0] setting_scale;
  logic [39:0] setting_clip;
  logic        preset_samples;
  logic        preset_drops;
  logic        preset_tap_errors;
  logic        preset_miscorrections;
  logic        preset_iter_cycles;
  logic        preset_iter_pairs;
  logic [3:0]  preset_bytes;
  logic [31:0] preset_data;
  logic [31:0] samples_count;
  logic [31:0] miscorrections_count;
  logic        hist_req;
  logic        hist_write;
  logic        hist_traj;
  logic [10:0] hist_index;
  logic [31:0] hist_wdata;
  logic        hist_ack;
  logic [31:0] hist_rdata;
  logic        clear_req;
  logic        clear_busy;
  logic        clear_done;
  logic        sample_binned;
  logic        irq;
  logic        status_busy;
  logic        status_capture;
  logic        status_error;
  logic        traj_valid = 1'b0;
  logic [2:0]  traj_setting = '0;
  logic [4:0]  traj_iter = 5'd1;
  logic [8:0]  traj_unsat = '0;
  logic        pass_valid = 1'b0;
  logic [2:0]  pass_setting = '0;
  logic [4:0]  pass_bin = '0;
  logic        error_event = 1'b0;

  imm_regs_counter #(.INCREMENT_WIDTH(1)) u_samples (
    .clk         (core_clk),
    .reset       (core_reset),
    .increment   (1'b0),
    .preset      (preset_samples),
    .preset_bytes(preset_bytes),
    .preset_data (preset_data),
    .count       (samples_count)
  );

  imm_histogram u_histogram (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (1'b0),
    .traj_valid           (traj_valid),
    .traj_setting         (traj_setting),
    .traj_iter            (traj_iter),
    .traj_unsat           (traj_unsat),
    .pass_valid           (pass_valid),
    .pass_setting         (pass_setting),
    .pass_bin             (pass_bin),
    .pass_miscorrect      (1'b0),
    .sample_end           (1'b0),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_traj            (hist_traj),
    .hist_index           (hist_index),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata),
    .clear_req            (clear_req),
    .clear_busy           (clear_busy),
    .preset_miscorrections(preset_miscorrections),
    .preset_bytes         (preset_bytes),
    .preset_data          (preset_data),
    .miscorrections_count (miscorrections_count),
    .clear_done           (clear_done),
    .sample_done          (sample_binned)
  );

  imm_regs u_regs (
    .axi_clk              (axi_clk),
    .axi_reset            (axi_reset),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_awaddr         (awaddr[15:2]),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (wstrb),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (bready),
    .s_axi_bresp          (bresp),
    .s_axi_arvalid        (arvalid),
    .s_axi_arready        (arready),
    .s_axi_araddr         (araddr[15:2]),
    .s_axi_rvalid         (rvalid),
    .s_axi_rready         (rready),
    .s_axi_rdata          (rdata),
    .s_axi_rresp          (rresp),
    .enable               (enable),
    .sample_interval      (sample_interval),
    .max_iter             (max_iter),
    .setting_enable       (setting_enable),
    .setting_scale        (setting_scale),
    .setting_clip         (setting_clip),
    .pass_running         (1'b0),
    .capture_active       (1'b0),
    .slot_full            (2'b00),
    .samples_count        (samples_count),
    .drops_count          (32'h0000_0D0D),
    .tap_errors_count     (32'd0),
    .miscorrections_count (miscorrections_count),
    .iter_cycles_count    (32'd0),
    .iter_pairs_count     (32'd0),
    .preset_samples       (preset_samples),
    .preset_drops         (preset_drops),
    .preset_tap_errors    (preset_tap_errors),
    .preset_miscorrections(preset_miscorrections),
    .preset_iter_cycles   (preset_iter_cycles),
    .preset_iter_pairs    (preset_iter_pairs),
    .preset_bytes         (preset_bytes),
    .preset_data          (preset_data),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_traj            (hist_traj),
    .hist_index           (hist_index),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata),
    .clear_req            (clear_req),
    .clear_busy           (clear_busy),
    .clear_done           (clear_done),
    .sample_done          (sample_binned),
    .error_event          (error_event),
    .irq                  (irq),
    .status_busy          (status_busy),
    .status_capture       (status_capture),
    .status_error         (status_error)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", what, actual, expected);
    end
  endtask

  // Signals are driven and sampled at the falling edge, so a handshake seen there
  // happens at the next rising edge.
  task automatic wait_write_handshakes();
    logic address_taken;
    logic data_taken;
    while (awvalid || wvalid) begin
      address_taken = awvalid && awready;
      data_taken    = wvalid && wready;
      @(negedge axi_clk);
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end
  endtask

  // Write with a chosen channel order: 0 AW first, 1 W first, 2 together
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    @(negedge axi_clk);
    if (order != 1) begin
      awvalid = 1'b1;
      awaddr  = address;
    end
    if (order != 0) begin
      wvalid = 1'b1;
      wdata  = data;
      wstrb  = strobe;
    end
    wait_write_handshakes();
    repeat (2) @(negedge axi_clk);
    if (order == 0) begin
      wvalid = 1'b1;
      wdata  = data;
      wstrb  = strobe;
    end
    if (order == 1) begin
      awvalid = 1'b1;
      awaddr  = address;
    end
    wait_write_handshakes();

    // BREADY stays low for a few cycles to check that BVALID holds
    repeat (3) @(negedge axi_clk);
    bready = 1'b1;
    while (!bvalid) @(negedge axi_clk);
    response = bresp;
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr  = address;
    while (!arready) @(negedge axi_clk);
    @(negedge axi_clk);
    arvalid = 1'b0;
    repeat (2) @(negedge axi_clk);
    rready = 1'b1;
    while (!rvalid) @(negedge axi_clk);
    data     = rdata;
    response = rresp;
    @(negedge axi_clk);
    rready = 1'b0;
  endtask

  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    repeat (8) @(posedge axi_clk);
    check("awready in reset", {31'd0, awready}, 32'd0);
    check("arready in reset", {31'd0, arready}, 32'd0);
    core_reset <= 1'b0;
    axi_reset  <= 1'b0;
    repeat (2) @(posedge axi_clk);

    // The histogram macros hold no reset value, so every run starts with a clear
    axi_write(16'h0008, 32'd1, 4'hF, 2, response);
    repeat (300) @(posedge core_clk);
    axi_read(16'h000C, data, response);
    check("first clear done", data & 32'h4, 32'h0);

    // Reset values
    axi_read(16'h0000, data, response);
    check("ID", data, 32'h494D_4D01);
    check("ID resp", {30'd0, response}, 32'd0);
    axi_read(16'h0010, data, response);
    check("SAMPLE_INTERVAL reset", data, 32'd16);
    axi_read(16'h0040, data, response);
    check("SETTING_0 reset", data, 32'h0000_1F08);

    // Write in each channel order
    for (int order = 0; order < 3; order++) begin
      axi_write(16'h0010, 32'h0000_1230 + order, 4'hF, order, response);
      check("write resp", {30'd0, response}, 32'd0);
      axi_read(16'h0010, data, response);
      check("SAMPLE_INTERVAL", data, 32'h0000_1230 + order);
    end

    // Byte strobes
    axi_write(16'h0044, 32'h0000_0A05, 4'b0001, 2, response);
    axi_read(16'h0044, data, response);
    check("SETTING_1 low byte", data, 32'h0000_1F05);
    check("setting_scale", setting_scale, 32'h8888_8858);

    // Unmapped and read-only
    axi_read(16'h0100, data, response);
    check("unmapped read resp", {30'd0, response}, 32'd2);
    check("unmapped read data", data, 32'd0);
    axi_write(16'h0000, 32'hFFFF_FFFF, 4'hF, 0, response);
    check("ID write resp", {30'd0, response}, 32'd0);

    // Counter preset, byte-wise
    axi_write(16'h0080, 32'h1122_3344, 4'b0101, 2, response);
    axi_read(16'h0080, data, response);
    check("SAMPLES preset", data, 32'h0022_0044);
    axi_read(16'h0084, data, response);
    check("DROPS", data, 32'h0000_0D0D);

    // Histogram window
    axi_write(16'h2000 + 16'(4 * 13), 32'hCAFE_0001, 4'hF, 1, response);
    check("traj write resp", {30'd0, response}, 32'd0);
    axi_write(16'h1000 + 16'(4 * 255), 32'h0000_0042, 4'hF, 0, response);
    axi_read(16'h2000 + 16'(4 * 13), data, response);
    check("traj read", data, 32'hCAFE_0001);
    axi_read(16'h1000 + 16'(4 * 255), data, response);
    check("iter read", data, 32'h0000_0042);
    axi_write(16'h1000, 32'h0000_0001, 4'b0011, 2, response);
    check("partial hist write resp", {30'd0, response}, 32'd2);

    // An event on a word that firmware wrote
    @(negedge core_clk);
    traj_valid   <= 1'b1;
    traj_setting <= 3'd0;
    traj_iter    <= 5'd2;
    traj_unsat   <= 9'd40;
    @(negedge core_clk);
    traj_valid <= 1'b0;
    repeat (10) @(posedge core_clk);
    axi_read(16'h2000 + 16'(4 * 14), data, response);
    check("traj event count", data, 32'd1);

    // Saturation
    axi_write(16'h1000 + 16'(4 * 3), 32'hFFFF_FFFE, 4'hF, 2, response);
    for (int event_index = 0; event_index < 3; event_index++) begin
      @(negedge core_clk);
      pass_valid   <= 1'b1;
      pass_setting <= 3'd0;
      pass_bin     <= 5'd3;
      @(negedge core_clk);
      pass_valid <= 1'b0;
      repeat (10) @(posedge core_clk);
    end
    axi_read(16'h1000 + 16'(4 * 3), data, response);
    check("saturated bin", data, 32'hFFFF_FFFF);

    // Clear, then IRQ_STATUS and irq
    axi_write(16'h001C, 32'd1, 4'hF, 2, response);
    axi_write(16'h0008, 32'd1, 4'hF, 2, response);
    axi_read(16'h000C, data, response);
    check("STATUS clearing", data & 32'h4, 32'h4);
    repeat (300) @(posedge core_clk);
    axi_read(16'h0020, data, response);
    check("CLEAR_DONE", data, 32'd1);
    check("irq", {31'd0, irq}, 32'd1);
    axi_read(16'h1000 + 16'(4 * 255), data, response);
    check("cleared iter word", data, 32'd0);
    axi_write(16'h0020, 32'd1, 4'hF, 1, response);
    axi_read(16'h0020, data, response);
    check("IRQ_STATUS after W1C", data, 32'd0);
    repeat (2) @(posedge core_clk);
    check("irq after W1C", {31'd0, irq}, 32'd0);

    // Core reset: core-side accesses fail, AXI-side registers answer
    core_reset <= 1'b1;
    repeat (4) @(posedge axi_clk);
    axi_read(16'h0080, data, response);
    check("counter in core reset", {30'd0, response}, 32'd2);
    axi_read(16'h2000, data, response);
    check("histogram in core reset", {30'd0, response}, 32'd2);
    axi_read(16'h0010, data, response);
    check("register in core reset", {30'd0, response}, 32'd0);
    core_reset <= 1'b0;
    repeat (2) @(posedge axi_clk);
    axi_read(16'h2000 + 16'(4 * 14), data, response);
    check("histogram after core reset", {30'd0, response}, 32'd0);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("regs_axi_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("timeout");
    $finish;
  end

endmodule
