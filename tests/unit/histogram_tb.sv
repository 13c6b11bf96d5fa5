// Unit test of the histogram unit: updates meeting a clear, event pairs, firmware access, SAMPLE_DONE
`timescale 1ns / 1ps

module histogram_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic        traj_valid = 1'b0;
  logic [2:0]  traj_setting = '0;
  logic [4:0]  traj_iter = 5'd1;
  logic [8:0]  traj_unsat = '0;
  logic        pass_valid = 1'b0;
  logic [2:0]  pass_setting = '0;
  logic [4:0]  pass_bin = '0;
  logic        pass_miscorrect = 1'b0;
  logic        sample_end = 1'b0;
  logic        hist_req = 1'b0;
  logic        hist_write = 1'b0;
  logic        hist_traj = 1'b0;
  logic [10:0] hist_index = '0;
  logic [31:0] hist_wdata = '0;
  logic        hist_ack;
  logic [31:0] hist_rdata;
  logic        clear_req = 1'b0;
  logic        clear_busy;
  logic [31:0] miscorrections_count;
  logic        clear_done;
  logic        sample_done;

  imm_histogram u_histogram (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .traj_valid           (traj_valid),
    .traj_setting         (traj_setting),
    .traj_iter            (traj_iter),
    .traj_unsat           (traj_unsat),
    .pass_valid           (pass_valid),
    .pass_setting         (pass_setting),
    .pass_bin             (pass_bin),
    .pass_miscorrect      (pass_miscorrect),
    .sample_end           (sample_end),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_traj            (hist_traj),
    .hist_index           (hist_index),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata),
    .clear_req            (clear_req),
    .clear_busy           (clear_busy),
    .preset_miscorrections(1'b0),
    .preset_bytes         (4'h0),
    .preset_data          (32'd0),
    .miscorrections_count (miscorrections_count),
    .clear_done           (clear_done),
    .sample_done          (sample_done)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %0d (%h), expected %0d", what, actual, actual, expected);
    end
  endtask

  // Firmware access with the four-phase handshake
  task automatic access(input logic write, input logic traj, input int index, input logic [31:0] data,
                        output logic [31:0] read_value);
    @(negedge clk);
    hist_req   = 1'b1;
    hist_write = write;
    hist_traj  = traj;
    hist_index = 11'(index);
    hist_wdata = data;
    while (!hist_ack) @(negedge clk);
    read_value = hist_rdata;
    hist_req = 1'b0;
    while (hist_ack) @(negedge clk);
  endtask

  task automatic pass_event(input int setting, input int bin, input logic miscorrect);
    @(negedge clk);
    pass_valid      = 1'b1;
    pass_setting    = 3'(setting);
    pass_bin        = 5'(bin);
    pass_miscorrect = miscorrect;
    @(negedge clk);
    pass_valid = 1'b0;
  endtask

  logic [31:0] value;
  int          events_sent;
  int          events_after_clear;
  logic        clear_finished;
  time         clear_end_time;
  time         read_done_time;

  // Log bin rule: 0 for 0, else min(7, floor(log2 u) + 1)
  int unsat_cases [9] = '{0, 1, 2, 3, 4, 63, 64, 200, 384};
  int bin_cases   [9] = '{0, 1, 2, 2, 3, 6, 7, 7, 7};

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // The macros hold no reset value, so every run starts with a clear
    @(negedge clk);
    clear_req = 1'b1;
    while (!clear_busy) @(negedge clk);
    clear_req = 1'b0;
    while (!clear_done) @(negedge clk);
    check("clear ends", {31'd0, clear_busy}, 32'd0);

    // Trajectory log bins, one trajectory and one pass event in the same cycle
    for (int index = 0; index < 9; index++) begin
      @(negedge clk);
      traj_valid   = 1'b1;
      traj_setting = 3'd5;
      traj_iter    = 5'd31;
      traj_unsat   = 9'(unsat_cases[index]);
      pass_valid   = 1'b1;
      pass_setting = 3'd5;
      pass_bin     = 5'd31;
      @(negedge clk);
      traj_valid = 1'b0;
      pass_valid = 1'b0;
      repeat (8) @(negedge clk);
    end
    for (int bin = 0; bin < 8; bin++) begin
      int expected;
      expected = 0;
      for (int index = 0; index < 9; index++) begin
        if (bin_cases[index] == bin) expected++;
      end
      access(1'b0, 1'b1, 5 * 256 + 30 * 8 + bin, 32'd0, value);
      check($sformatf("log bin %0d", bin), value, 32'(expected));
    end
    access(1'b0, 1'b0, 5 * 32 + 31, 32'd0, value);
    check("pass pairs", value, 32'd9);

    // SAMPLE_DONE after the queued events are written
    pass_event(2, 7, 1'b1);
    @(negedge clk);
    sample_end = 1'b1;
    @(negedge clk);
    sample_end = 1'b0;
    while (!sample_done) @(negedge clk);
    access(1'b0, 1'b0, 2 * 32 + 7, 32'd0, value);
    check("event binned before SAMPLE_DONE", value, 32'd1);
    check("MISCORRECTIONS", miscorrections_count, 32'd1);

    // Updates that meet a clear: each counts before or after it, never restores the old count
    access(1'b1, 1'b0, 250, 32'd1000, value);
    access(1'b1, 1'b1, 2047, 32'd1000, value);
    @(negedge clk);
    clear_req = 1'b1;
    while (!clear_busy) @(negedge clk);
    clear_req = 1'b0;
    events_sent = 0;
    events_after_clear = 0;
    clear_finished = 1'b0;
    fork
      begin
        while (!clear_finished) @(negedge clk);
        clear_end_time = $time;
      end
      begin
        while (clear_busy) @(negedge clk);
        clear_finished = 1'b1;
      end
      begin
        // Firmware read during the clear waits for its end
        repeat (20) @(negedge clk);
        access(1'b0, 1'b0, 0, 32'd0, value);
        read_done_time = $time;
      end
      begin
        for (int index = 0; index < 60; index++) begin
          @(negedge clk);
          traj_valid   = 1'b1;
          traj_setting = 3'd7;
          traj_iter    = 5'd31;
          traj_unsat   = 9'd384;
          pass_valid   = index % 2 == 0;
          pass_setting = 3'd7;
          pass_bin     = 5'd26;
          if (clear_finished) events_after_clear++;
          events_sent++;
          @(negedge clk);
          traj_valid = 1'b0;
          pass_valid = 1'b0;
          repeat (6) @(negedge clk);
        end
      end
    join
    check("firmware read after clear", {31'd0, read_done_time > clear_end_time}, 32'd1);
    access(1'b0, 1'b1, 2047, 32'd0, value);
    check("traj word not restored", {31'd0, value < 1000}, 32'd1);
    check("traj word counts after clear", {31'd0, value >= 32'(events_after_clear) && value <= 32'(events_sent)}, 32'd1);
    access(1'b0, 1'b0, 250, 32'd0, value);
    check("iter word cleared", {31'd0, value < 1000 && value <= 32'(events_sent / 2)}, 32'd1);
    access(1'b0, 1'b0, 100, 32'd0, value);
    check("untouched word cleared", value, 32'd0);

    // Saturation at the top of the range
    access(1'b1, 1'b0, 17, 32'hFFFF_FFFE, value);
    pass_event(0, 17, 1'b0);
    repeat (8) @(negedge clk);
    pass_event(0, 17, 1'b0);
    repeat (8) @(negedge clk);
    access(1'b0, 1'b0, 17, 32'd0, value);
    check("saturation", value, 32'hFFFF_FFFF);

    // Contents survive a reset
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    access(1'b0, 1'b0, 17, 32'd0, value);
    check("kept through reset", value, 32'hFFFF_FFFF);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("histogram_tb failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("timeout");
    $finish;
  end

endmodule
