// Scale and clip of a group of LLRs for a pass
module imm_stress #(
  parameter int LANES = 8
) (
  input  logic [6*LANES-1:0] llr_in,
  input  logic [3:0]         scale,
  input  logic [4:0]         clip,
  output logic [6*LANES-1:0] llr_out
);

  logic signed [4:0] scale_signed;
  logic signed [7:0] clip_high;
  logic signed [7:0] clip_low;

  assign scale_signed = {1'b0, scale};
  assign clip_high    = {3'b000, clip};
  assign clip_low     = -clip_high;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [5:0]  llr_value;
    logic signed [10:0] product;
    logic signed [7:0]  scaled;

    assign llr_value = llr_in[6*lane +: 6];
    assign product   = llr_value * scale_signed;

    // Arithmetic shift floors, as the reference model does
    assign scaled = 8'(product >>> 3);

    always_comb begin
      if (scaled > clip_high) begin
        llr_out[6*lane +: 6] = clip_high[5:0];
      end else if (scaled < clip_low) begin
        llr_out[6*lane +: 6] = clip_low[5:0];
      end else begin
        llr_out[6*lane +: 6] = scaled[5:0];
      end
    end
  end

endmodule
