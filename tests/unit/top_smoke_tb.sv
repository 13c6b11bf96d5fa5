// Smoke testbench of the top level, through its ports only
`timescale 1ns / 1ps

module top_smoke_tb;

  localparam int BEATS = 72;
  localparam int SETTINGS = 8;
  localparam int RESULT_BITS = 296;
  localparam int UNSAT_BASE = 16;
  localparam int UNSAT_BITS = 9;
  localparam int MAX_WORDS = 8;
  localparam int TIMEOUT_CYCLES = 2000000;

  // Clocks, axi_clk rising on every other core_clk rising edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.0 axi_clk = ~axi_clk;

  // Ports
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         llr_valid = 1'b0;
  logic         llr_sof = 1'b0;
  logic [7:0]   llr_tag = 8'd0;
  logic [383:0] llr_data = '0;
  logic         dec_valid = 1'b0;
  logic         dec_sof = 1'b0;
  logic [7:0]   dec_tag = 8'd0;
  logic [63:0]  dec_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = 16'd0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'd0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = 16'd0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         status_busy;
  logic         status_capture;
  logic         status_error;
  logic [7:0]   scan_out;

  imm dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .llr_valid     (llr_valid),
    .llr_sof       (llr_sof),
    .llr_tag       (llr_tag),
    .llr_data      (llr_data),
    .dec_valid     (dec_valid),
    .dec_sof       (dec_sof),
    .dec_tag       (dec_tag),
    .dec_data      (dec_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .status_busy   (status_busy),
    .status_capture(status_capture),
    .status_error  (status_error),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Case files
  string                  case_path;
  int                     words = 2;
  int                     first_tag = 'h60;
  logic [383:0]           llr_beats [MAX_WORDS*BEATS];
  logic [63:0]            decision_beats [MAX_WORDS*BEATS];
  logic [31:0]            settings [SETTINGS + 1];
  logic [31:0]            enable_mask [1];
  logic [RESULT_BITS-1:0] results [MAX_WORDS*SETTINGS];
  int                     errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    errors++;
  endtask

  // Inputs change half a cycle after the edges that sample them
  task automatic core_step();
    @(posedge core_clk);
    #0.25;
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #0.25;
  endtask

  // AXI master, one access at a time
  // Ready and valid outputs come from flops, so they are sampled half a cycle before the edge
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int cycles;
    logic aw_done;
    logic w_done;
    logic b_done;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(negedge axi_clk);
      aw_done = s_axi_awready;
      w_done = s_axi_wready;
      axi_step();
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (++cycles > 1000) begin
        fail($sformatf("no write handshake at 0x%04h", address));
        return;
      end
    end

    s_axi_bready = 1'b1;
    do begin
      @(negedge axi_clk);
      b_done = s_axi_bvalid;
      if (b_done && s_axi_bresp != 2'b00) begin
        fail($sformatf("write 0x%04h response %b", address, s_axi_bresp));
      end
      axi_step();
      if (++cycles > 10000) begin
        fail($sformatf("no write response at 0x%04h", address));
        return;
      end
    end while (!b_done);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int cycles;
    logic ar_done;
    logic r_done;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(negedge axi_clk);
      ar_done = s_axi_arready;
      axi_step();
      if (++cycles > 1000) begin
        fail($sformatf("no read handshake at 0x%04h", address));
        data = 'x;
        return;
      end
    end while (!ar_done);
    s_axi_arvalid = 1'b0;

    s_axi_rready = 1'b1;
    do begin
      @(negedge axi_clk);
      r_done = s_axi_rvalid;
      data = s_axi_rdata;
      if (r_done && s_axi_rresp != 2'b00) begin
        fail($sformatf("read 0x%04h response %b", address, s_axi_rresp));
      end
      axi_step();
      if (++cycles > 10000) begin
        fail($sformatf("no read response at 0x%04h", address));
        data = 'x;
        return;
      end
    end while (!r_done);
    s_axi_rready = 1'b0;
    if ($isunknown(data)) begin
      fail($sformatf("read 0x%04h returned unknown data %h", address, data));
    end
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
    end
  endtask

  // Tap codewords
  task automatic send_llr(input int word, input logic [7:0] tag);
    for (int beat = 0; beat < BEATS; beat++) begin
      llr_valid = 1'b1;
      llr_sof = beat == 0;
      llr_tag = (beat == 0) ? tag : 8'hXX;
      llr_data = llr_beats[word*BEATS + beat];
      core_step();
    end
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_data = 'x;
  endtask

  task automatic send_decisions(input int word, input logic [7:0] tag);
    for (int beat = 0; beat < BEATS; beat++) begin
      dec_valid = 1'b1;
      dec_sof = beat == 0;
      dec_tag = (beat == 0) ? tag : 8'hXX;
      dec_data = decision_beats[word*BEATS + beat];
      core_step();
    end
    dec_valid = 1'b0;
    dec_sof = 1'b0;
    dec_data = 'x;
  endtask

  task automatic send_sample(input int word, input logic [7:0] tag);
    send_llr(word, tag);
    repeat (3) core_step();
    send_decisions(word, tag);
  endtask

  // Wait until every STATUS bit in mask is 0, or with any set, until one of them is 0
  task automatic wait_status(input logic [4:0] mask, input bit any);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (200) core_step();
      axi_read(16'h000C, status);
      if (++polls * 200 > TIMEOUT_CYCLES) begin
        fail($sformatf("monitor still busy, STATUS 0x%02h", status));
        return;
      end
    end while (any ? ((status[4:0] & mask) == mask) : ((status[4:0] & mask) != 5'd0));
  endtask

  // Expected histograms from the results
  int iteration_bins [SETTINGS][32];
  int trajectory_bins [SETTINGS][32][8];
  int miscorrections = 0;
  int pairs = 0;
  int max_iter_value;

  function automatic int log_bin(input int unsatisfied);
    int bin;
    if (unsatisfied == 0) begin
      return 0;
    end
    bin = 1;
    while ((unsatisfied >> bin) != 0 && bin < 7) begin
      bin++;
    end
    return bin;
  endfunction

  task automatic expect_word(input int word);
    for (int setting = 0; setting < SETTINGS; setting++) begin
      logic [RESULT_BITS-1:0] result;
      int bin;
      int iterations;
      if (!enable_mask[0][setting]) begin
        continue;
      end
      result = results[word*SETTINGS + setting];
      bin = int'(result[4:0]);
      iterations = (bin == 0) ? max_iter_value : bin;
      iteration_bins[setting][bin]++;
      if (result[5]) begin
        miscorrections++;
      end
      for (int iteration = 1; iteration <= iterations; iteration++) begin
        int unsatisfied;
        unsatisfied = int'(result[UNSAT_BASE + UNSAT_BITS*(iteration-1) +: UNSAT_BITS]);
        trajectory_bins[setting][iteration-1][log_bin(unsatisfied)]++;
      end
      pairs += ((bin == 0) || (bin + 1 > max_iter_value)) ? max_iter_value - 1 : bin;
    end
  endtask

  task automatic check_histograms();
    logic [31:0] data;
    for (int setting = 0; setting < SETTINGS; setting++) begin
      for (int bin = 0; bin < 32; bin++) begin
        axi_read(16'h1000 + 16'(4 * (32*setting + bin)), data);
        if (data !== 32'(iteration_bins[setting][bin])) begin
          fail($sformatf("ITER_HIST setting %0d bin %0d is %0d, expected %0d", setting, bin, data,
                         iteration_bins[setting][bin]));
        end
      end
    end
    for (int setting = 0; setting < SETTINGS; setting++) begin
      if (!enable_mask[0][setting]) begin
        continue;
      end
      for (int iteration = 0; iteration < 31; iteration++) begin
        for (int bin = 0; bin < 8; bin++) begin
          axi_read(16'h2000 + 16'(4 * (256*setting + 8*iteration + bin)), data);
          if (data !== 32'(trajectory_bins[setting][iteration][bin])) begin
            fail($sformatf("TRAJ_HIST setting %0d iteration %0d bin %0d is %0d, expected %0d", setting,
                           iteration + 1, bin, data, trajectory_bins[setting][iteration][bin]));
          end
        end
      end
    end
  endtask

  task automatic check_counters(input int samples);
    $display("%0t: expecting %0d samples, %0d iteration pairs, %0d miscorrections", $time, samples, pairs,
             miscorrections);
    expect_register("SAMPLES", 16'h0080, 32'(samples));
    expect_register("DROPS", 16'h0084, 32'd0);
    expect_register("TAP_ERRORS", 16'h0088, 32'd0);
    expect_register("MISCORRECTIONS", 16'h008C, 32'(miscorrections));
    expect_register("ITER_CYCLES", 16'h0090, 32'(216 * pairs));
    expect_register("ITER_PAIRS", 16'h0094, 32'(pairs));
  endtask

  // Test sequence
  initial begin
    logic [31:0] data;
    int cycles;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("FAIL: no +case=<folder>");
      $finish;
    end
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("tag=%h", first_tag));
    $readmemh({case_path, "/llr.hex"}, llr_beats);
    $readmemh({case_path, "/dec.hex"}, decision_beats);
    $readmemh({case_path, "/settings.hex"}, settings);
    $readmemh({case_path, "/enable.hex"}, enable_mask);
    $readmemh({case_path, "/result.hex"}, results);
    max_iter_value = (settings[SETTINGS][4:0] == 5'd0) ? 1 : int'(settings[SETTINGS][4:0]);

    // Resets. Flops start random, so the design's assertions wait for the synchronized reset.
    $assertoff;
    repeat (10) core_step();
    $asserton;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) core_step();
    axi_step();

    // Settings, a clear and the enable
    expect_register("ID", 16'h0000, 32'h494D_4D01);
    for (int setting = 0; setting < SETTINGS; setting++) begin
      axi_write(16'h0040 + 16'(4 * setting), settings[setting]);
    end
    axi_write(16'h0014, settings[SETTINGS]);
    axi_write(16'h0018, enable_mask[0]);
    axi_write(16'h0010, 32'd1);
    axi_write(16'h0008, 32'd1);
    cycles = 0;
    do begin
      axi_read(16'h0020, data);
      cycles++;
    end while (!data[0] && cycles < 1000);
    if (!data[0]) begin
      fail("histogram clear did not finish");
    end
    axi_write(16'h0020, 32'h7);
    axi_write(16'h0004, 32'd1);

    // Samples of the case, one after the other
    if (words > MAX_WORDS) begin
      fail($sformatf("at most %0d codewords", MAX_WORDS));
      words = MAX_WORDS;
    end
    for (int word = 0; word < words; word++) begin
      wait_status(5'b11000, 1'b1);
      send_sample(word, 8'(first_tag + word));
      expect_word(word);
    end
    wait_status(5'b11011, 1'b0);
    check_histograms();
    check_counters(words);
    expect_register("IRQ_STATUS", 16'h0020, 32'h2);

    // A sample with no enabled setting is freed at once and bins nothing
    axi_write(16'h0020, 32'h7);
    axi_write(16'h0018, 32'd0);
    send_sample(0, 8'(first_tag + words));
    repeat (20) core_step();
    expect_register("STATUS", 16'h000C, 32'd0);
    expect_register("IRQ_STATUS", 16'h0020, 32'h2);
    check_histograms();
    check_counters(words + 1);

    if (errors == 0) begin
      $display("PASS: top smoke test, %0d samples", words + 1);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Outputs must never be unknown once out of reset
  logic unknown_seen = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n && axi_rst_n && !unknown_seen
        && $isunknown({irq, status_busy, status_capture, status_error, s_axi_awready, s_axi_wready,
                       s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      unknown_seen = 1'b1;
      fail($sformatf("an output is unknown at %0t", $time));
    end
  end

  initial begin
    #(TIMEOUT_CYCLES * 4.0);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
