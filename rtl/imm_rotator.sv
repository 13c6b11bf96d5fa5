// 64-way circulant rotator, out[r] = in[(r + amount) mod 64], in two registered stages.
// The rotate amount and source are registered here in both polarities, one cycle ahead of the
// data, so that every 2:1 select is a single AND-OR cell.
module imm_rotator (
  input  logic         clk,
  input  logic         source_next,
  input  logic [5:0]   amount_next,
  input  logic [511:0] posterior,
  input  logic [383:0] llr,
  output logic [511:0] rotated
);

  logic         use_llr;
  logic         use_posterior;
  logic [2:0]   fine_select;
  logic [2:0]   fine_keep;
  logic [2:0]   coarse_next;
  logic [2:0]   coarse_select;
  logic [2:0]   coarse_keep;
  logic [511:0] llr_extended;
  logic [511:0] fine [4];
  logic [511:0] fine_stage;
  logic [511:0] coarse [4];

  always_ff @(posedge clk) begin
    use_llr <= source_next;
    use_posterior <= !source_next;
    fine_select <= amount_next[2:0];
    fine_keep <= ~amount_next[2:0];
    coarse_next <= amount_next[5:3];
    coarse_select <= coarse_next;
    coarse_keep <= ~coarse_next;
  end

  // Source: posterior memory, or LLRs sign-extended at pass start
  for (genvar lane = 0; lane < 64; lane++) begin : g_source
    assign llr_extended[8*lane +: 8] = {{2{llr[6*lane+5]}}, llr[6*lane +: 6]};
  end

  assign fine[0] = (posterior & {512{use_posterior}}) | (llr_extended & {512{use_llr}});

  // Stage 1, rotate by 0 to 7 lanes
  for (genvar level = 0; level < 3; level++) begin : g_fine
    localparam int SHIFT = 8 * (1 << level);
    assign fine[level+1] = (fine[level] & {512{fine_keep[level]}}) | ({fine[level][SHIFT-1:0], fine[level][511:SHIFT]} & {512{fine_select[level]}});
  end

  always_ff @(posedge clk) begin
    fine_stage <= fine[3];
  end

  // Stage 2, rotate by multiples of 8 lanes
  assign coarse[0] = fine_stage;

  for (genvar level = 0; level < 3; level++) begin : g_coarse
    localparam int SHIFT = 64 * (1 << level);
    assign coarse[level+1] = (coarse[level] & {512{coarse_keep[level]}}) | ({coarse[level][SHIFT-1:0], coarse[level][511:SHIFT]} & {512{coarse_select[level]}});
  end

  always_ff @(posedge clk) begin
    rotated <= coarse[3];
  end

endmodule
