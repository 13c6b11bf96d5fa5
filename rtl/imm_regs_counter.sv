// 32-bit saturating event counter with a byte-wise preset from the register block
module imm_regs_counter #(
  parameter int INCREMENT_WIDTH = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  input  logic                       preset,
  input  logic [3:0]                 preset_bytes,
  input  logic [31:0]                preset_data,
  output logic [31:0]                count
);

  logic [32:0] sum;
  logic [31:0] preset_value;

  assign sum = {1'b0, count} + 33'(increment);

  for (genvar index = 0; index < 4; index++) begin : g_byte
    assign preset_value[8*index +: 8] = preset_bytes[index] ? preset_data[8*index +: 8] : count[8*index +: 8];
  end

  // A preset in the same cycle as an increment wins
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 32'd0;
    end else if (preset) begin
      count <= preset_value;
    end else if (sum[32]) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
