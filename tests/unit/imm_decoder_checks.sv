// Decoder checks for simulation, bound into every imm_decoder
module imm_decoder_checks (
  input logic       clk,
  input logic       reset,
  input logic       schedule_start,
  input logic       schedule_stop,
  input logic       schedule_read_enable,
  input logic [6:0] post_read_address,
  input logic       post_read_enable,
  input logic [6:0] post_write_address,
  input logic       post_write_enable,
  input logic       llr_rd_req,
  input logic       llr_rd_grant,
  input logic       llr_rd_valid
);

  // A posterior read must never meet a column whose write-back is still pending
  logic [71:0] write_pending;

  always_ff @(posedge clk) begin
    if (reset || schedule_start || schedule_stop) begin
      write_pending <= '0;
    end else begin
      if (post_write_enable) begin
        write_pending[post_write_address] <= 1'b0;
      end
      if (schedule_read_enable) begin
        write_pending[post_read_address] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && post_read_enable) begin
      assert (!write_pending[post_read_address])
      else $error("posterior read of column %0d with its write-back pending", post_read_address);
    end
  end

  // The capture unit keeps its fixed read latency
  logic [2:0] llr_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_expected <= 3'd0;
    end else begin
      llr_expected <= {llr_expected[1:0], llr_rd_req && llr_rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (llr_rd_valid == llr_expected[2])
      else $error("llr_rd_valid is %b, a grant three cycles earlier says %b", llr_rd_valid, llr_expected[2]);
    end
  end

endmodule

bind imm_decoder imm_decoder_checks u_checks (
  .clk                 (clk),
  .reset               (reset),
  .schedule_start      (schedule_start),
  .schedule_stop       (schedule_stop),
  .schedule_read_enable(schedule_read_enable),
  .post_read_address   (post_read_address),
  .post_read_enable    (post_read_enable),
  .post_write_address  (post_write_address),
  .post_write_enable   (post_write_enable),
  .llr_rd_req          (llr_rd_req),
  .llr_rd_grant        (llr_rd_grant),
  .llr_rd_valid        (llr_rd_valid)
);
