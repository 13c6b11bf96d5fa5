// Schedule checks for simulation, bound into every imm_decoder_schedule
module imm_schedule_checks (
  input logic        clk,
  input logic        reset,
  input logic        start,
  input logic        stop,
  input logic [44:0] valid,
  input logic        final_load,
  input logic [5:0]  new_position
);

  // The phase-2 bank must not take a new layer before the last new message of the old one has
  // been read from it. That read (position 35) must fall in the cycle of the load.
  logic new_read;
  logic bank_loaded;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      new_read <= 1'b0;
      bank_loaded <= 1'b0;
    end else begin
      new_read <= valid[41] && !stop;
      if (final_load) begin
        bank_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && final_load && bank_loaded) begin
      assert (new_read && (new_position == 6'd35))
      else $error("phase-2 bank loaded at position %0d", new_position);
    end
  end

endmodule

bind imm_decoder_schedule imm_schedule_checks u_checks (
  .clk         (clk),
  .reset       (reset),
  .start       (start),
  .stop        (stop),
  .valid       (valid),
  .final_load  (final_load),
  .new_position(new_position)
);
