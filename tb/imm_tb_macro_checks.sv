// Chip-enable checks on the capture buffers and the histogram macros, the
// check-state access order and the clock gates' enables in the core reset
`timescale 1ns/1ps

package imm_tb_macro_pkg;

  localparam int CAPTURE_BUFFERS = 3;
  localparam int HISTOGRAMS = 3;
  localparam int DECISION_BASE = 72;
  localparam int DECISION_WORDS_PER_MACRO = 12;

  typedef struct packed {
    logic       enable;
    logic       write;
    logic [7:0] address;
  } access_t;

  access_t capture [CAPTURE_BUFFERS];
  access_t histogram [HISTOGRAMS];
  int      probes_found = 0;
  int      probes_unknown = 0;
  int      gate_probes = 0;
  int      check_state_probes = 0;
  bit      core_reset_held = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Macros are told apart by their instance names, which stay the same in
  // the RTL, the flattened netlists and the mutated copies. Index 0 to 2 are
  // the capture buffers, 3 the iteration histogram and 4 and 5 the
  // trajectory histograms, low bins first.
  function automatic int macro_index(input string path);
    if (contains(path, "u_llr_buf_0"))
      return 0;
    if (contains(path, "u_llr_buf_1"))
      return 1;
    if (contains(path, "u_llr_buf_2"))
      return 2;
    if (contains(path, "u_iter_hist"))
      return 3;
    if (contains(path, "u_traj_hist_0"))
      return 4;
    if (contains(path, "u_traj_hist_1"))
      return 5;
    return -1;
  endfunction

  function automatic void note(input int index, input logic enable, input logic write, input logic [7:0] address);
    access_t access;
    access = '{enable: enable, write: write, address: address};
    if (index < CAPTURE_BUFFERS)
      capture[index] = access;
    else
      histogram[index - CAPTURE_BUFFERS] = access;
  endfunction

  function automatic string describe(input access_t accesses [3]);
    string text;
    string kind;
    text = "";
    for (int macro = 0; macro < 3; macro++) begin
      if (!accesses[macro].enable)
        kind = "idle";
      else if (accesses[macro].write)
        kind = $sformatf("write@0x%02h", accesses[macro].address);
      else
        kind = $sformatf("read@0x%02h", accesses[macro].address);
      text = {text, $sformatf(" %0d:%s", macro, kind)};
    end
    return text;
  endfunction

  // Capture buffers
  // An LLR beat sits at the same address in all three buffers, so a beat
  // write or read enables all three together. A decision word sits in one
  // buffer only, so its write or read enables that buffer alone.
  function automatic string check_capture();
    int enabled;
    int offset;
    enabled = 0;
    for (int macro = 0; macro < CAPTURE_BUFFERS; macro++)
      enabled += int'(capture[macro].enable);
    if ($isunknown({capture[0], capture[1], capture[2]}))
      return {"capture buffer pins unknown:", describe(capture)};
    if (enabled == 3) begin
      offset = int'(capture[0].address[6:0]);
      if (capture[1] != capture[0] || capture[2] != capture[0])
        return {"capture buffers enabled together at different addresses or write enables:", describe(capture)};
      if (offset >= DECISION_BASE)
        return {"capture buffers enabled together outside the LLR beats:", describe(capture)};
    end else if (enabled == 1) begin
      for (int macro = 0; macro < CAPTURE_BUFFERS; macro++) begin
        offset = int'(capture[macro].address[6:0]);
        if (capture[macro].enable &&
            (offset < DECISION_BASE || offset >= DECISION_BASE + DECISION_WORDS_PER_MACRO))
          return {"one capture buffer enabled outside the decision words:", describe(capture)};
      end
    end else if (enabled == 2) begin
      return {"two capture buffers enabled in one cycle:", describe(capture)};
    end
    return "";
  endfunction

  // Histogram macros
  // An update or a firmware access touches one word of one macro.
  // Only a clear enables all three, and then it writes the same address.
  function automatic string check_histogram();
    int enabled;
    enabled = 0;
    for (int macro = 0; macro < HISTOGRAMS; macro++)
      enabled += int'(histogram[macro].enable);
    if ($isunknown({histogram[0], histogram[1], histogram[2]}))
      return {"histogram macro pins unknown:", describe(histogram)};
    if (enabled == 2)
      return {"two histogram macros enabled in one cycle:", describe(histogram)};
    if (enabled == 3 && !(histogram[0].write && histogram[1] == histogram[0] && histogram[2] == histogram[0]))
      return {"all histogram macros enabled, but not for one clear write:", describe(histogram)};
    return "";
  endfunction

endpackage

// Samples a macro's pins in the middle of each cycle
module imm_tb_macro_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int index = -1;

  initial begin
    index = imm_tb_macro_pkg::macro_index($sformatf("%m"));
    if (index >= 0)
      imm_tb_macro_pkg::probes_found |= 1 << index;
    else
      imm_tb_macro_pkg::probes_unknown++;
  end

  always @(negedge clk)
    if (index >= 0)
      imm_tb_macro_pkg::note(index, ce_in, we_in, addr_in);

endmodule

// Check-state order
// During layer l the state of layer l + 1 is read ahead, and the final state
// of layer l is written after that read, so every write of layer l follows a
// read of layer l + 1 (mod 6) with no other read between. Each core reset
// starts the order afresh, and nothing is judged before the first.
module imm_tb_check_state_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  localparam int LAYERS = 6;
  localparam int WORDS_PER_LAYER = 5;

  bit armed = 1'b0;
  int last_read_layer = -1;
  int layer;

  initial
    imm_tb_macro_pkg::check_state_probes++;

  always @(negedge clk) begin
    if (imm_tb_macro_pkg::core_reset_held) begin
      armed = 1'b1;
      last_read_layer = -1;
    end else if (armed && ce_in === 1'b1) begin
      layer = int'(addr_in) / WORDS_PER_LAYER;
      if (layer >= LAYERS)
        $error("check state accessed at unused address %0d", addr_in);
      else if (we_in !== 1'b1)
        last_read_layer = layer;
      else if (last_read_layer < 0)
        $error("check state of layer %0d written before any read-ahead", layer);
      else if (layer != (last_read_layer + LAYERS - 1) % LAYERS)
        $error("check state of layer %0d written after the read-ahead of layer %0d", layer, last_read_layer);
    end
  end

endmodule

// Clock gates
// Every gate's enable includes the core reset, so the flops behind it take
// the reset too. All gates are on core_clk.
module imm_tb_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  bit reported = 1'b0;

  initial
    imm_tb_macro_pkg::gate_probes++;

  always @(negedge CLK)
    if (imm_tb_macro_pkg::core_reset_held && ENA !== 1'b1 && SE !== 1'b1 && !reported) begin
      reported = 1'b1;
      $error("clock gate %m closed during the core reset");
    end

endmodule

// Judges the sampled pins at every rising edge once the first core reset has acted
module imm_tb_macro_judge (
  input logic core_clk,
  input logic core_rst_n
);

  localparam int SETTLE_CYCLES = 8;

  bit    reset_seen = 1'b0;
  int    live_cycles = 0;
  int    reset_edges = 0;
  string problem;

  // The internal reset is seen by the flops from edge 3 after the pin falls,
  // so the gates are judged from there until the pin rises
  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    imm_tb_macro_pkg::core_reset_held = reset_edges >= 3;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen = 1'b1;
    if (reset_seen && core_rst_n && live_cycles < SETTLE_CYCLES) begin
      live_cycles++;
      if (live_cycles == SETTLE_CYCLES &&
          (imm_tb_macro_pkg::probes_found != 6'b111111 || imm_tb_macro_pkg::probes_unknown != 0))
        $error("chip-enable checks see macros 0x%02h of 0x3f and %0d unknown ones",
               imm_tb_macro_pkg::probes_found, imm_tb_macro_pkg::probes_unknown);
      if (live_cycles == SETTLE_CYCLES &&
          (imm_tb_macro_pkg::check_state_probes != 1 || imm_tb_macro_pkg::gate_probes == 0))
        $error("order and gate checks see %0d check-state macros and %0d clock gates",
               imm_tb_macro_pkg::check_state_probes, imm_tb_macro_pkg::gate_probes);
    end
    if (live_cycles == SETTLE_CYCLES) begin
      problem = imm_tb_macro_pkg::check_capture();
      if (problem != "")
        $error("%s", problem);
      problem = imm_tb_macro_pkg::check_histogram();
      if (problem != "")
        $error("%s", problem);
    end
  end

endmodule

// The probes sit in the kit macro and clock-gate models, which are the only
// modules left in the flattened netlists and in the mutated copies of the
// design. This bench
// reaches inside the design, so it runs as an extra bench beside the main one.
bind fakeram_256x128 imm_tb_macro_probe u_access_probe (.clk, .ce_in, .we_in, .addr_in);
bind fakeram7_256x32 imm_tb_macro_probe u_access_probe (.clk, .ce_in, .we_in, .addr_in);
bind fakeram7_64x256 imm_tb_check_state_probe u_order_probe (.clk, .ce_in, .we_in, .addr_in);
bind ICGx1_ASAP7_75t_L imm_tb_gate_probe u_gate_probe (.CLK, .ENA, .SE);
bind imm imm_tb_macro_judge u_macro_judge (.core_clk, .core_rst_n);
