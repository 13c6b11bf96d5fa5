// Unit test of the capture unit: sampling, pairing, drops, tap errors, disable and both read ports
`timescale 1ns / 1ps

module capture_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic         llr_valid = 1'b0;
  logic         llr_sof = 1'b0;
  logic [7:0]   llr_tag = '0;
  logic [383:0] llr_data = '0;
  logic         dec_valid = 1'b0;
  logic         dec_sof = 1'b0;
  logic [7:0]   dec_tag = '0;
  logic [63:0]  dec_data = '0;
  logic         enable = 1'b0;
  logic [15:0]  sample_interval = 16'd1;
  logic         sample_ready;
  logic         sample_slot;
  logic         sample_done = 1'b0;
  logic         monitor_active;
  logic         decoder_busy = 1'b0;
  logic         llr_rd_req = 1'b0;
  logic         llr_rd_slot = 1'b0;
  logic [6:0]   llr_rd_beat = '0;
  logic [3:0]   pass_scale = 4'd8;
  logic [4:0]   pass_clip = 5'd31;
  logic         llr_rd_grant;
  logic         llr_rd_valid;
  logic [383:0] llr_rd_data;
  logic         dec_rd_req = 1'b0;
  logic         dec_rd_slot = 1'b0;
  logic [5:0]   dec_rd_word = '0;
  logic         dec_rd_grant;
  logic         dec_rd_valid;
  logic [127:0] dec_rd_data;
  logic [31:0]  samples_count;
  logic [31:0]  drops_count;
  logic [31:0]  tap_errors_count;
  logic         capture_active;
  logic [1:0]   slot_full;
  logic         error_event;
  logic         preset_drops = 1'b0;

  imm_capture u_capture (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .llr_valid        (llr_valid),
    .llr_sof          (llr_sof),
    .llr_tag          (llr_tag),
    .llr_data         (llr_data),
    .dec_valid        (dec_valid),
    .dec_sof          (dec_sof),
    .dec_tag          (dec_tag),
    .dec_data         (dec_data),
    .enable           (enable),
    .sample_interval  (sample_interval),
    .sample_ready     (sample_ready),
    .sample_slot      (sample_slot),
    .sample_done      (sample_done),
    .monitor_active   (monitor_active),
    .decoder_busy     (decoder_busy),
    .llr_rd_req       (llr_rd_req),
    .llr_rd_slot      (llr_rd_slot),
    .llr_rd_beat      (llr_rd_beat),
    .pass_scale       (pass_scale),
    .pass_clip        (pass_clip),
    .llr_rd_grant     (llr_rd_grant),
    .llr_rd_valid     (llr_rd_valid),
    .llr_rd_data      (llr_rd_data),
    .dec_rd_req       (dec_rd_req),
    .dec_rd_slot      (dec_rd_slot),
    .dec_rd_word      (dec_rd_word),
    .dec_rd_grant     (dec_rd_grant),
    .dec_rd_valid     (dec_rd_valid),
    .dec_rd_data      (dec_rd_data),
    .preset_samples   (1'b0),
    .preset_drops     (preset_drops),
    .preset_tap_errors(1'b0),
    .preset_bytes     (4'hF),
    .preset_data      (32'hFFFF_FFFE),
    .samples_count    (samples_count),
    .drops_count      (drops_count),
    .tap_errors_count (tap_errors_count),
    .capture_active   (capture_active),
    .slot_full        (slot_full),
    .error_event      (error_event)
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

  // Tap contents, a function of tag and beat so that any pairing error shows
  function automatic logic [383:0] llr_beat(input logic [7:0] tag, input int beat);
    logic [383:0] value;
    for (int word = 0; word < 12; word++) begin
      value[32*word +: 32] = (32'(tag) * 32'h9E37_79B9) ^ (32'(beat) * 32'h85EB_CA6B) ^ (32'(word) * 32'hC2B2_AE35);
    end
    return value;
  endfunction

  function automatic logic [63:0] dec_beat(input logic [7:0] tag, input int beat);
    return {32'(tag) * 32'h27D4_EB2F ^ 32'(beat), 32'(beat) * 32'h1656_67B1 ^ 32'(tag)};
  endfunction

  function automatic logic [5:0] stress(input logic [5:0] llr, input logic [3:0] scale, input logic [4:0] clip);
    int value;
    value = int'($signed(llr)) * int'(scale);
    value = value >>> 3;
    if (value > int'(clip)) value = int'(clip);
    if (value < -int'(clip)) value = -int'(clip);
    return 6'(value);
  endfunction

  // Taps are driven at the falling edge
  task automatic send_llr(input logic [7:0] tag, input int beats, input int gap);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      llr_valid = 1'b1;
      llr_sof   = beat == 0;
      llr_tag   = beat == 0 ? tag : 8'hXX;
      llr_data  = llr_beat(tag, beat);
      if (gap != 0 && beat % 7 == 3) begin
        @(negedge clk);
        llr_valid = 1'b0;
      end
    end
    @(negedge clk);
    llr_valid = 1'b0;
    llr_sof   = 1'b0;
  endtask

  task automatic send_dec(input logic [7:0] tag, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      dec_valid = 1'b1;
      dec_sof   = beat == 0;
      dec_tag   = beat == 0 ? tag : 8'hXX;
      dec_data  = dec_beat(tag, beat);
    end
    @(negedge clk);
    dec_valid = 1'b0;
    dec_sof   = 1'b0;
  endtask

  // Decoder stand-in: reads every beat and word of the oldest ready sample through the read ports
  task automatic read_sample(input logic [7:0] tag, input logic [3:0] scale, input logic [4:0] clip);
    int errors;
    int latency_errors;
    int requested;
    int received;
    int cycle;
    logic [6:0] beat_order [$];
    int grant_cycle [$];
    errors = 0;
    latency_errors = 0;
    cycle = 0;
    @(negedge clk);
    pass_scale  = scale;
    pass_clip   = clip;
    llr_rd_slot = sample_slot;
    dec_rd_slot = sample_slot;
    requested = 0;
    received = 0;
    while (received < 72) begin
      llr_rd_req  = requested < 72;
      llr_rd_beat = 7'(requested);
      // Sampled in the middle of the cycle, before the edge that takes the request
      #0.1;
      cycle++;
      if (llr_rd_req && llr_rd_grant) begin
        beat_order.push_back(llr_rd_beat);
        grant_cycle.push_back(cycle);
        requested++;
      end
      if (llr_rd_valid) begin
        logic [6:0] beat;
        logic [383:0] expected;
        beat = beat_order.pop_front();
        if (cycle - grant_cycle.pop_front() != 3) latency_errors++;
        for (int lane = 0; lane < 64; lane++) begin
          expected[6*lane +: 6] = stress(llr_beat(tag, int'(beat))[6*lane +: 6], scale, clip);
        end
        if (llr_rd_data !== expected) errors++;
        received++;
      end
      @(negedge clk);
    end
    llr_rd_req = 1'b0;
    check("LLR read errors", 32'(errors), 32'd0);

    errors = 0;
    requested = 0;
    received = 0;
    while (received < 36) begin
      dec_rd_req  = requested < 36;
      dec_rd_word = 6'(requested);
      // Sampled in the middle of the cycle, before the edge that takes the request
      #0.1;
      cycle++;
      if (dec_rd_req && dec_rd_grant) begin
        beat_order.push_back(7'(dec_rd_word));
        grant_cycle.push_back(cycle);
        requested++;
      end
      if (dec_rd_valid) begin
        logic [6:0] word;
        word = beat_order.pop_front();
        if (cycle - grant_cycle.pop_front() != 2) latency_errors++;
        if (dec_rd_data !== {dec_beat(tag, 2 * int'(word) + 1), dec_beat(tag, 2 * int'(word))}) errors++;
        received++;
      end
      @(negedge clk);
    end
    dec_rd_req = 1'b0;
    check("decision read errors", 32'(errors), 32'd0);
    check("read latency errors", 32'(latency_errors), 32'd0);
  endtask

  task automatic release_sample();
    @(negedge clk);
    sample_done = 1'b1;
    @(negedge clk);
    sample_done = 1'b0;
  endtask

  // Reader of tag 20 that runs beside the tap traffic
  logic       reader_go = 1'b0;
  logic       reader_done = 1'b0;
  logic [3:0] reader_scale;
  logic [4:0] reader_clip;

  initial begin
    forever begin
      wait (reader_go);
      read_sample(8'd20, reader_scale, reader_clip);
      reader_done = 1'b1;
      wait (!reader_go);
      reader_done = 1'b0;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    enable = 1'b1;
    repeat (4) @(negedge clk);

    // Basic capture and pairing, with idle cycles inside the LLR codeword
    send_llr(8'd10, 72, 1);
    check("capture waits", {31'd0, capture_active}, 32'd1);
    check("not ready before decisions", {31'd0, sample_ready}, 32'd0);
    send_dec(8'd9, 72);
    check("earlier decision tag ignored", drops_count, 32'd0);
    send_dec(8'd10, 72);
    repeat (3) @(negedge clk);
    check("ready", {31'd0, sample_ready}, 32'd1);
    check("SAMPLES", samples_count, 32'd1);
    check("slot", {31'd0, sample_slot}, 32'd0);
    read_sample(8'd10, 4'd8, 5'd31);
    read_sample(8'd10, 4'd13, 5'd11);
    read_sample(8'd10, 4'd3, 5'd0);

    // A sample waiting for decisions blocks the next capture
    send_llr(8'd11, 72, 0);
    check("slot 1 full", {30'd0, slot_full}, 32'd3);
    send_llr(8'd12, 72, 0);
    repeat (2) @(negedge clk);
    check("drop while waiting", drops_count, 32'd1);
    send_dec(8'd11, 72);
    repeat (3) @(negedge clk);
    check("SAMPLES 2", samples_count, 32'd2);

    // Both slots ready: the oldest goes first
    release_sample();
    check("slot 1 next", {31'd0, sample_slot}, 32'd1);
    read_sample(8'd11, 4'd15, 5'd31);
    release_sample();
    check("no sample left", {31'd0, sample_ready}, 32'd0);
    check("slots empty", {30'd0, slot_full}, 32'd0);

    // Decoder restart: a waiting sample is dropped at a broken LLR tag sequence
    send_llr(8'd13, 72, 0);
    send_llr(8'd0, 72, 0);
    repeat (2) @(negedge clk);
    check("drop at tag restart", drops_count, 32'd2);
    send_dec(8'd0, 72);
    repeat (3) @(negedge clk);
    check("restarted tag paired", {31'd0, sample_ready}, 32'd1);
    read_sample(8'd0, 4'd8, 5'd31);
    release_sample();

    // A later decision tag starting first drops the waiting sample
    send_llr(8'd1, 72, 0);
    send_dec(8'd2, 72);
    repeat (2) @(negedge clk);
    check("drop at later decision tag", drops_count, 32'd3);
    check("nothing waits", {31'd0, capture_active}, 32'd0);

    // Malformed LLR codeword under capture: tap error and drop, the new start is taken
    send_llr(8'd2, 30, 0);
    send_llr(8'd3, 72, 0);
    repeat (2) @(negedge clk);
    check("tap error early sof", tap_errors_count, 32'd1);
    check("drop early sof", drops_count, 32'd4);
    check("capture of tag 3", {31'd0, capture_active}, 32'd1);

    // Extra beat counts once, the sample stays good
    @(negedge clk);
    llr_valid = 1'b1;
    @(negedge clk);
    @(negedge clk);
    llr_valid = 1'b0;
    repeat (2) @(negedge clk);
    check("tap error extra beats", tap_errors_count, 32'd2);
    check("still waiting after extra beats", {31'd0, capture_active}, 32'd1);

    // Malformed decision codeword drops the waiting sample
    send_dec(8'd3, 40);
    send_dec(8'd4, 72);
    repeat (2) @(negedge clk);
    check("tap error early decision sof", tap_errors_count, 32'd3);
    check("drop malformed decisions", drops_count, 32'd5);
    check("slots empty again", {30'd0, slot_full}, 32'd0);

    // Sampling interval 3: of the starts 4 to 7, tags 4 and 7 are due
    sample_interval = 16'd3;
    send_llr(8'd4, 72, 0);
    send_dec(8'd4, 72);
    repeat (3) @(negedge clk);
    check("SAMPLES 4", samples_count, 32'd4);
    send_llr(8'd5, 72, 0);
    send_llr(8'd6, 72, 0);
    send_llr(8'd7, 72, 0);
    send_dec(8'd7, 72);
    repeat (3) @(negedge clk);
    check("interval skips tags 5 and 6", samples_count, 32'd5);
    check("no drops at interval", drops_count, 32'd5);
    release_sample();
    read_sample(8'd7, 4'd9, 5'd20);

    // Disable during a pass: capture discarded, slots emptied once the pass ends
    send_llr(8'd8, 72, 0);
    send_llr(8'd9, 72, 0);
    send_llr(8'd10, 40, 0);
    check("capture of tag 10", {31'd0, capture_active}, 32'd1);
    decoder_busy = 1'b1;
    enable = 1'b0;
    repeat (3) @(negedge clk);
    check("capture discarded", {31'd0, capture_active}, 32'd0);
    check("ready slot held during pass", {30'd0, slot_full}, 32'd2);
    enable = 1'b1;
    repeat (3) @(negedge clk);
    check("inactive until flushed", {31'd0, monitor_active}, 32'd0);
    decoder_busy = 1'b0;
    repeat (3) @(negedge clk);
    check("slots emptied", {30'd0, slot_full}, 32'd0);
    check("active again", {31'd0, monitor_active}, 32'd1);
    check("no drop counted on disable", drops_count, 32'd5);

    // After the enable, a codeword already running is not captured
    llr_valid = 1'b1;
    repeat (10) @(negedge clk);
    llr_valid = 1'b0;
    check("no capture without sof", {31'd0, capture_active}, 32'd0);

    // Counter preset and saturation
    sample_interval = 16'd1;
    @(negedge clk);
    preset_drops = 1'b1;
    @(negedge clk);
    preset_drops = 1'b0;
    send_llr(8'd20, 72, 0);
    send_llr(8'd21, 72, 0);
    send_llr(8'd22, 72, 0);
    repeat (2) @(negedge clk);
    check("DROPS saturates", drops_count, 32'hFFFF_FFFF);

    // Decoder reads while the taps write: the tap write wins and the reads wait
    send_dec(8'd20, 72);
    repeat (3) @(negedge clk);
    check("tag 20 ready", {31'd0, sample_ready}, 32'd1);
    reader_scale = 4'd7;
    reader_clip  = 5'd13;
    reader_go    = 1'b1;
    send_llr(8'd23, 72, 1);
    wait (reader_done);
    reader_go = 1'b0;
    wait (!reader_done);
    reader_scale = 4'd12;
    reader_clip  = 5'd30;
    reader_go    = 1'b1;
    send_dec(8'd23, 72);
    wait (reader_done);
    reader_go = 1'b0;
    repeat (3) @(negedge clk);
    check("both slots ready", {30'd0, slot_full}, 32'd3);
    release_sample();
    read_sample(8'd23, 4'd8, 5'd31);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("capture_tb failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("timeout");
    $finish;
  end

endmodule
