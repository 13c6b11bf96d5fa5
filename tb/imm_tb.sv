// Self-checking top-level testbench of the iteration-margin monitor
`timescale 1ns/1ps

module imm_tb;

  // Register map
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CTRL            = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND         = 16'h0008;
  localparam logic [15:0] ADDR_STATUS          = 16'h000C;
  localparam logic [15:0] ADDR_SAMPLE_INTERVAL = 16'h0010;
  localparam logic [15:0] ADDR_MAX_ITER        = 16'h0014;
  localparam logic [15:0] ADDR_SETTING_ENABLE  = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_ENABLE      = 16'h001C;
  localparam logic [15:0] ADDR_IRQ_STATUS      = 16'h0020;
  localparam logic [15:0] ADDR_SETTING         = 16'h0040;
  localparam logic [15:0] ADDR_SAMPLES         = 16'h0080;
  localparam logic [15:0] ADDR_DROPS           = 16'h0084;
  localparam logic [15:0] ADDR_TAP_ERRORS      = 16'h0088;
  localparam logic [15:0] ADDR_MISCORRECTIONS  = 16'h008C;
  localparam logic [15:0] ADDR_ITER_CYCLES     = 16'h0090;
  localparam logic [15:0] ADDR_ITER_PAIRS      = 16'h0094;
  localparam logic [15:0] ADDR_ITER_HIST       = 16'h1000;
  localparam logic [15:0] ADDR_TRAJ_HIST       = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h494D4D01;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int IRQ_CLEAR_DONE = 1;
  localparam int IRQ_SAMPLE_DONE = 2;
  localparam int IRQ_ERROR = 4;

  localparam int BEATS = 72;
  localparam int ITERATION_CYCLES = 216;

  // Case file regions
  localparam int REGIONS = 4;
  localparam int REGION_CODEWORDS = 16;
  localparam int CODEWORDS = REGIONS * REGION_CODEWORDS;

  // Clocks, resets and ports
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         llr_valid = 1'b0;
  logic         llr_sof = 1'b0;
  logic [7:0]   llr_tag = '0;
  logic [383:0] llr_data = '0;
  logic         dec_valid = 1'b0;
  logic         dec_sof = 1'b0;
  logic [7:0]   dec_tag = '0;
  logic [63:0]  dec_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [1:0]   s_axi_rresp;
  logic [31:0]  s_axi_rdata;
  logic         irq;
  logic         status_busy;
  logic         status_capture;
  logic         status_error;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  imm dut (.*);

  // Run control
  real   period_ns = 1.0;
  real   drive_ns = 0.2;
  string test_name = "";
  bit    keep_going = 1'b0;
  int    error_count = 0;
  int    check_count = 0;

  function automatic string now_text();
    return $sformatf("%0.1f ns (core cycle %0d)", $realtime, core_edge);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("%s checks passed: %0d", test_name, check_count);
      $display("BENCH PASS");
    end else begin
      $display("%s checks failed: %0d of %0d", test_name, error_count, check_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count++;
    $display("CHECK FAILED at %s: %s", now_text(), message);
    if (!keep_going) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_value(input string what, input longint actual, input longint expected);
    check_count++;
    if (actual != expected)
      fail($sformatf("%s is 0x%0h (%0d), expected 0x%0h (%0d)", what, actual, actual, expected, expected));
  endfunction

  // Clocks
  // axi_clk toggles on every core_clk rising edge, so its rising edges fall on
  // every other core edge. Both change in one process to keep the edges aligned.
  int unsigned core_edge = 0;
  int unsigned axi_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = 0.2 * period_ns;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  always @(posedge axi_clk)
    axi_edge <= axi_edge + 1;

  task automatic core_step();
    @(posedge core_clk);
    #(drive_ns);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #(drive_ns);
  endtask

  // Reset bookkeeping
  // Edge 1 is the first clock edge after a reset pin changes.
  int  core_reset_fall_edge = -1000;
  int  core_reset_rise_edge = -1000;
  int  axi_reset_fall_edge = -1000;
  int  axi_reset_rise_edge = -1000;
  bit  outputs_live = 1'b0;

  // Case files
  logic [383:0] llr_mem [CODEWORDS * BEATS];
  logic [63:0]  dec_mem [CODEWORDS * BEATS];
  logic [295:0] result_mem [CODEWORDS * 8];
  logic [31:0]  settings_mem [REGIONS * 9];
  logic [31:0]  enable_mem [REGIONS];
  int           region_codewords [REGIONS];
  string        region_name [REGIONS];

  function automatic int first_codeword(input int region);
    return region * REGION_CODEWORDS;
  endfunction

  function automatic int region_of(input int codeword);
    return codeword / REGION_CODEWORDS;
  endfunction

  task automatic load_set(input string name, input int region);
    string directory;
    int count;
    directory = {"tests/cases/", name, "/"};
    for (int i = region * REGION_CODEWORDS * 8; i < (region + 1) * REGION_CODEWORDS * 8; i++)
      result_mem[i] = '1;
    for (int i = region * 9; i < (region + 1) * 9; i++)
      settings_mem[i] = '1;
    $readmemh({directory, "llr.hex"}, llr_mem, region * REGION_CODEWORDS * BEATS);
    $readmemh({directory, "dec.hex"}, dec_mem, region * REGION_CODEWORDS * BEATS);
    $readmemh({directory, "result.hex"}, result_mem, region * REGION_CODEWORDS * 8);
    $readmemh({directory, "settings.hex"}, settings_mem, region * 9);
    enable_mem[region] = '1;
    $readmemh({directory, "enable.hex"}, enable_mem, region, region);
    if (enable_mem[region] === '1)
      fail($sformatf("case set %s: enable.hex is missing", name));

    // Result lines keep bits 15:6 at zero, so the all-ones fill marks the end
    count = 0;
    while (count < REGION_CODEWORDS && result_mem[(region * REGION_CODEWORDS + count) * 8 + 7][15:6] == '0)
      count++;
    for (int i = 0; i < 9; i++)
      if (settings_mem[region * 9 + i] === '1)
        fail($sformatf("case set %s: settings.hex is missing or short", name));
    if (count == 0)
      fail($sformatf("case set %s: no codewords in result.hex", name));
    region_codewords[region] = count;
    region_name[region] = name;
    $display("case set %s: %0d codewords, settings 0x%02h, MAX_ITER %0d", name, count, enable_mem[region][7:0],
             settings_mem[region * 9 + 8]);

    // Results must agree with the termination rule, or they cannot be trusted
    for (int codeword = 0; codeword < count; codeword++)
      for (int setting = 0; setting < 8; setting++) begin
        logic [295:0] line;
        int bin;
        if (!enable_mem[region][setting])
          continue;
        line = result_mem[(region * REGION_CODEWORDS + codeword) * 8 + setting];
        bin = int'(line[4:0]);
        if (bin != 0 && line[16 + 9 * (bin - 1) +: 9] != 0)
          fail($sformatf("case set %s codeword %0d setting %0d: converged at %0d with u = %0d", name, codeword,
                         setting, bin, line[16 + 9 * (bin - 1) +: 9]));
        if (bin == 0 && line[5])
          fail($sformatf("case set %s codeword %0d setting %0d: failure marked as miscorrection", name,
                         codeword, setting));
      end
  endtask

  function automatic logic [295:0] result_line(input int codeword, input int setting);
    return result_mem[codeword * 8 + setting];
  endfunction

  function automatic int set_max_iter(input int codeword);
    int value;
    value = int'(settings_mem[region_of(codeword) * 9 + 8][4:0]);
    return (value == 0) ? 1 : value;
  endfunction

  // Result of a pass under a MAX_ITER at or below the one the set was made with
  function automatic int pass_bin(input int codeword, input int setting, input int max_iter);
    int bin;
    bin = int'(result_line(codeword, setting)[4:0]);
    if (bin > max_iter)
      bin = 0;
    return bin;
  endfunction

  function automatic int pass_iterations(input int codeword, input int setting, input int max_iter);
    int bin;
    bin = pass_bin(codeword, setting, max_iter);
    return (bin == 0) ? max_iter : bin;
  endfunction

  function automatic int unsatisfied(input int codeword, input int setting, input int iteration);
    return int'(result_line(codeword, setting)[16 + 9 * (iteration - 1) +: 9]);
  endfunction

  function automatic int log_bin(input int count);
    int bin;
    if (count == 0)
      return 0;
    bin = 1;
    while (count >= 2 && bin < 7) begin
      count = count / 2;
      bin++;
    end
    return bin;
  endfunction

  // Register shadows
  logic [31:0] shadow_setting [8];
  logic [4:0]  shadow_max_iter;
  logic [7:0]  shadow_setting_enable;
  logic [15:0] shadow_interval;
  logic [2:0]  shadow_irq_enable;
  bit          shadow_enable;

  function automatic void shadow_defaults();
    for (int s = 0; s < 8; s++)
      shadow_setting[s] = 32'h00001F08;
    shadow_max_iter = 5'd8;
    shadow_setting_enable = 8'h01;
    shadow_interval = 16'd16;
    shadow_irq_enable = '0;
    shadow_enable = 1'b0;
  endfunction

  function automatic int effective_max_iter();
    return (shadow_max_iter == 0) ? 1 : int'(shadow_max_iter);
  endfunction

  // Expected state
  longint      expected_samples;
  longint      expected_drops;
  longint      expected_tap_errors;
  longint      expected_miscorrections;
  longint      expected_iter_pairs;
  longint      expected_iter_cycles;
  longint      expected_passes;
  bit          expected_error;
  logic [31:0] expected_iter_hist [256];
  logic [31:0] expected_traj_hist [2048];
  bit          touched_iter [256];
  bit          touched_traj [2048];

  function automatic longint saturating_add(input longint value, input longint amount);
    longint sum;
    sum = value + amount;
    return (sum > 64'hFFFFFFFF) ? 64'hFFFFFFFF : sum;
  endfunction

  function automatic void reset_expected_counters();
    expected_samples = 0;
    expected_drops = 0;
    expected_tap_errors = 0;
    expected_miscorrections = 0;
    expected_iter_pairs = 0;
    expected_iter_cycles = 0;
    expected_error = 1'b0;
  endfunction

  // Add one pass to the expected histograms and counters
  function automatic void add_pass(input int codeword, input int setting, input bit flipped);
    logic [295:0] line;
    int max_iter;
    int bin;
    int iterations;
    int word;
    int pairs;
    line = result_line(codeword, setting);
    max_iter = effective_max_iter();
    if (max_iter > set_max_iter(codeword))
      fail($sformatf("bench: MAX_ITER %0d above the case set's %0d", max_iter, set_max_iter(codeword)));
    if (!enable_mem[region_of(codeword)][setting])
      fail($sformatf("bench: case set %s has no results for setting %0d", region_name[region_of(codeword)],
                     setting));
    if (shadow_setting[setting] != settings_mem[region_of(codeword) * 9 + setting])
      fail($sformatf("bench: setting %0d is 0x%h, case set made with 0x%h", setting, shadow_setting[setting],
                     settings_mem[region_of(codeword) * 9 + setting]));
    bin = pass_bin(codeword, setting, max_iter);
    iterations = pass_iterations(codeword, setting, max_iter);

    word = setting * 32 + bin;
    expected_iter_hist[word] = 32'(saturating_add(expected_iter_hist[word], 1));
    touched_iter[word] = 1'b1;
    for (int i = 1; i <= iterations; i++) begin
      word = setting * 256 + (i - 1) * 8 + log_bin(unsatisfied(codeword, setting, i));
      expected_traj_hist[word] = 32'(saturating_add(expected_traj_hist[word], 1));
      touched_traj[word] = 1'b1;
    end

    if (bin != 0 && flipped && line[5])
      fail("bench: flipped decisions on a codeword that already miscorrects");
    if (bin != 0 && (line[5] || flipped))
      expected_miscorrections = saturating_add(expected_miscorrections, 1);
    // The iteration after convergence has had its first read, so it ends a pair
    pairs = iterations - 1;
    if (bin != 0 && bin < max_iter)
      pairs = iterations;
    expected_iter_pairs = saturating_add(expected_iter_pairs, pairs);
    expected_iter_cycles = saturating_add(expected_iter_cycles, longint'(pairs) * ITERATION_CYCLES);
    expected_passes++;
  endfunction

  // Sampling model
  // The model follows the tap drivers in time and decides which codewords become
  // samples. A slot that holds a ready sample is released by the test, on
  // SAMPLE_DONE or once the monitor is idle, and only then are its passes added.
  typedef enum int {SLOT_FREE, SLOT_CAPTURE, SLOT_WAIT, SLOT_PAIR, SLOT_READY} slot_state_e;

  slot_state_e slot_state [2];
  int          slot_tag [2];
  int          slot_codeword [2];
  bit          slot_flip [2];
  int          ready_order [$];
  int          drain_codeword [$];
  bit          drain_flip [$];

  bit model_in_reset = 1'b1;
  int starts_to_due = 0;
  bit llr_open = 1'b0;
  int llr_open_beats = 0;
  bit llr_extra_seen = 1'b0;
  int llr_capture_slot = -1;
  bit llr_previous_valid = 1'b0;
  int llr_previous_tag = 0;
  bit dec_open = 1'b0;
  int dec_open_beats = 0;
  bit dec_extra_seen = 1'b0;
  int dec_pair_slot = -1;
  int model_ready_events = 0;
  int model_drop_events = 0;

  function automatic bit tag_later(input int tag, input int reference);
    int distance;
    distance = (tag - reference) & 255;
    return distance >= 1 && distance <= 127;
  endfunction

  function automatic bit model_capturing();
    for (int s = 0; s < 2; s++)
      if (slot_state[s] inside {SLOT_CAPTURE, SLOT_WAIT, SLOT_PAIR})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit model_waiting();
    for (int s = 0; s < 2; s++)
      if (slot_state[s] inside {SLOT_WAIT, SLOT_PAIR})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int model_free_slot();
    for (int s = 0; s < 2; s++)
      if (slot_state[s] == SLOT_FREE)
        return s;
    return -1;
  endfunction

  function automatic int model_full_slots();
    int count;
    count = 0;
    for (int s = 0; s < 2; s++)
      if (slot_state[s] != SLOT_FREE)
        count++;
    return count;
  endfunction

  function automatic void model_tap_error(input string why);
    expected_tap_errors = saturating_add(expected_tap_errors, 1);
    expected_error = 1'b1;
    if (test_verbose)
      $display("  model %s: tap error (%s)", now_text(), why);
  endfunction

  function automatic void model_drop(input int slot, input string why);
    expected_drops = saturating_add(expected_drops, 1);
    expected_error = 1'b1;
    model_drop_events++;
    if (slot >= 0) begin
      if (test_verbose)
        $display("  model %s: sample tag %0d dropped (%s)", now_text(), slot_tag[slot], why);
      slot_state[slot] = SLOT_FREE;
      if (llr_capture_slot == slot)
        llr_capture_slot = -1;
      if (dec_pair_slot == slot)
        dec_pair_slot = -1;
    end else if (test_verbose)
      $display("  model %s: due codeword dropped (%s)", now_text(), why);
  endfunction

  function automatic void model_sample_ready(input int slot);
    expected_samples = saturating_add(expected_samples, 1);
    model_ready_events++;
    if (test_verbose)
      $display("  model %s: sample tag %0d ready", now_text(), slot_tag[slot]);
    if (shadow_setting_enable == 0)
      slot_state[slot] = SLOT_FREE;
    else begin
      slot_state[slot] = SLOT_READY;
      ready_order.push_back(slot);
    end
  endfunction

  function automatic void model_commit(input int codeword, input bit flipped, input int passes);
    int done;
    done = 0;
    for (int setting = 0; setting < 8; setting++)
      if (shadow_setting_enable[setting] && done < passes) begin
        add_pass(codeword, setting, flipped);
        done++;
      end
  endfunction

  function automatic void model_release_oldest();
    int slot;
    if (ready_order.size() == 0) begin
      fail("SAMPLE_DONE seen with no ready sample");
      return;
    end
    slot = ready_order.pop_front();
    model_commit(slot_codeword[slot], slot_flip[slot], 8);
    slot_state[slot] = SLOT_FREE;
  endfunction

  function automatic void model_release_all();
    while (ready_order.size() > 0)
      model_release_oldest();
  endfunction

  // Disable or AXI reset: captures and waiting samples go, ready samples drain
  function automatic void model_disable();
    for (int s = 0; s < 2; s++)
      if (slot_state[s] inside {SLOT_CAPTURE, SLOT_WAIT, SLOT_PAIR})
        slot_state[s] = SLOT_FREE;
    while (ready_order.size() > 0) begin
      int slot;
      slot = ready_order.pop_front();
      drain_codeword.push_back(slot_codeword[slot]);
      drain_flip.push_back(slot_flip[slot]);
      slot_state[slot] = SLOT_FREE;
    end
    llr_capture_slot = -1;
    dec_pair_slot = -1;
    shadow_enable = 1'b0;
  endfunction

  // The oldest draining sample runs the given number of passes, the rest none
  function automatic void model_commit_drain(input int passes);
    if (drain_codeword.size() > 0 && passes > 0)
      model_commit(drain_codeword[0], drain_flip[0], passes);
    drain_codeword.delete();
    drain_flip.delete();
  endfunction

  function automatic void model_enable();
    shadow_enable = 1'b1;
    starts_to_due = 0;
    llr_open = 1'b0;
    dec_open = 1'b0;
    llr_previous_valid = 1'b0;
    llr_capture_slot = -1;
    dec_pair_slot = -1;
  endfunction

  function automatic void model_core_reset_assert();
    model_in_reset = 1'b1;
    for (int s = 0; s < 2; s++)
      slot_state[s] = SLOT_FREE;
    ready_order.delete();
    drain_codeword.delete();
    drain_flip.delete();
    llr_capture_slot = -1;
    dec_pair_slot = -1;
    llr_open = 1'b0;
    dec_open = 1'b0;
    reset_expected_counters();
  endfunction

  function automatic void model_core_reset_release();
    model_in_reset = 1'b0;
    starts_to_due = 0;
    llr_previous_valid = 1'b0;
  endfunction

  function automatic bit model_taking_beats();
    return shadow_enable && !model_in_reset;
  endfunction

  function automatic void model_llr_beat(input bit sof, input int tag, input int codeword);
    int interval;
    bit due;
    int slot;
    if (!model_taking_beats())
      return;
    if (!sof) begin
      if (!llr_open)
        return;
      if (llr_open_beats < BEATS) begin
        llr_open_beats++;
        if (llr_open_beats == BEATS && llr_capture_slot >= 0) begin
          slot_state[llr_capture_slot] = SLOT_WAIT;
          llr_capture_slot = -1;
        end
      end else if (!llr_extra_seen) begin
        llr_extra_seen = 1'b1;
        model_tap_error("extra LLR beat");
      end
      return;
    end

    // Start of codeword
    if (llr_open && llr_open_beats < BEATS) begin
      model_tap_error("early LLR sof");
      if (llr_capture_slot >= 0)
        model_drop(llr_capture_slot, "LLR codeword malformed");
    end
    llr_capture_slot = -1;
    if (llr_previous_valid && tag != ((llr_previous_tag + 1) & 255))
      for (int s = 0; s < 2; s++)
        if (slot_state[s] inside {SLOT_WAIT, SLOT_PAIR})
          model_drop(s, "LLR tag out of sequence");
    llr_previous_valid = 1'b1;
    llr_previous_tag = tag;
    llr_open = 1'b1;
    llr_open_beats = 1;
    llr_extra_seen = 1'b0;

    // N is taken at each due start
    interval = (shadow_interval == 0) ? 1 : int'(shadow_interval);
    due = starts_to_due == 0;
    starts_to_due = due ? interval - 1 : starts_to_due - 1;
    if (!due)
      return;
    slot = model_free_slot();
    if (model_waiting())
      model_drop(-1, "a sample waits for its decisions");
    else if (slot < 0)
      model_drop(-1, "both slots full");
    else begin
      slot_state[slot] = SLOT_CAPTURE;
      slot_tag[slot] = tag;
      slot_codeword[slot] = codeword;
      slot_flip[slot] = 1'b0;
      llr_capture_slot = slot;
      if (test_verbose)
        $display("  model %s: capture tag %0d codeword %0d", now_text(), tag, codeword);
    end
  endfunction

  function automatic void model_dec_beat(input bit sof, input int tag, input bit flipped);
    if (!model_taking_beats())
      return;
    if (!sof) begin
      if (!dec_open)
        return;
      if (dec_open_beats < BEATS) begin
        dec_open_beats++;
        if (dec_open_beats == BEATS && dec_pair_slot >= 0) begin
          model_sample_ready(dec_pair_slot);
          dec_pair_slot = -1;
        end
      end else if (!dec_extra_seen) begin
        dec_extra_seen = 1'b1;
        model_tap_error("extra decision beat");
      end
      return;
    end

    if (dec_open && dec_open_beats < BEATS) begin
      model_tap_error("early decision sof");
      if (dec_pair_slot >= 0)
        model_drop(dec_pair_slot, "decision codeword malformed");
    end
    dec_pair_slot = -1;
    dec_open = 1'b1;
    dec_open_beats = 1;
    dec_extra_seen = 1'b0;
    for (int s = 0; s < 2; s++)
      if (slot_state[s] == SLOT_WAIT) begin
        if (tag == slot_tag[s]) begin
          slot_state[s] = SLOT_PAIR;
          slot_flip[s] = flipped;
          dec_pair_slot = s;
        end else if (tag_later(tag, slot_tag[s]))
          model_drop(s, "later decision tag first");
      end
  endfunction

  // Tap drivers
  typedef struct {
    int codeword;
    int tag;
    int beats;
    int gap;
    int after_llr_beat;
    int flip_bit;
  } tap_item_t;

  tap_item_t llr_queue [$];
  tap_item_t dec_queue [$];
  int llr_beats_driven = 0;
  int llr_beats_queued = 0;
  bit llr_driver_active = 1'b0;
  bit dec_driver_active = 1'b0;
  int llr_next_tag = 0;
  bit test_verbose = 1'b0;

  // Queue an LLR codeword and return the LLR beat count at its sof
  function automatic int send_llr(input int codeword, input int beats = BEATS, input int gap = 0,
                                  input int tag = -1);
    tap_item_t item;
    int start;
    item.codeword = codeword;
    item.tag = (tag < 0) ? llr_next_tag : tag;
    item.beats = beats;
    item.gap = gap;
    item.after_llr_beat = 0;
    item.flip_bit = -1;
    llr_next_tag = (item.tag + 1) & 255;
    start = llr_beats_queued;
    llr_beats_queued += beats;
    llr_queue.push_back(item);
    return start;
  endfunction

  // Queue a decision codeword that starts gap cycles after the LLR tap has
  // driven after_llr_beat beats in all
  function automatic void send_dec(input int codeword, input int tag, input int after_llr_beat,
                                   input int gap = 0, input int beats = BEATS, input int flip_bit = -1);
    tap_item_t item;
    item.codeword = codeword;
    item.tag = tag & 255;
    item.beats = beats;
    item.gap = gap;
    item.after_llr_beat = after_llr_beat;
    item.flip_bit = flip_bit;
    dec_queue.push_back(item);
  endfunction

  function automatic bit taps_idle();
    return llr_queue.size() == 0 && dec_queue.size() == 0 && !llr_driver_active && !dec_driver_active;
  endfunction

  task automatic wait_taps_idle();
    while (!taps_idle())
      core_step();
  endtask

  // The tag is read only with sof, so every other beat carries the inverted
  // tag, which also stays on the pins between codewords. A tag taken from the
  // wrong beat then breaks the tag sequence.
  function automatic logic [7:0] tap_tag(input int tag, input int beat);
    return (beat == 0) ? 8'(tag) : ~8'(tag);
  endfunction

  initial begin : llr_driver
    tap_item_t item;
    int gap_left;
    int beat;
    forever begin
      core_step();
      if (!llr_driver_active && llr_queue.size() > 0) begin
        item = llr_queue.pop_front();
        llr_driver_active = 1'b1;
        gap_left = item.gap;
        beat = 0;
      end
      if (llr_driver_active && gap_left > 0) begin
        gap_left--;
        llr_valid = 1'b0;
        llr_sof = 1'b0;
      end else if (llr_driver_active) begin
        llr_valid = 1'b1;
        llr_sof = (beat == 0);
        llr_tag = tap_tag(item.tag, beat);
        llr_data = llr_mem[item.codeword * BEATS + ((beat < BEATS) ? beat : BEATS - 1)];
        model_llr_beat(beat == 0, item.tag, item.codeword);
        llr_beats_driven++;
        beat++;
        if (beat == item.beats)
          llr_driver_active = 1'b0;
      end else begin
        llr_valid = 1'b0;
        llr_sof = 1'b0;
        llr_data = '0;
      end
    end
  end

  initial begin : dec_driver
    tap_item_t item;
    int gap_left;
    int beat;
    forever begin
      core_step();
      if (!dec_driver_active && dec_queue.size() > 0 && llr_beats_driven >= dec_queue[0].after_llr_beat) begin
        item = dec_queue.pop_front();
        dec_driver_active = 1'b1;
        gap_left = item.gap;
        beat = 0;
      end
      if (dec_driver_active && gap_left > 0) begin
        gap_left--;
        dec_valid = 1'b0;
        dec_sof = 1'b0;
      end else if (dec_driver_active) begin
        logic [63:0] word;
        word = dec_mem[item.codeword * BEATS + ((beat < BEATS) ? beat : BEATS - 1)];
        if (item.flip_bit >= 0 && beat == item.flip_bit / 64)
          word[item.flip_bit % 64] = ~word[item.flip_bit % 64];
        dec_valid = 1'b1;
        dec_sof = (beat == 0);
        dec_tag = tap_tag(item.tag, beat);
        dec_data = word;
        model_dec_beat(beat == 0, item.tag, item.flip_bit >= 0);
        beat++;
        if (beat == item.beats)
          dec_driver_active = 1'b0;
      end else begin
        dec_valid = 1'b0;
        dec_sof = 1'b0;
        dec_data = '0;
      end
    end
  end

  // Sample pair: LLR codeword, then its decisions after a latency in cycles
  function automatic int send_sample(input int codeword, input int latency = 4, input int gap = 0,
                                     input int flip_bit = -1);
    int start;
    int tag;
    tag = llr_next_tag;
    start = send_llr(codeword, BEATS, gap);
    send_dec(codeword, tag, start + BEATS, latency, BEATS, flip_bit);
    return tag;
  endfunction

  // AXI master
  int unsigned last_decision_edge = 0;
  real last_axi_edge_time = 0.0;

  always @(posedge axi_clk)
    last_axi_edge_time = $realtime;

  function automatic bit core_side(input logic [15:0] address);
    return address == ADDR_STATUS || address == ADDR_IRQ_STATUS ||
           (address >= ADDR_SAMPLES && address <= ADDR_ITER_PAIRS + 3) || address >= ADDR_ITER_HIST;
  endfunction

  // Expected outcome of a core-side access decided at a core edge:
  // 0 served, 1 SLVERR, 2 either
  function automatic int core_reset_outcome(input int unsigned decision_edge);
    int since;
    if (core_reset_fall_edge > core_reset_rise_edge) begin
      since = int'(decision_edge) - core_reset_fall_edge;
      return (since >= 4) ? 1 : 2;
    end
    since = int'(decision_edge) - core_reset_rise_edge;
    if (since <= 2)
      return 1;
    if (since == 3)
      return 2;
    return 0;
  endfunction

  function automatic void check_response(input string what, input logic [15:0] address, input logic [1:0] response,
                                         input logic [1:0] expected, input int unsigned decision_edge);
    int outcome;
    outcome = core_side(address) ? core_reset_outcome(decision_edge) : 0;
    check_count++;
    if (expected == SLVERR || outcome == 0) begin
      if (response !== expected)
        fail($sformatf("%s 0x%04h: response %b, expected %b", what, address, response, expected));
    end else if (outcome == 1) begin
      if (response !== SLVERR)
        fail($sformatf("%s 0x%04h at core edge %0d after the core reset: response %b, expected SLVERR", what,
                       address, int'(decision_edge) - core_reset_fall_edge, response));
    end else if (response !== expected && response !== SLVERR)
      fail($sformatf("%s 0x%04h: response %b", what, address, response));
  endfunction

  // One process runs every AXI access, in the order requested
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          order;
    int          hold;
    bit          checked;
    logic [1:0]  expected;
    bit          compare;
    logic [31:0] compare_value;
    string       name;
  } axi_request_t;

  axi_request_t axi_requests [$];
  logic [31:0]  axi_result_data [int];
  logic [1:0]   axi_result_response [int];
  int unsigned  axi_result_edge [int];
  int           axi_issued = 0;
  int           axi_served = 0;
  bit           axi_write_pending = 1'b0;

  initial begin : axi_master
    axi_request_t request;
    logic [31:0] data;
    logic [1:0] response;
    int unsigned decision_edge;
    int cycles;
    int held;
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    forever begin
      wait (axi_issued > axi_served);
      // Start at once when asked at a drive point, else at the next one
      if ($realtime - last_axi_edge_time < drive_ns - 0.001 || $realtime - last_axi_edge_time > drive_ns + 0.001)
        axi_step();
      request = axi_requests.pop_front();
      axi_write_pending = request.write;
      decision_edge = 0;
      data = '0;
      response = 2'bxx;
      cycles = 0;
      if (request.write) begin
        // order: 0 together, 1 address first, 2 data first
        address_done = 1'b0;
        data_done = 1'b0;
        if (request.order != 2) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = request.address;
        end
        if (request.order != 1) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = request.data;
          s_axi_wstrb = request.strobes;
        end
        while (!(address_done && data_done)) begin
          address_handshake = s_axi_awvalid && s_axi_awready;
          data_handshake = s_axi_wvalid && s_axi_wready;
          if (s_axi_bvalid)
            fail($sformatf("write 0x%04h: BVALID before the write was complete", request.address));
          axi_step();
          cycles++;
          if (address_handshake) begin
            s_axi_awvalid = 1'b0;
            address_done = 1'b1;
          end
          if (data_handshake) begin
            s_axi_wvalid = 1'b0;
            data_done = 1'b1;
          end
          if (address_handshake || data_handshake)
            decision_edge = core_edge;
          if (cycles == 4 && !address_done && !s_axi_awvalid) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = request.address;
          end
          if (cycles == 4 && !data_done && !s_axi_wvalid) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata = request.data;
            s_axi_wstrb = request.strobes;
          end
          if (cycles > 20000) begin
            fail($sformatf("write 0x%04h: no AWREADY or WREADY in 20000 cycles", request.address));
            break;
          end
        end

        // Response, with BREADY held low for the requested cycles
        s_axi_bready = (request.hold == 0);
        held = 0;
        cycles = 0;
        forever begin
          if (s_axi_bvalid && !s_axi_bready) begin
            if (held >= request.hold)
              s_axi_bready = 1'b1;
            else
              held++;
          end
          if (s_axi_bvalid && s_axi_bready) begin
            response = s_axi_bresp;
            axi_step();
            s_axi_bready = 1'b0;
            break;
          end
          axi_step();
          cycles++;
          if (cycles > 20000) begin
            fail($sformatf("write 0x%04h: no BVALID in 20000 cycles", request.address));
            break;
          end
        end
        if (s_axi_bvalid)
          fail($sformatf("write 0x%04h: BVALID still high after the handshake", request.address));
      end else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = request.address;
        if (test_verbose)
          $display("  read 0x%04h presented after core edge %0d", request.address, core_edge);
        forever begin
          address_handshake = s_axi_arready;
          if (s_axi_rvalid)
            fail($sformatf("read 0x%04h: RVALID before the address handshake", request.address));
          axi_step();
          cycles++;
          if (address_handshake) begin
            s_axi_arvalid = 1'b0;
            decision_edge = core_edge;
            break;
          end
          if (cycles > 20000) begin
            fail($sformatf("read 0x%04h: no ARREADY in 20000 cycles", request.address));
            break;
          end
        end

        // Data, with RREADY held low for the requested cycles
        s_axi_rready = (request.hold == 0);
        held = 0;
        cycles = 0;
        forever begin
          if (s_axi_rvalid && !s_axi_rready) begin
            if (held >= request.hold)
              s_axi_rready = 1'b1;
            else
              held++;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            data = s_axi_rdata;
            response = s_axi_rresp;
            axi_step();
            s_axi_rready = 1'b0;
            break;
          end
          axi_step();
          cycles++;
          if (cycles > 20000) begin
            fail($sformatf("read 0x%04h: no RVALID in 20000 cycles", request.address));
            break;
          end
        end
        if (s_axi_rvalid)
          fail($sformatf("read 0x%04h: RVALID still high after the handshake", request.address));
        if (response == SLVERR && data !== 0)
          fail($sformatf("read 0x%04h: SLVERR with data 0x%h, expected 0", request.address, data));
      end
      if (request.checked) begin
        check_response(request.write ? "write" : "read", request.address, response, request.expected,
                       decision_edge);
        if (request.write && response == OKAY)
          note_register_write(request.address, request.data, request.strobes);
      end
      if (request.compare && response == OKAY)
        check_value($sformatf("%s (0x%04h)", request.name, request.address), data, request.compare_value);
      axi_write_pending = 1'b0;
      axi_result_data[axi_served] = data;
      axi_result_response[axi_served] = response;
      axi_result_edge[axi_served] = decision_edge;
      axi_served++;
    end
  end

  task automatic axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, input int order, input int hold,
                              output logic [31:0] read_data, output logic [1:0] response,
                              output int unsigned decision_edge, input bit checked = 1'b0,
                              input logic [1:0] expected = OKAY, input bit compare = 1'b0,
                              input logic [31:0] compare_value = '0, input string name = "");
    axi_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.order = order;
    request.hold = hold;
    request.checked = checked;
    request.expected = expected;
    request.compare = compare;
    request.compare_value = compare_value;
    request.name = name;
    ticket = axi_issued;
    axi_requests.push_back(request);
    axi_issued++;
    wait (axi_served > ticket);
    read_data = axi_result_data[ticket];
    response = axi_result_response[ticket];
    decision_edge = axi_result_edge[ticket];
    axi_result_data.delete(ticket);
    axi_result_response.delete(ticket);
    axi_result_edge.delete(ticket);
    last_decision_edge = decision_edge;
  endtask

  // Accesses start at the next AXI drive point, or at once when called at one
  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input int order, input int b_hold, output logic [1:0] response,
                               output int unsigned decision_edge);
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, strobes, order, b_hold, unused, response, decision_edge);
  endtask

  task automatic axi_read_raw(input logic [15:0] address, input int r_hold, output logic [31:0] data,
                              output logic [1:0] response, output int unsigned decision_edge);
    axi_transfer(1'b0, address, '0, '0, 0, r_hold, data, response, decision_edge);
  endtask

  // Write with an expected response (checked against the core reset state)
  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF, input logic [1:0] expected = OKAY,
                                input int order = 0, input int b_hold = 0);
    logic [31:0] unused;
    logic [1:0] response;
    int unsigned decision_edge;
    axi_transfer(1'b1, address, data, strobes, order, b_hold, unused, response, decision_edge, 1'b1, expected);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY, input int r_hold = 0);
    logic [1:0] response;
    int unsigned decision_edge;
    axi_transfer(1'b0, address, '0, '0, 0, r_hold, data, response, decision_edge, 1'b1, expected);
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    int unsigned decision_edge;
    axi_transfer(1'b0, address, '0, '0, 0, 0, data, response, decision_edge, 1'b1, OKAY, 1'b1, expected, name);
  endtask

  function automatic logic [31:0] apply_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strobes);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  // Keep the shadows and the model in step with firmware writes
  function automatic void note_register_write(input logic [15:0] address, input logic [31:0] data,
                                              input logic [3:0] strobes);
    logic [31:0] value;
    case (address)
      ADDR_CTRL: begin
        value = apply_strobes({31'b0, shadow_enable}, data, strobes);
        if (value[0] && !shadow_enable)
          model_enable();
        else if (!value[0] && shadow_enable)
          model_disable();
      end
      ADDR_SAMPLE_INTERVAL: shadow_interval = 16'(apply_strobes({16'b0, shadow_interval}, data, strobes));
      ADDR_MAX_ITER: shadow_max_iter = 5'(apply_strobes({27'b0, shadow_max_iter}, data, strobes));
      ADDR_SETTING_ENABLE: shadow_setting_enable = 8'(apply_strobes({24'b0, shadow_setting_enable}, data, strobes));
      ADDR_IRQ_ENABLE: shadow_irq_enable = 3'(apply_strobes({29'b0, shadow_irq_enable}, data, strobes));
      ADDR_IRQ_STATUS: if (strobes[0] && data[2]) expected_error = 1'b0;
      ADDR_SAMPLES: expected_samples = apply_strobes(32'(expected_samples), data, strobes);
      ADDR_DROPS: expected_drops = apply_strobes(32'(expected_drops), data, strobes);
      ADDR_TAP_ERRORS: expected_tap_errors = apply_strobes(32'(expected_tap_errors), data, strobes);
      ADDR_MISCORRECTIONS: expected_miscorrections = apply_strobes(32'(expected_miscorrections), data, strobes);
      ADDR_ITER_CYCLES: expected_iter_cycles = apply_strobes(32'(expected_iter_cycles), data, strobes);
      ADDR_ITER_PAIRS: expected_iter_pairs = apply_strobes(32'(expected_iter_pairs), data, strobes);
      default: begin
        if (address >= ADDR_SETTING && address < ADDR_SETTING + 32)
          shadow_setting[address[4:2]] = apply_strobes(shadow_setting[address[4:2]], data, strobes) & 32'h1F0F;
        else if (address >= ADDR_ITER_HIST && address < ADDR_ITER_HIST + 1024 && strobes == 4'hF) begin
          expected_iter_hist[address[9:2]] = data;
          touched_iter[address[9:2]] = 1'b1;
        end else if (address >= ADDR_TRAJ_HIST && address < ADDR_TRAJ_HIST + 8192 && strobes == 4'hF) begin
          expected_traj_hist[address[12:2]] = data;
          touched_traj[address[12:2]] = 1'b1;
        end
      end
    endcase
  endfunction

  // Output monitors
  // The model runs a few cycles ahead of the outputs, so a status output is
  // compared only once the model has held its value for a while.
  localparam int SETTLE_CYCLES = 12;

  int capture_stable = 0;
  bit capture_previous = 1'b0;
  int error_stable = 0;
  bit error_previous = 1'b0;
  int irq_stable = 0;
  bit irq_expected_previous = 1'b0;
  int busy_stable = 0;
  bit busy_allowed_previous = 1'b0;
  bit busy_seen = 1'b0;
  bit irq_seen = 1'b0;
  bit draining = 1'b0;
  bit status_checks = 1'b1;
  int busy_rises = 0;
  int busy_rise_edge = 0;
  longint busy_low_cycles = 0;
  longint busy_low_run = 0;
  bit busy_previous = 1'b0;

  always @(negedge core_clk) begin
    int since_fall;
    int since_rise;
    bit capture_model;
    bit irq_model;
    bit busy_allowed;

    since_fall = int'(core_edge) - core_reset_fall_edge;
    since_rise = int'(core_edge) - core_reset_rise_edge;
    if (outputs_live) begin
      // scan_out shows the chains' last flops once they are stitched, so it is
      // not checked in functional mode
      if ($isunknown({irq, status_busy, status_capture, status_error}))
        fail("an interrupt or status output is unknown");
    end

    // Core reset: all four outputs low
    if ((core_reset_fall_edge > core_reset_rise_edge && since_fall >= 4) ||
        (core_reset_rise_edge > core_reset_fall_edge && since_rise <= 2 && core_reset_rise_edge >= 0))
      if ({irq, status_busy, status_capture, status_error} !== 4'b0000)
        fail($sformatf("irq/status outputs %b during the core reset", {irq, status_busy, status_capture,
                                                                       status_error}));

    if (status_busy)
      busy_seen = 1'b1;
    if (irq)
      irq_seen = 1'b1;
    if (status_busy && !busy_previous) begin
      busy_rises++;
      busy_rise_edge = int'(core_edge);
    end
    if (!status_busy && busy_rises > 0)
      busy_low_run++;
    if (status_busy && !busy_previous && busy_rises > 1)
      busy_low_cycles += busy_low_run;
    if (status_busy)
      busy_low_run = 0;
    busy_previous = status_busy;

    // A register write takes effect before its response, so the model and the
    // outputs may disagree until it completes
    if (outputs_live && status_checks && !model_in_reset && !axi_write_pending) begin
      capture_model = model_capturing();
      capture_stable = (capture_model == capture_previous) ? capture_stable + 1 : 0;
      capture_previous = capture_model;
      if (capture_stable >= SETTLE_CYCLES && status_capture !== capture_model)
        fail($sformatf("status_capture is %b, expected %b", status_capture, capture_model));

      error_stable = (expected_error == error_previous) ? error_stable + 1 : 0;
      error_previous = expected_error;
      if (error_stable >= SETTLE_CYCLES && status_error !== expected_error)
        fail($sformatf("status_error is %b, expected %b (IRQ_STATUS.ERROR)", status_error, expected_error));

      // irq is only predictable while CLEAR_DONE and SAMPLE_DONE are masked
      irq_model = shadow_irq_enable[2] && expected_error;
      irq_stable = (irq_model == irq_expected_previous) ? irq_stable + 1 : 0;
      irq_expected_previous = irq_model;
      if (shadow_irq_enable[1:0] == 0 && irq_stable >= SETTLE_CYCLES && irq !== irq_model)
        fail($sformatf("irq is %b, expected %b from IRQ_STATUS.ERROR %b and IRQ_ENABLE 0x%0h", irq, irq_model,
                       expected_error, shadow_irq_enable));

      busy_allowed = ready_order.size() > 0 || draining;
      busy_stable = (busy_allowed == busy_allowed_previous) ? busy_stable + 1 : 0;
      busy_allowed_previous = busy_allowed;
      if (busy_stable >= SETTLE_CYCLES && !busy_allowed && status_busy)
        fail("status_busy is high with no ready sample");
    end else begin
      capture_stable = 0;
      error_stable = 0;
      irq_stable = 0;
      busy_stable = 0;
    end
  end

  // AXI protocol and reset checks
  bit   b_pending = 1'b0;
  bit   r_pending = 1'b0;
  logic [1:0] b_last;
  logic [1:0] r_last;
  logic [31:0] r_data_last;

  always @(negedge axi_clk) begin
    int since_fall;
    int since_rise;
    since_fall = int'(axi_edge) - axi_reset_fall_edge;
    since_rise = int'(axi_edge) - axi_reset_rise_edge;
    if (outputs_live && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                    s_axi_rvalid, s_axi_rresp, s_axi_rdata}))
      fail("an AXI output is unknown");
    if ((axi_reset_fall_edge > axi_reset_rise_edge && since_fall >= 3) ||
        (axi_reset_rise_edge > axi_reset_fall_edge && since_rise <= 2 && axi_reset_rise_edge >= 0))
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI ready/valid outputs %b during the AXI reset", {s_axi_awready, s_axi_wready,
                                                                           s_axi_arready, s_axi_bvalid,
                                                                           s_axi_rvalid}));
    if (axi_rst_n && b_pending && (!s_axi_bvalid || s_axi_bresp !== b_last))
      fail("BVALID or BRESP changed before the response was accepted");
    if (axi_rst_n && r_pending && (!s_axi_rvalid || s_axi_rresp !== r_last || s_axi_rdata !== r_data_last))
      fail("RVALID, RRESP or RDATA changed before the response was accepted");
    if (outputs_live && s_axi_bvalid && s_axi_rvalid)
      fail("BVALID and RVALID high together");
    b_pending = axi_rst_n && s_axi_bvalid && !s_axi_bready;
    r_pending = axi_rst_n && s_axi_rvalid && !s_axi_rready;
    b_last = s_axi_bresp;
    r_last = s_axi_rresp;
    r_data_last = s_axi_rdata;
  end

  // Reset drivers
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_fall_edge = int'(core_edge);
    model_core_reset_assert();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_reset_rise_edge = int'(core_edge);
    model_core_reset_release();
  endtask

  task automatic axi_reset_assert();
    axi_rst_n = 1'b0;
    axi_reset_fall_edge = int'(axi_edge);
    model_disable();
    shadow_defaults();
  endtask

  task automatic axi_reset_release();
    axi_rst_n = 1'b1;
    axi_reset_rise_edge = int'(axi_edge);
  endtask

  // Firmware sequences
  task automatic program_settings_body(input int region, input logic [7:0] enable_mask);
    for (int s = 0; s < 8; s++)
      write_register(ADDR_SETTING + 16'(4 * s), settings_mem[region * 9 + s]);
    write_register(ADDR_MAX_ITER, settings_mem[region * 9 + 8]);
    write_register(ADDR_SETTING_ENABLE, {24'b0, enable_mask});
  endtask

  task automatic clear_histograms_body();
    logic [31:0] data;
    int polls;
    write_register(ADDR_COMMAND, 32'h1);
    polls = 0;
    do begin
      read_register(ADDR_IRQ_STATUS, data);
      polls++;
      if (polls > 200) begin
        fail("histogram clear: no CLEAR_DONE");
        break;
      end
    end while (!data[0]);
    write_register(ADDR_IRQ_STATUS, IRQ_CLEAR_DONE);
    read_register(ADDR_STATUS, data);
    check(!data[2], "STATUS.CLEARING still set after CLEAR_DONE");
    for (int w = 0; w < 256; w++) begin
      expected_iter_hist[w] = 0;
      touched_iter[w] = 1'b0;
    end
    for (int w = 0; w < 2048; w++) begin
      expected_traj_hist[w] = 0;
      touched_traj[w] = 1'b0;
    end
  endtask

  // Wait until the taps are done and the monitor holds no sample
  task automatic wait_idle_body(input int limit_cycles = 200000);
    logic [31:0] data;
    int quiet;
    int start;
    wait_taps_idle();
    start = int'(core_edge);
    forever begin
      quiet = 0;
      while (quiet < 16) begin
        core_step();
        quiet = (status_busy || status_capture) ? 0 : quiet + 1;
        if (int'(core_edge) - start > limit_cycles)
          break;
      end
      read_register(ADDR_STATUS, data);
      if ((data & 32'h1B) == 0)
        break;
      if (int'(core_edge) - start > limit_cycles) begin
        fail($sformatf("monitor not idle after %0d cycles (STATUS 0x%0h)", limit_cycles, data));
        break;
      end
    end
    // Let the last results reach the histograms
    core_wait(64);
    model_release_all();
  endtask

  task automatic enable_monitor(input int interval);
    write_register(ADDR_SAMPLE_INTERVAL, interval);
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic disable_monitor();
    write_register(ADDR_CTRL, 32'h0);
  endtask

  task automatic check_counters_body(input string label);
    logic [31:0] pairs;
    expect_register({label, " SAMPLES"}, ADDR_SAMPLES, 32'(expected_samples));
    expect_register({label, " DROPS"}, ADDR_DROPS, 32'(expected_drops));
    expect_register({label, " TAP_ERRORS"}, ADDR_TAP_ERRORS, 32'(expected_tap_errors));
    expect_register({label, " MISCORRECTIONS"}, ADDR_MISCORRECTIONS, 32'(expected_miscorrections));
    expect_register({label, " ITER_PAIRS"}, ADDR_ITER_PAIRS, 32'(expected_iter_pairs));
    expect_register({label, " ITER_CYCLES"}, ADDR_ITER_CYCLES, 32'(expected_iter_cycles));
  endtask

  // Compare histogram words of the given settings, up to a number of
  // trajectory rows (iterations) for each
  task automatic check_histograms_body(input string label, input logic [7:0] settings, input int rows);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < 8; s++) begin
      if (!settings[s])
        continue;
      for (int bin = 0; bin < 32; bin++) begin
        read_register(ADDR_ITER_HIST + 16'(4 * (s * 32 + bin)), data);
        check_count++;
        if (data !== expected_iter_hist[s * 32 + bin]) begin
          fail($sformatf("%s ITER_HIST setting %0d bin %0d (word %0d) is %0d, expected %0d", label, s, bin,
                         s * 32 + bin, data, expected_iter_hist[s * 32 + bin]));
          mismatches++;
        end
      end
      for (int word = s * 256; word < s * 256 + rows * 8; word++) begin
        read_register(ADDR_TRAJ_HIST + 16'(4 * word), data);
        check_count++;
        if (data !== expected_traj_hist[word]) begin
          fail($sformatf("%s TRAJ_HIST setting %0d iteration %0d log bin %0d (word %0d) is %0d, expected %0d",
                         label, s, (word % 256) / 8 + 1, word % 8, word, data, expected_traj_hist[word]));
          mismatches++;
        end
      end
    end
    $display("%s: histograms of settings 0x%02h compared (%0d rows), %0d mismatches", label, settings, rows,
             mismatches);
  endtask

  // Long firmware sequences run in one process, so each exists once in the
  // compiled bench
  localparam int SERVICE_WAIT_IDLE = 0;
  localparam int SERVICE_CHECK_HISTOGRAMS = 1;
  localparam int SERVICE_CHECK_CUT = 2;
  localparam int SERVICE_CHECK_COUNTERS = 3;
  localparam int SERVICE_CLEAR = 4;
  localparam int SERVICE_PROGRAM = 5;

  typedef struct {
    int    command;
    string label;
    int    arguments [5];
  } service_t;

  service_t service_queue [$];
  int service_issued = 0;
  int service_done = 0;

  task automatic run_service(input int command, input string label, input int a = 0, input int b = 0,
                             input int c = 0, input int d = 0, input int e = 0);
    service_t request;
    int ticket;
    request.command = command;
    request.label = label;
    request.arguments[0] = a;
    request.arguments[1] = b;
    request.arguments[2] = c;
    request.arguments[3] = d;
    request.arguments[4] = e;
    ticket = service_issued;
    service_queue.push_back(request);
    service_issued++;
    wait (service_done > ticket);
  endtask

  initial begin : service_process
    service_t request;
    forever begin
      wait (service_issued > service_done);
      request = service_queue.pop_front();
      case (request.command)
        SERVICE_WAIT_IDLE: wait_idle_body(request.arguments[0]);
        SERVICE_CHECK_HISTOGRAMS: check_histograms_body(request.label, 8'(request.arguments[0]), request.arguments[1]);
        SERVICE_CHECK_CUT: check_histograms_cut_body(request.label, 8'(request.arguments[0]), request.arguments[1],
                                                     request.arguments[2], request.arguments[3],
                                                     request.arguments[4]);
        SERVICE_CHECK_COUNTERS: check_counters_body(request.label);
        SERVICE_CLEAR: clear_histograms_body();
        SERVICE_PROGRAM: program_settings_body(request.arguments[0], 8'(request.arguments[1]));
        default: fail("bench: unknown service");
      endcase
      service_done++;
    end
  end

  task automatic wait_idle(input int limit_cycles = 200000);
    run_service(SERVICE_WAIT_IDLE, "", limit_cycles);
  endtask

  task automatic check_histograms(input string label, input logic [7:0] settings, input int rows);
    run_service(SERVICE_CHECK_HISTOGRAMS, label, int'(settings), rows);
  endtask

  task automatic check_histograms_cut(input string label, input logic [7:0] settings, input int rows,
                                      input int cut_codeword, input int cut_setting, input int cut_max_iter);
    run_service(SERVICE_CHECK_CUT, label, int'(settings), rows, cut_codeword, cut_setting, cut_max_iter);
  endtask

  task automatic check_counters(input string label);
    run_service(SERVICE_CHECK_COUNTERS, label);
  endtask

  task automatic clear_histograms();
    run_service(SERVICE_CLEAR, "");
  endtask

  task automatic program_settings(input int region, input logic [7:0] enable_mask);
    run_service(SERVICE_PROGRAM, "", region, int'(enable_mask));
  endtask

  // Start of every run
  task automatic start_run();
    shadow_defaults();
    reset_expected_counters();
    for (int s = 0; s < 2; s++)
      slot_state[s] = SLOT_FREE;
    core_wait(4);
    core_reset_fall_edge = 0;
    axi_reset_fall_edge = 0;
    core_wait(10);
    @(posedge axi_clk);
    #(drive_ns);
    axi_reset_release();
    core_reset_release();
    core_wait(8);
    outputs_live = 1'b1;
  endtask

  task automatic watchdog(input int limit_us);
    #(limit_us * 1000.0 * period_ns);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    finish_run();
  endtask

  // Helpers for the tests
  function automatic int max_rows(input int region);
    int rows;
    rows = int'(settings_mem[region * 9 + 8][4:0]) + 1;
    return (rows > 32) ? 32 : rows;
  endfunction

  // A codeword whose enabled passes all converge without miscorrection, so
  // a flipped decision bit turns every pass into a miscorrection
  function automatic int flippable_codeword(input int region, input logic [7:0] settings, input int min_bin = 1);
    for (int k = 0; k < region_codewords[region]; k++) begin
      bit usable;
      int codeword;
      codeword = first_codeword(region) + k;
      usable = 1'b1;
      for (int s = 0; s < 8; s++)
        if (settings[s]) begin
          int bin;
          bin = pass_bin(codeword, s, set_max_iter(codeword));
          if (bin < min_bin || result_line(codeword, s)[5])
            usable = 1'b0;
        end
      if (usable)
        return codeword;
    end
    return -1;
  endfunction

  task automatic wait_for_busy(input string what, input int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    while (!status_busy) begin
      core_step();
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%s: status_busy did not rise in %0d cycles", what, limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_llr_beats(input int count);
    while (llr_beats_driven < count)
      core_step();
  endtask

  task automatic expect_status(input string what, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    check_value({what, " STATUS"}, data & mask, expected);
  endtask

  // Histogram comparison with one pass cut by a core reset: the pass may have
  // binned any first iterations of its trajectory, and its result only if all
  task automatic check_histograms_cut_body(input string label, input logic [7:0] settings, input int rows,
                                      input int cut_codeword, input int cut_setting, input int cut_max_iter);
    logic [31:0] actual_iter [32];
    logic [31:0] actual_traj [256];
    logic [31:0] data;
    int bin;
    int iterations;
    int binned;
    bit result_binned;
    bit consistent;

    for (int s = 0; s < 8; s++)
      if (settings[s] && s != cut_setting)
        check_histograms_body(label, 8'(1 << s), rows);
    for (int b = 0; b < 32; b++) begin
      read_register(ADDR_ITER_HIST + 16'(4 * (cut_setting * 32 + b)), data);
      actual_iter[b] = data;
    end
    for (int w = 0; w < rows * 8; w++) begin
      read_register(ADDR_TRAJ_HIST + 16'(4 * (cut_setting * 256 + w)), data);
      actual_traj[w] = data;
    end

    bin = pass_bin(cut_codeword, cut_setting, cut_max_iter);
    iterations = pass_iterations(cut_codeword, cut_setting, cut_max_iter);
    binned = 0;
    while (binned < iterations) begin
      int word;
      word = binned * 8 + log_bin(unsatisfied(cut_codeword, cut_setting, binned + 1));
      if (actual_traj[word] != expected_traj_hist[cut_setting * 256 + word] + 1)
        break;
      binned++;
    end
    result_binned = actual_iter[bin] == expected_iter_hist[cut_setting * 32 + bin] + 1;
    consistent = !result_binned || binned == iterations;
    for (int b = 0; b < 32; b++)
      if (actual_iter[b] != expected_iter_hist[cut_setting * 32 + b] + ((b == bin && result_binned) ? 1 : 0))
        consistent = 1'b0;
    for (int w = 0; w < rows * 8; w++) begin
      bit cut_word;
      cut_word = (w / 8) < binned && (w % 8) == log_bin(unsatisfied(cut_codeword, cut_setting, w / 8 + 1));
      if (actual_traj[w] != expected_traj_hist[cut_setting * 256 + w] + (cut_word ? 1 : 0)) begin
        consistent = 1'b0;
        $display("  %s TRAJ_HIST setting %0d iteration %0d log bin %0d is %0d, expected %0d (+%0d)", label,
                 cut_setting, w / 8 + 1, w % 8, actual_traj[w], expected_traj_hist[cut_setting * 256 + w],
                 cut_word ? 1 : 0);
      end
    end
    check(consistent, $sformatf("%s: setting %0d histograms hold more than the passes before the reset and the first iterations of the cut pass",
                                label, cut_setting));
    $display("%s: the pass cut by the core reset binned %0d of %0d iterations%s", label, binned, iterations,
             result_binned ? " and its result" : "");
  endtask

  // basic
  task automatic test_basic();
    logic [7:0] settings;
    logic [31:0] data;
    int count;
    int flipped;

    load_set("basic", 0);
    count = region_codewords[0];
    settings = enable_mem[0][7:0];
    clear_histograms();
    program_settings(0, settings);
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);

    // Every codeword sampled, each finished before the next
    enable_monitor(1);
    for (int k = 0; k < count; k++) begin
      void'(send_sample(k, 2 + 13 * k, 3 + k));
      wait_idle();
    end
    check_counters("basic, interval 1");

    // Interval 3: one start in three is sampled, every codeword has decisions
    disable_monitor();
    enable_monitor(3);
    for (int group = 0; group < 2; group++) begin
      for (int i = 0; i < 3; i++) begin
        int codeword;
        int tag;
        int start;
        codeword = (group * 3 + i + 1) % count;
        tag = llr_next_tag;
        start = send_llr(codeword, BEATS, 5);
        send_dec(codeword, tag, start + BEATS, 7);
      end
      wait_idle();
    end
    check_counters("basic, interval 3");

    // A flipped decision bit makes converged passes miscorrections
    flipped = flippable_codeword(0, settings);
    if (flipped < 0)
      $display("basic: no codeword converges under every setting, flipped decisions not tried");
    else begin
      void'(send_sample(flipped, 4, 0, 64 * 37 + 21));
      wait_idle();
    end

    // A sample with no setting enabled is counted and released at once.
    // Interval 1 makes the next start due whatever the count so far.
    disable_monitor();
    enable_monitor(1);
    write_register(ADDR_IRQ_STATUS, IRQ_SAMPLE_DONE);
    write_register(ADDR_SETTING_ENABLE, 0);
    void'(send_sample(0, 4));
    wait_idle();
    read_register(ADDR_IRQ_STATUS, data);
    check(data[1], "SAMPLE_DONE not set by a sample with no enabled setting");
    write_register(ADDR_SETTING_ENABLE, {24'b0, settings});
    test_readout_overlap(settings);

    check_counters("basic");
    check_histograms("basic", settings, max_rows(0));
    expect_status("basic, idle", 32'h1F, 32'h0);
    read_register(ADDR_IRQ_STATUS, data);
    check_value("basic IRQ_STATUS", data, IRQ_SAMPLE_DONE);
  endtask

  // Captures during read-out
  // Each sample is captured into the free slot while the sample before it runs
  // its two passes. Its LLR codeword starts at a swept offset from the expected
  // read-out of the first pass and its decision codeword likewise in the second,
  // so decision-word reads of the read-out are refused and repeated.
  localparam int OVERLAP_SAMPLES = 13;
  localparam int OVERLAP_STEP = 16;
  localparam int READOUT_LATENCY = 44;

  task automatic wait_busy_rises(input int count, output int rise_edge);
    int cycles;
    cycles = 0;
    while (busy_rises < count && cycles < 20000) begin
      core_step();
      cycles++;
    end
    check(busy_rises >= count, $sformatf("read-out overlap: busy period %0d did not start", count));
    rise_edge = busy_rise_edge;
  endtask

  function automatic int readout_start(input int rise_edge, input int codeword, input int setting);
    return rise_edge + BEATS + ITERATION_CYCLES * pass_iterations(codeword, setting, effective_max_iter()) +
           READOUT_LATENCY;
  endfunction

  task automatic test_readout_overlap(input logic [7:0] settings);
    int victims [$];
    int enabled [$];
    logic [7:0] mask;
    int base;
    int running;
    int rise_edge;

    // Two passes a sample, on the first two settings of the set
    mask = '0;
    for (int s = 0; s < 8; s++)
      if (settings[s] && enabled.size() < 2) begin
        enabled.push_back(s);
        mask[s] = 1'b1;
      end
    for (int k = 0; k < region_codewords[0]; k++) begin
      int codeword;
      codeword = first_codeword(0) + k;
      if (enabled.size() == 2 && pass_bin(codeword, enabled[0], effective_max_iter()) != 0 &&
          pass_bin(codeword, enabled[1], effective_max_iter()) != 0 && !result_line(codeword, enabled[0])[5] &&
          !result_line(codeword, enabled[1])[5])
        victims.push_back(codeword);
    end
    check(victims.size() >= 2, "read-out overlap: the basic set needs two codewords converging under two settings");
    if (victims.size() < 2)
      return;
    write_register(ADDR_SETTING_ENABLE, {24'b0, mask});

    base = busy_rises;
    running = victims[0];
    void'(send_sample(running, 4));
    wait_busy_rises(base + 1, rise_edge);
    for (int k = 1; k <= OVERLAP_SAMPLES; k++) begin
      int codeword;
      int tag;
      int start;
      int offset;

      codeword = victims[k % victims.size()];
      offset = (k - 1) * OVERLAP_STEP - BEATS;

      // LLR codeword over the first read-out
      while (int'(core_edge) < readout_start(rise_edge, running, enabled[0]) + offset)
        core_step();
      tag = llr_next_tag;
      start = send_llr(codeword, BEATS, 0);
      if (test_verbose)
        $display("  read-out overlap: sample %0d at offset %0d", k, offset);

      // Decision codeword over the second
      wait_busy_rises(base + 2, rise_edge);
      wait_llr_beats(start + BEATS);
      offset += OVERLAP_STEP / 2;
      while (int'(core_edge) < readout_start(rise_edge, running, enabled[1]) + offset)
        core_step();
      send_dec(codeword, tag, start + BEATS, 0);

      // The sample before is done once this one starts
      base += 2;
      wait_busy_rises(base + 1, rise_edge);
      model_release_oldest();
      running = codeword;
    end
    wait_idle();
    check_counters("basic, captures during read-out");
    write_register(ADDR_SETTING_ENABLE, {24'b0, settings});
  endtask

  // workload
  int workload_done = 0;

  task automatic sample_done_watcher();
    logic [31:0] data;
    forever begin
      wait (irq === 1'b1);
      read_register(ADDR_IRQ_STATUS, data);
      if (data[1]) begin
        write_register(ADDR_IRQ_STATUS, IRQ_SAMPLE_DONE);
        model_release_oldest();
        workload_done++;
      end else
        fail($sformatf("irq high with IRQ_STATUS 0x%0h and only SAMPLE_DONE enabled", data));
      core_wait(6);
    end
  endtask

  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] pairs;
    int count;
    int passes;
    real per_iteration;
    real gap;

    load_set("workload", 0);
    count = region_codewords[0];
    clear_histograms();
    program_settings(0, 8'hFF);
    write_register(ADDR_IRQ_ENABLE, IRQ_SAMPLE_DONE);
    enable_monitor(2);
    fork
      sample_done_watcher();
    join_none

    // Every other codeword is due. A due codeword is sent once a slot is free,
    // so one sample always waits behind the running one.
    busy_rises = 0;
    busy_low_cycles = 0;
    for (int k = 0; k < count; k++) begin
      int tag;
      int start;
      while (model_full_slots() > 1)
        core_step();
      tag = llr_next_tag;
      start = send_llr(k, BEATS, 2);
      void'(send_llr((k + 1) % count, BEATS, 0));
      send_dec(k, tag, start + BEATS, 10);
      send_dec((k + 1) % count, tag + 1, start + 2 * BEATS, 10);
      wait_taps_idle();
    end
    while (workload_done < count)
      core_step();
    wait_idle();

    passes = count * 8;
    check_value("workload samples binned", workload_done, count);
    check_counters("workload");
    check_histograms("workload", 8'hFF, max_rows(0));

    read_register(ADDR_ITER_CYCLES, cycles);
    read_register(ADDR_ITER_PAIRS, pairs);
    check(pairs != 0, "workload: no iteration pairs counted");
    per_iteration = (pairs == 0) ? 0.0 : real'(cycles) / real'(pairs);
    gap = real'(busy_low_cycles) / real'(passes - 1);
    $display("FIGURE cycles_per_iteration %0.1f", per_iteration);
    $display("FIGURE lanes 64");
    $display("FIGURE pass_gap_cycles %0.1f", gap);
    $display("workload: %0d passes, %0d busy periods, %0d iteration pairs", passes, busy_rises, pairs);
  endtask

  // core_reset
  task automatic test_core_reset();
    logic [31:0] data;
    int start;
    int tag;
    int cut_codeword;
    int release_beats [3];

    load_set("short", 0);
    clear_histograms();
    program_settings(0, 8'h01);
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
    enable_monitor(1);

    // Reset during a pass and during the capture of the next sample
    cut_codeword = 0;
    void'(send_sample(cut_codeword, 4));
    wait_for_busy("core_reset");
    core_wait(120);
    tag = llr_next_tag;
    start = send_llr(1, BEATS, 0);
    send_dec(1, tag, start + BEATS, 3);
    wait_llr_beats(start + 30);
    check(status_capture === 1'b1, "status_capture low while a due codeword is captured");
    core_reset_assert();
    core_wait(6);

    read_register(ADDR_SAMPLES, data, SLVERR);
    write_register(ADDR_DROPS, 32'h5, 4'hF, SLVERR);
    read_register(ADDR_ITER_HIST, data, SLVERR);
    write_register(ADDR_TRAJ_HIST, 32'h1234, 4'hF, SLVERR);
    read_register(ADDR_IRQ_STATUS, data, SLVERR);
    expect_register("CTRL during the core reset", ADDR_CTRL, 32'h1);
    expect_register("SETTING_ENABLE during the core reset", ADDR_SETTING_ENABLE, 32'h1);

    // Release, then a core-side read presented in the first AXI cycle
    @(posedge axi_clk);
    #(drive_ns);
    core_reset_release();
    read_register(ADDR_SAMPLES, data);
    $display("core_reset: read in the first AXI cycle decided at core edge %0d after the release",
             int'(last_decision_edge) - core_reset_rise_edge);
    check_value("SAMPLES in the first cycle after the core reset", data, 0);
    expect_register("SAMPLES after the core reset", ADDR_SAMPLES, 0);
    expect_register("DROPS after the core reset", ADDR_DROPS, 0);
    expect_register("ITER_PAIRS after the core reset", ADDR_ITER_PAIRS, 0);
    expect_register("IRQ_STATUS after the core reset", ADDR_IRQ_STATUS, 0);
    wait_taps_idle();
    expect_status("core_reset, after the reset", 32'h1F, 32'h0);

    // Traffic after the reset bins normally
    void'(send_sample(1, 5, 4));
    void'(send_sample(0, 9, 80));
    wait_idle();
    check_counters("core_reset, after one reset");
    check_histograms_cut("core_reset", 8'h01, max_rows(0), cut_codeword, 0, set_max_iter(0));

    // Releases at several points of a running stream: before a sof, mid-codeword, near its end
    write_register(ADDR_SAMPLE_INTERVAL, 4);
    release_beats[0] = -10;
    release_beats[1] = 36;
    release_beats[2] = 69;
    for (int point = 0; point < 3; point++) begin
      int starts [10];
      for (int c = 0; c < 10; c++) begin
        tag = llr_next_tag;
        starts[c] = send_llr(c % 2, BEATS, 40);
        send_dec(c % 2, tag, starts[c] + BEATS, 2);
      end
      wait_llr_beats(starts[1] + 10);
      core_reset_assert();
      if (release_beats[point] < 0) begin
        wait_llr_beats(starts[2]);
        core_wait(40 + release_beats[point]);
      end else
        wait_llr_beats(starts[2] + release_beats[point]);
      if (point == 0) begin
        read_register(ADDR_DROPS, data, SLVERR);
        write_register(ADDR_SAMPLES, 32'h77, 4'hF, SLVERR);
      end
      core_reset_release();
      wait_idle();
      check_counters($sformatf("core_reset, release point %0d", point));
    end
    check_histograms_cut("core_reset", 8'h01, max_rows(0), cut_codeword, 0, set_max_iter(0));
  endtask

  // axi_reset
  task automatic axi_reset_pulse();
    @(posedge axi_clk);
    #(drive_ns);
    draining = 1'b1;
    axi_reset_assert();
    repeat (8) axi_step();
    axi_reset_release();
  endtask

  // The running pass ends and is binned, no other starts, the slots empty
  task automatic wait_drained(input string what, input int passes);
    int quiet;
    quiet = 0;
    while (quiet < 2000) begin
      core_step();
      quiet = status_busy ? 0 : quiet + 1;
    end
    expect_status({what, ", drained"}, 32'h1F, 32'h0);
    draining = 1'b0;
    model_commit_drain(passes);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    int unsigned decision_edge;
    int start;
    logic [7:0] settings;
    longint drops;

    load_set("basic", 0);
    settings = enable_mem[0][7:0];
    clear_histograms();
    program_settings(0, settings);
    write_register(ADDR_IRQ_ENABLE, 32'h7);
    enable_monitor(1);

    // Two ready samples, the first one running its first pass
    void'(send_sample(0, 4));
    void'(send_sample(5, 4, 90));
    wait_taps_idle();
    check_value("axi_reset ready samples", ready_order.size(), 2);
    wait_for_busy("axi_reset");
    core_wait(60);

    // AXI reset, then a read presented in the first cycle after it
    axi_reset_pulse();
    axi_read_raw(ADDR_CTRL, 0, data, response, decision_edge);
    check_value("CTRL response in the first cycle after the AXI reset", response, OKAY);
    check_value("CTRL in the first cycle after the AXI reset", data, 0);
    check(int'(decision_edge) >= core_edge_of_axi(axi_reset_rise_edge + 4),
          $sformatf("AXI read accepted at AXI edge %0d after the AXI reset",
                    (int'(decision_edge) + 1) / 2 - axi_reset_rise_edge));
    expect_register("SAMPLE_INTERVAL after the AXI reset", ADDR_SAMPLE_INTERVAL, 16);
    expect_register("MAX_ITER after the AXI reset", ADDR_MAX_ITER, 8);
    expect_register("SETTING_ENABLE after the AXI reset", ADDR_SETTING_ENABLE, 1);
    expect_register("IRQ_ENABLE after the AXI reset", ADDR_IRQ_ENABLE, 0);
    expect_register("SETTING_0 after the AXI reset", ADDR_SETTING, 32'h1F08);
    expect_register("SAMPLES kept through the AXI reset", ADDR_SAMPLES, 32'(expected_samples));

    // Beats while disabled count nothing
    void'(send_llr(1, 40, 3));
    void'(send_llr(0, BEATS + 2, 0));
    wait_taps_idle();
    wait_drained("axi_reset, ready sample", 1);

    // AXI reset during a capture: the capture goes without a drop
    program_settings(0, 8'h01);
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
    enable_monitor(1);
    void'(send_sample(0, 4));
    wait_taps_idle();
    wait_for_busy("axi_reset");
    core_wait(40);
    start = send_llr(1, BEATS, 0);
    wait_llr_beats(start + 20);
    check(status_capture === 1'b1, "status_capture low while a due codeword is captured");
    drops = expected_drops;
    axi_reset_pulse();
    wait_taps_idle();
    wait_drained("axi_reset, capture", 1);
    check_value("axi_reset drops after a discarded capture", expected_drops, drops);

    // Enable in the middle of a codeword: only later codewords are taken
    program_settings(0, settings);
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
    start = send_llr(1, BEATS, 0);
    wait_llr_beats(start + 10);
    enable_monitor(1);
    check(llr_beats_driven < start + BEATS - 4, "bench: the enable landed after the codeword");
    wait_taps_idle();
    void'(send_sample(0, 6, 5));
    wait_idle();
    void'(send_sample(5, 3, 5));
    wait_idle();
    check_counters("axi_reset");
    check_histograms("axi_reset", settings, max_rows(0));
  endtask

  // axi_clk edge k is core_clk edge 2k - 1
  function automatic int core_edge_of_axi(input int axi_edge_number);
    return axi_edge_number * 2 - 1;
  endfunction

  // slots
  task automatic test_slots();
    int interval_base_drops;
    int interval_base_ready;
    int starts [10];
    int tags [10];

    load_set("short", 0);
    clear_histograms();
    program_settings(0, 8'h01);
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
    enable_monitor(1);

    // Third due sample while one runs and one is ready
    void'(send_sample(1, 4));
    void'(send_sample(0, 4, 80));
    void'(send_sample(1, 4, 80));
    wait_taps_idle();
    check_value("slots: drops with both slots full", expected_drops, 1);
    expect_status("slots, both full", 32'h1B, 32'h19);
    wait_idle();
    check_counters("slots, both full");

    // Interval equal to the decision latency: every other due sample is binned.
    // Slots are released on SAMPLE_DONE, as the samples overlap.
    disable_monitor();
    write_register(ADDR_IRQ_STATUS, IRQ_SAMPLE_DONE);
    write_register(ADDR_IRQ_ENABLE, IRQ_SAMPLE_DONE);
    fork
      sample_done_watcher();
    join_none
    enable_monitor(2);
    interval_base_drops = model_drop_events;
    interval_base_ready = model_ready_events;
    for (int c = 0; c < 10; c++) begin
      tags[c] = llr_next_tag;
      starts[c] = send_llr(c % 2, BEATS, 100);
    end
    for (int c = 0; c < 10; c++)
      if (c < 8)
        send_dec(c % 2, tags[c], starts[c + 2] + 10, 0);
      else
        send_dec(c % 2, tags[c], starts[9] + BEATS, 10);
    wait_idle();
    check_value("slots: samples binned at an interval equal to the latency",
                model_ready_events - interval_base_ready, 3);
    check_value("slots: samples dropped at an interval equal to the latency",
                model_drop_events - interval_base_drops, 2);
    check_counters("slots");
    check_histograms("slots", 8'h01, max_rows(0));
  endtask

  // tap_errors
  task automatic test_tap_errors();
    logic [31:0] data;
    int start;
    int tag;
    int next;

    load_set("short", 0);
    clear_histograms();
    program_settings(0, 8'h01);
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
    enable_monitor(1);

    // Early sof on the LLR tap cuts a captured codeword
    void'(send_llr(0, 40, 0));
    void'(send_sample(1, 4));
    wait_idle();
    check_counters("tap_errors, early LLR sof");

    // Extra beats on both taps: one error a codeword, the sample still counts
    tag = llr_next_tag;
    start = send_llr(0, BEATS + 2, 0);
    send_dec(0, tag, start + BEATS + 2, 4, BEATS + 1);
    wait_idle();
    check_counters("tap_errors, extra beats");

    // Malformed decisions for a waiting sample: never decoded, then a good sample
    busy_seen = 1'b0;
    tag = llr_next_tag;
    start = send_llr(0, BEATS, 2);
    send_dec(0, tag, start + BEATS, 4, 30);
    send_dec(1, tag - 1, start + BEATS, 0);
    wait_taps_idle();
    core_wait(700);
    check(!busy_seen, "a pass ran on a sample whose decision codeword was malformed");
    check_counters("tap_errors, malformed decisions");
    void'(send_sample(1, 4, 3));
    wait_idle();
    check_counters("tap_errors, good sample after malformed decisions");

    // A later decision tag starts first
    busy_seen = 1'b0;
    tag = llr_next_tag;
    start = send_llr(0, BEATS, 2);
    send_dec(1, tag + 3, start + BEATS, 4);
    send_dec(0, tag, start + BEATS, 2);
    wait_taps_idle();
    core_wait(700);
    check(!busy_seen, "a pass ran on a sample dropped for a later decision tag");
    void'(send_sample(1, 4, 3));
    wait_idle();
    check_counters("tap_errors, later decision tag");

    // LLR tag restart with a low tag waiting
    disable_monitor();
    enable_monitor(2);
    void'(send_llr(0, BEATS, 4, 5));
    void'(send_llr(1, BEATS, 0, 0));
    next = send_llr(1, BEATS, 0, 1);
    void'(send_llr(0, BEATS, 0, 2));
    send_dec(1, 0, next + BEATS, 4);
    send_dec(1, 1, next + BEATS, 0);
    send_dec(0, 2, next + BEATS, 0);
    wait_idle();
    check_counters("tap_errors, tag restart");

    // Framing is not checked while disabled
    disable_monitor();
    void'(send_llr(0, 30, 2));
    start = send_llr(1, BEATS + 3, 0);
    send_dec(0, 9, start, 0, 20);
    send_dec(0, 10, start, 0, BEATS + 2);
    wait_taps_idle();
    core_wait(20);
    check_counters("tap_errors, disabled");

    // ERROR clears on a write of 1
    read_register(ADDR_IRQ_STATUS, data);
    check_value("tap_errors IRQ_STATUS", data, IRQ_ERROR | IRQ_SAMPLE_DONE);
    check(irq === 1'b1, "irq low with IRQ_STATUS.ERROR set and enabled");
    write_register(ADDR_IRQ_STATUS, IRQ_ERROR);
    core_wait(SETTLE_CYCLES + 4);
    check(status_error === 1'b0 && irq === 1'b0, "status_error or irq still high after ERROR was cleared");
    check_histograms("tap_errors", 8'h01, max_rows(0));
  endtask

  // clear
  int unsigned clear_done_edge = 0;

  task automatic clear_done_watcher();
    wait (irq === 1'b1);
    clear_done_edge = core_edge;
  endtask

  task automatic test_clear();
    logic [7:0] settings;
    logic [31:0] data;
    logic [31:0] lower_iter [256];
    logic [31:0] lower_traj [2048];
    logic [31:0] before_iter [256];
    logic [31:0] before_traj [2048];
    int rows;
    int unsigned read_edge;
    int bad;

    load_set("short", 0);
    settings = enable_mem[0][7:0];
    rows = max_rows(0);
    clear_histograms();
    program_settings(0, settings);
    enable_monitor(1);

    // Old counts that must not survive the clear
    for (int s = 0; s < 8; s++) begin
      if (!settings[s])
        continue;
      for (int b = 0; b < 32; b++)
        write_register(ADDR_ITER_HIST + 16'(4 * (s * 32 + b)), 32'h4000_0000 + 32'(s * 32 + b));
      for (int w = s * 256; w < s * 256 + rows * 8; w++)
        write_register(ADDR_TRAJ_HIST + 16'(4 * w), 32'h4000_0000 + 32'(w));
    end

    // Clear while two samples update the histograms
    write_register(ADDR_IRQ_ENABLE, IRQ_CLEAR_DONE);
    void'(send_sample(0, 4));
    void'(send_sample(1, 4, 80));
    wait_for_busy("clear");
    core_wait(270);
    fork
      clear_done_watcher();
    join_none
    write_register(ADDR_COMMAND, 32'h1);
    write_register(ADDR_COMMAND, 32'h1);
    expect_status("clear, running", 32'h4, 32'h4);

    // Firmware reads during the clear are served after it
    read_register(ADDR_ITER_HIST + 16'(4 * pass_bin(0, 0, set_max_iter(0))), data);
    read_edge = core_edge;
    check(data < 32'h4000_0000, $sformatf("ITER_HIST read during the clear returned 0x%h", data));
    read_register(ADDR_TRAJ_HIST + 16'(4 * log_bin(unsatisfied(0, 0, 1))), data);
    check(data < 32'h4000_0000, $sformatf("TRAJ_HIST read during the clear returned 0x%h", data));
    while (irq !== 1'b1)
      core_step();
    check(int'(read_edge) + 6 >= int'(clear_done_edge),
          $sformatf("histogram read issued during the clear ended at core edge %0d, the clear at about %0d",
                    read_edge, clear_done_edge));
    read_register(ADDR_IRQ_STATUS, data);
    check_value("clear IRQ_STATUS", data & 32'h1, 1);
    write_register(ADDR_IRQ_STATUS, IRQ_CLEAR_DONE);
    core_wait(8);
    check(irq === 1'b0, "irq still high after CLEAR_DONE was cleared");
    for (int w = 0; w < 256; w++)
      expected_iter_hist[w] = 0;
    for (int w = 0; w < 2048; w++)
      expected_traj_hist[w] = 0;

    // A sample sent after the clear must be counted in full
    wait_idle();
    read_register(ADDR_IRQ_STATUS, data);
    check_value("IRQ_STATUS.CLEAR_DONE after the ignored second clear", data & 32'h1, 0);
    before_iter = expected_iter_hist;
    before_traj = expected_traj_hist;
    void'(send_sample(0, 4, 20));
    wait_idle();
    check_counters("clear");
    for (int w = 0; w < 256; w++)
      lower_iter[w] = expected_iter_hist[w] - before_iter[w];
    for (int w = 0; w < 2048; w++)
      lower_traj[w] = expected_traj_hist[w] - before_traj[w];

    // Upper bound: all three samples
    bad = 0;
    for (int s = 0; s < 8; s++) begin
      if (!settings[s])
        continue;
      for (int b = 0; b < 32; b++) begin
        int word;
        word = s * 32 + b;
        read_register(ADDR_ITER_HIST + 16'(4 * word), data);
        check_count++;
        if (data < lower_iter[word] || data > expected_iter_hist[word]) begin
          fail($sformatf("ITER_HIST word %0d after the clear is 0x%h, expected %0d to %0d", word, data,
                         lower_iter[word], expected_iter_hist[word]));
          bad++;
        end
      end
      for (int word = s * 256; word < s * 256 + rows * 8; word++) begin
        read_register(ADDR_TRAJ_HIST + 16'(4 * word), data);
        check_count++;
        if (data < lower_traj[word] || data > expected_traj_hist[word]) begin
          fail($sformatf("TRAJ_HIST word %0d after the clear is 0x%h, expected %0d to %0d", word, data,
                         lower_traj[word], expected_traj_hist[word]));
          bad++;
        end
      end
    end
    $display("clear: %0d words out of range after the clear", bad);
  endtask

  // axi
  // The data of the next write is offered in the cycle of a read's address
  // handshake, and its address only after the read data. The slave holds at
  // most one data beat, so a beat taken in that cycle must still be written.
  task automatic read_with_write_data(input logic [15:0] read_address, input logic [31:0] read_expected,
                                      input logic [15:0] write_address, input logic [31:0] write_value);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_done;
    bit write_done;
    bit ar_handshake;
    bit w_handshake;
    bit aw_handshake;
    bit r_handshake;
    bit b_handshake;
    int cycles;

    check(axi_issued == axi_served, "bench: AXI master busy at a read with write data");
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    read_done = 1'b0;
    write_done = 1'b0;
    cycles = 0;
    while (!write_done && cycles < 200) begin
      ar_handshake = s_axi_arvalid && s_axi_arready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      aw_handshake = s_axi_awvalid && s_axi_awready;
      r_handshake = s_axi_rvalid && s_axi_rready;
      b_handshake = s_axi_bvalid && s_axi_bready;
      if (r_handshake) begin
        data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
      if (b_handshake)
        write_response = s_axi_bresp;
      axi_step();
      cycles++;
      if (ar_handshake)
        s_axi_arvalid = 1'b0;
      if (w_handshake)
        s_axi_wvalid = 1'b0;
      if (aw_handshake)
        s_axi_awvalid = 1'b0;
      if (cycles == 1) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_value;
        s_axi_wstrb = 4'hF;
      end
      if (r_handshake) begin
        read_done = 1'b1;
        s_axi_rready = 1'b0;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_address;
      end
      if (b_handshake)
        write_done = 1'b1;
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;

    check(read_done, $sformatf("read 0x%04h with write data offered: no read data in 200 cycles", read_address));
    check(write_done, $sformatf("write 0x%04h with its data offered at a read: no response in 200 cycles",
                                write_address));
    if (read_done) begin
      check_value($sformatf("response of read 0x%04h with write data offered", read_address), read_response, OKAY);
      check_value($sformatf("read 0x%04h with write data offered", read_address), data, read_expected);
    end
    if (write_done) begin
      check_value($sformatf("response of write 0x%04h with its data offered at a read", write_address),
                  write_response, OKAY);
      note_register_write(write_address, write_value, 4'hF);
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [15:0] unmapped [12];
    logic [1:0] response;
    int unsigned decision_edge;

    // Reset values
    expect_register("ID", ADDR_ID, ID_VALUE);
    expect_register("CTRL", ADDR_CTRL, 0);
    expect_register("COMMAND", ADDR_COMMAND, 0);
    expect_register("STATUS", ADDR_STATUS, 0);
    expect_register("SAMPLE_INTERVAL", ADDR_SAMPLE_INTERVAL, 16);
    expect_register("MAX_ITER", ADDR_MAX_ITER, 8);
    expect_register("SETTING_ENABLE", ADDR_SETTING_ENABLE, 1);
    expect_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, 0);
    expect_register("IRQ_STATUS", ADDR_IRQ_STATUS, 0);
    for (int s = 0; s < 8; s++)
      expect_register($sformatf("SETTING_%0d", s), ADDR_SETTING + 16'(4 * s), 32'h1F08);
    for (int c = 0; c < 6; c++)
      expect_register($sformatf("counter 0x%0h", ADDR_SAMPLES + 16'(4 * c)), ADDR_SAMPLES + 16'(4 * c), 0);

    // Field widths
    write_register(ADDR_SAMPLE_INTERVAL, 32'hFFFF_FFFF);
    expect_register("SAMPLE_INTERVAL all ones", ADDR_SAMPLE_INTERVAL, 32'h0000_FFFF);
    write_register(ADDR_MAX_ITER, 32'hFFFF_FFFF);
    expect_register("MAX_ITER all ones", ADDR_MAX_ITER, 32'h1F);
    write_register(ADDR_SETTING_ENABLE, 32'hFFFF_FFFF);
    expect_register("SETTING_ENABLE all ones", ADDR_SETTING_ENABLE, 32'hFF);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_register("IRQ_ENABLE upper bits", ADDR_IRQ_ENABLE, 0);
    write_register(ADDR_SETTING + 16'd12, 32'hFFFF_FFFF);
    expect_register("SETTING_3 all ones", ADDR_SETTING + 16'd12, 32'h1F0F);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register("CTRL upper bits", ADDR_CTRL, 0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register("CTRL all ones", ADDR_CTRL, 1);
    write_register(ADDR_CTRL, 0);

    // Read-only, write-only and write-one-to-clear
    write_register(ADDR_ID, 32'h0);
    expect_register("ID after a write", ADDR_ID, ID_VALUE);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register("STATUS after a write", ADDR_STATUS, 0);
    write_register(ADDR_COMMAND, 32'h0);
    expect_register("COMMAND", ADDR_COMMAND, 0);
    write_register(ADDR_IRQ_STATUS, 32'h7);
    expect_register("IRQ_STATUS after writing ones", ADDR_IRQ_STATUS, 0);

    // Byte strobes
    write_register(ADDR_SETTING + 16'd4, 32'hFFFF_FFFF, 4'b0001);
    expect_register("SETTING_1 low byte", ADDR_SETTING + 16'd4, 32'h1F0F);
    write_register(ADDR_SETTING + 16'd4, 32'h0000_0000, 4'b0010);
    expect_register("SETTING_1 second byte", ADDR_SETTING + 16'd4, 32'h000F);
    write_register(ADDR_SETTING + 16'd4, 32'h0000_0000, 4'b0000);
    expect_register("SETTING_1 no strobes", ADDR_SETTING + 16'd4, 32'h000F);
    write_register(ADDR_SAMPLE_INTERVAL, 32'h0000_1234, 4'b0010);
    expect_register("SAMPLE_INTERVAL second byte", ADDR_SAMPLE_INTERVAL, 32'h12FF);
    write_register(ADDR_SAMPLES, 32'h1122_3344);
    write_register(ADDR_SAMPLES, 32'hAABB_CCDD, 4'b0101);
    expect_register("SAMPLES byte writes", ADDR_SAMPLES, 32'h11BB_33DD);
    write_register(ADDR_ITER_PAIRS, 32'hAABB_CCDD, 4'b1010);
    expect_register("ITER_PAIRS byte writes", ADDR_ITER_PAIRS, 32'hAA00_CC00);
    write_register(ADDR_ITER_HIST + 16'd20, 32'hCAFE_F00D);
    expect_register("ITER_HIST word 5", ADDR_ITER_HIST + 16'd20, 32'hCAFE_F00D);
    write_register(ADDR_ITER_HIST + 16'd20, 32'h0, 4'b0111, SLVERR);
    expect_register("ITER_HIST word 5 after a partial write", ADDR_ITER_HIST + 16'd20, 32'hCAFE_F00D);
    write_register(ADDR_TRAJ_HIST + 16'd8188, 32'h0BAD_BEEF);
    write_register(ADDR_TRAJ_HIST + 16'd8188, 32'h0, 4'b1000, SLVERR);
    expect_register("TRAJ_HIST word 2047", ADDR_TRAJ_HIST + 16'd8188, 32'h0BAD_BEEF);
    write_register(ADDR_ITER_HIST + 16'd1020, 32'h1357_9BDF);
    write_register(ADDR_TRAJ_HIST, 32'h2468_ACE0);
    expect_register("ITER_HIST word 255", ADDR_ITER_HIST + 16'd1020, 32'h1357_9BDF);
    expect_register("TRAJ_HIST word 0", ADDR_TRAJ_HIST, 32'h2468_ACE0);

    // Address before, after and with the data, with held responses
    for (int order = 0; order < 3; order++)
      for (int hold = 0; hold < 2; hold++) begin
        logic [31:0] value;
        value = 32'(order * 5 + hold * 2 + 1);
        write_register(ADDR_SETTING + 16'd8, value, 4'hF, OKAY, order, hold * 5);
        read_register(ADDR_SETTING + 16'd8, data, OKAY, hold * 7);
        check_value($sformatf("SETTING_2 written with order %0d", order), data, value & 32'h1F0F);
        write_register(ADDR_DROPS, value << 8, 4'hF, OKAY, order, hold * 3);
        read_register(ADDR_DROPS, data, OKAY, hold * 4);
        check_value($sformatf("DROPS written with order %0d", order), data, value << 8);
        write_register(ADDR_TRAJ_HIST + 16'(4 * (100 + order)), value << 16, 4'hF, OKAY, order, hold * 6);
        read_register(ADDR_TRAJ_HIST + 16'(4 * (100 + order)), data, OKAY, hold * 9);
        check_value($sformatf("TRAJ_HIST word %0d written with order %0d", 100 + order, order), data,
                    value << 16);
      end

    // Write data offered during a read
    write_register(ADDR_SETTING + 16'd8, 32'h0000_1A05);
    read_with_write_data(ADDR_SETTING + 16'd8, 32'h0000_1A05, ADDR_SETTING + 16'd8, 32'h0000_0C03);
    expect_register("SETTING_2 written with its data offered at a read", ADDR_SETTING + 16'd8, 32'h0000_0C03);

    // Address bits 1:0 are ignored
    axi_read_raw(ADDR_ID + 16'd2, 0, data, response, decision_edge);
    check_value("ID read at offset 2", data, ID_VALUE);

    // Unmapped addresses
    unmapped = '{16'h0024, 16'h003C, 16'h0060, 16'h007C, 16'h0098, 16'h0100, 16'h0144, 16'h0FFC, 16'h1400,
                 16'h1FFC, 16'h4000, 16'hFFFC};
    // Word 0 holds whatever the SRAM powered up with until it is written
    write_register(ADDR_ITER_HIST, 32'h5A5A_1234);
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, SLVERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register("SETTING_1 after unmapped writes", ADDR_SETTING + 16'd4, 32'h000F);
    expect_register("ITER_HIST word 0 after unmapped writes", ADDR_ITER_HIST, expected_iter_hist[0]);
    expect_register("TRAJ_HIST word 0 after unmapped writes", ADDR_TRAJ_HIST, 32'h2468_ACE0);
    expect_register("ID after unmapped writes", ADDR_ID, ID_VALUE);
    expect_register("CTRL after unmapped writes", ADDR_CTRL, 0);
    expect_register("SAMPLE_INTERVAL after unmapped writes", ADDR_SAMPLE_INTERVAL, 32'h12FF);
  endtask

  // saturation
  task automatic test_saturation();
    int codeword;
    int bin;
    int start;
    int tag;
    logic [15:0] counters [6];

    load_set("short", 0);
    clear_histograms();
    program_settings(0, 8'h01);
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
    codeword = flippable_codeword(0, 8'h01, 2);
    check(codeword >= 0, "saturation: the short set has no codeword converging after 2 or more iterations");
    if (codeword < 0)
      return;
    bin = pass_bin(codeword, 0, set_max_iter(codeword));

    counters = '{ADDR_SAMPLES, ADDR_DROPS, ADDR_TAP_ERRORS, ADDR_MISCORRECTIONS, ADDR_ITER_CYCLES,
                 ADDR_ITER_PAIRS};
    foreach (counters[i])
      write_register(counters[i], 32'hFFFF_FFFE);
    write_register(ADDR_ITER_HIST + 16'(4 * bin), 32'hFFFF_FFFE);
    write_register(ADDR_TRAJ_HIST + 16'(4 * log_bin(unsatisfied(codeword, 0, 1))), 32'hFFFF_FFFE);
    enable_monitor(1);

    // Three miscorrecting samples, each with an extra beat, and three drops
    for (int k = 0; k < 3; k++) begin
      tag = llr_next_tag;
      start = send_llr(codeword, BEATS + 1, 3);
      send_dec(codeword, tag, start + BEATS + 1, 4, BEATS, 64 * (10 + k) + 3);
      wait_idle();
      tag = llr_next_tag;
      start = send_llr(codeword, BEATS, 3);
      send_dec(codeword, tag + 2, start + BEATS, 4);
      wait_idle();
    end
    check_counters("saturation");
    foreach (counters[i])
      expect_register($sformatf("counter 0x%0h saturated", counters[i]), counters[i], 32'hFFFF_FFFF);
    check_histograms("saturation", 8'h01, max_rows(0));
    expect_register("saturated ITER_HIST word", ADDR_ITER_HIST + 16'(4 * bin), 32'hFFFF_FFFF);
  endtask

  // termination
  task automatic test_termination();
    int rows;
    bit covered;
    load_set("termination", 0);
    load_set("termination_max1", 1);

    // The sets must hold an input that converges after 2 iterations and fails at MAX_ITER = 1
    covered = 1'b0;
    for (int k = 0; k < region_codewords[0] && k < region_codewords[1]; k++)
      if (pass_bin(first_codeword(0) + k, 0, set_max_iter(first_codeword(0) + k)) == 2 &&
          pass_bin(first_codeword(1) + k, 0, set_max_iter(first_codeword(1) + k)) == 0 &&
          set_max_iter(first_codeword(1) + k) == 1)
        covered = 1'b1;
    check(covered, "termination sets hold no input converging after 2 iterations and failing at MAX_ITER 1");
    clear_histograms();
    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
    rows = 0;
    for (int region = 0; region < 2; region++) begin
      if (max_rows(region) > rows)
        rows = max_rows(region);
      program_settings(region, enable_mem[region][7:0]);
      enable_monitor(1);
      for (int k = 0; k < region_codewords[region]; k++) begin
        int codeword;
        codeword = first_codeword(region) + k;
        for (int s = 0; s < 8; s++)
          if (s == 0)
            $display("termination: %s codeword %0d setting 0: bin %0d, u1 %0d, miscorrection %0d",
                     region_name[region], k, pass_bin(codeword, 0, set_max_iter(codeword)),
                     unsatisfied(codeword, 0, 1), result_line(codeword, 0)[5]);
        void'(send_sample(codeword, 4, 3));
        wait_idle();
      end
      disable_monitor();
    end
    check_counters("termination");
    check_histograms("termination", enable_mem[0][7:0] | enable_mem[1][7:0], rows);
  endtask

  // Watchdog limits, about three times the normal run
  function automatic int run_limit_us(input string name);
    case (name)
      "basic": return 270;
      "workload": return 300;
      "axi_reset": return 70;
      "termination": return 50;
      "core_reset": return 40;
      default: return 30;
    endcase
  endfunction

  // Each test runs in its own process, which keeps every compiled routine small
  int test_index = -1;
  bit test_finished = 1'b0;
  string test_names [10] = '{"basic", "workload", "core_reset", "axi_reset", "slots", "tap_errors", "clear", "axi", "saturation", "termination"};

  initial begin : run_basic
    wait (test_index == 0);
    test_basic();
    test_finished = 1'b1;
  end

  initial begin : run_workload
    wait (test_index == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin : run_core_reset
    wait (test_index == 2);
    test_core_reset();
    test_finished = 1'b1;
  end

  initial begin : run_axi_reset
    wait (test_index == 3);
    test_axi_reset();
    test_finished = 1'b1;
  end

  initial begin : run_slots
    wait (test_index == 4);
    test_slots();
    test_finished = 1'b1;
  end

  initial begin : run_tap_errors
    wait (test_index == 5);
    test_tap_errors();
    test_finished = 1'b1;
  end

  initial begin : run_clear
    wait (test_index == 6);
    test_clear();
    test_finished = 1'b1;
  end

  initial begin : run_axi
    wait (test_index == 7);
    test_axi();
    test_finished = 1'b1;
  end

  initial begin : run_saturation
    wait (test_index == 8);
    test_saturation();
    test_finished = 1'b1;
  end

  initial begin : run_termination
    wait (test_index == 9);
    test_termination();
    test_finished = 1'b1;
  end

  task automatic run_test(input string name);
    foreach (test_names[i])
      if (test_names[i] == name)
        test_index = i;
    if (test_index < 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    wait (test_finished);
  endtask

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    keep_going = $test$plusargs("keep_going");
    test_verbose = $test$plusargs("verbose");
    watchdog_us = 0;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #0.01;
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
    fork
      watchdog(watchdog_us > 0 ? watchdog_us : run_limit_us(test_name));
    join_none
    start_run();
    run_test(test_name);
    finish_run();
  end

endmodule
