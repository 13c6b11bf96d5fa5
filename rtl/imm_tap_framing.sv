// Codeword framing of one tap: start markers, beat count, malformed and extra beats
module imm_tap_framing (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       valid,
  input  logic       sof,
  output logic       codeword_start,
  output logic       beat_accept,
  output logic [6:0] beat_index,
  output logic       last_beat,
  output logic       malformed,
  output logic       extra_beat
);

  localparam logic [6:0] BEATS = 7'd72;

  logic       codeword_open;
  logic [6:0] beat_count;
  logic       extra_reported;
  logic       beat_continue;
  logic       short_codeword;

  // Beat classification
  assign short_codeword = codeword_open & (beat_count != BEATS);
  assign codeword_start = enable & valid & sof;
  assign beat_continue  = enable & valid & ~sof & short_codeword;
  assign beat_accept    = codeword_start | beat_continue;
  assign beat_index     = codeword_start ? 7'd0 : beat_count;
  assign last_beat      = beat_accept & (beat_index == BEATS - 7'd1);
  assign malformed      = codeword_start & short_codeword;
  assign extra_beat     = enable & valid & ~sof & codeword_open & (beat_count == BEATS) & ~extra_reported;

  // Framing state
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      codeword_open  <= 1'b0;
      beat_count     <= 7'd0;
      extra_reported <= 1'b0;
    end else if (codeword_start) begin
      codeword_open  <= 1'b1;
      beat_count     <= 7'd1;
      extra_reported <= 1'b0;
    end else if (beat_continue) begin
      beat_count <= beat_count + 7'd1;
    end else if (extra_beat) begin
      extra_reported <= 1'b1;
    end
  end

endmodule
