// Syndrome check of the decoder.
// Row parities are taken per layer from the posterior signs as read in phase 1, counted, and summed
// into the unsatisfied count of each iteration. Sign-change flags of the write-backs are collected per
// iteration, and the decision is given in the cycle after the last flag of layer 5 arrives, early
// enough to stop the first write-back of the next iteration. During read-out the hard decisions are
// compared with the main decoder's decision words.
module imm_syndrome (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,

  // Posterior signs as read, and read-out hard decisions
  input  logic [63:0]  hard,
  input  logic         hard_valid,
  input  logic         hard_first,
  input  logic         hard_last,
  input  logic         hard_iteration_last,

  // Write-back sign changes
  input  logic [63:0]  sign_changed,
  input  logic         change_valid,
  input  logic         change_last,

  // Read-out compare
  input  logic         compare_valid,
  input  logic         compare_high,
  input  logic         decision_word_valid,
  input  logic [127:0] decision_word,

  output logic         decision_valid,
  output logic         decision_converged,
  output logic [8:0]   iteration_unsat,
  output logic         miscorrect
);

  localparam int GROUPS = 8;

  logic [63:0]        parity;
  logic [3:0]         group_odd [GROUPS];
  logic               group_valid;
  logic               group_last;
  logic [6:0]         layer_odd;
  logic               layer_valid;
  logic               layer_last;
  logic [8:0]         running_unsat;
  logic [8:0]         layer_sum;
  logic               unsat_zero;

  logic [GROUPS-1:0]  change_group;
  logic               change_pending;
  logic               changed;
  logic               any_change;

  logic [63:0]        upper_half;
  logic [63:0]        expected;

  // Row parity of each lane over one layer. Phase-1 reads are contiguous and start each layer
  // with hard_first, so the register needs no enable.
  always_ff @(posedge clk) begin
    parity <= hard ^ (parity & {64{!hard_first}});
  end

  // Odd rows of the layer, counted in two stages
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        count = count + 4'(parity[8*group+bit_index] ^ hard[8*group+bit_index]);
      end
      group_odd[group] <= count;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] total;
    total = 7'd0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + 7'(group_odd[group]);
    end
    layer_odd <= total;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      layer_valid <= 1'b0;
      layer_last <= 1'b0;
    end else begin
      group_valid <= hard_valid && hard_last;
      group_last <= hard_valid && hard_iteration_last;
      layer_valid <= group_valid;
      layer_last <= group_last;
    end
  end

  // Unsatisfied count of the iteration
  assign layer_sum = running_unsat + 9'(layer_odd);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      running_unsat <= 9'd0;
      iteration_unsat <= 9'd0;
      unsat_zero <= 1'b0;
    end else if (layer_valid) begin
      if (layer_last) begin
        running_unsat <= 9'd0;
        iteration_unsat <= layer_sum;
        unsat_zero <= layer_sum == 9'd0;
      end else begin
        running_unsat <= layer_sum;
      end
    end
  end

  // Sign changes, first reduced per group of eight lanes beside the lanes
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      change_group <= '0;
      change_pending <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        change_group[group] <= change_valid && (|sign_changed[8*group +: 8]);
      end
      change_pending <= change_valid && change_last;
    end
  end

  assign any_change = changed || (|change_group);

  always_ff @(posedge clk) begin
    if (reset || clear || change_pending) begin
      changed <= 1'b0;
    end else begin
      changed <= any_change;
    end
  end

  // Convergence decision
  assign decision_valid = change_pending;
  assign decision_converged = change_pending && unsat_zero && !any_change;

  // Miscorrection compare in natural order. The word arrives with its even column, and its upper
  // half is kept one cycle for the odd column.
  always_ff @(posedge clk) begin
    upper_half <= decision_word[127:64];
  end

  assign expected = compare_high ? upper_half : decision_word[63:0];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      miscorrect <= 1'b0;
    end else if (compare_valid && (hard != expected)) begin
      miscorrect <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && compare_valid && !compare_high) begin
      assert (decision_word_valid);
    end
  end

endmodule
