// One check lane of the layered min-sum decoder.
// In phase 1 the lane forms Q from the rotated posterior and the old check message, and folds |Q| into
// a running two-minimum. When a layer ends its state moves to the phase-2 bank, which gives the new
// message for each Q read back from the FIFO, and P_new goes to the posterior write register.
// Check-state magnitudes are kept already scaled by 0.75, because they are only ever used as messages.
module imm_decoder_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        scan_en,

  // Phase 1, read side
  input  logic [7:0]  posterior,
  input  logic        edge_sign_old,
  input  logic [5:0]  old_position,
  input  logic        first_iteration,
  input  logic        old_load,
  input  logic        prefetch_load,
  input  logic [18:0] prefetch_state,

  // Phase 1, Q and running state
  output logic [6:0]  q,
  input  logic [5:0]  running_position,
  input  logic        running_first,

  // Phase 2
  input  logic        final_load,
  input  logic [5:0]  new_position,
  input  logic [6:0]  fifo_q,
  output logic [18:0] final_state,

  // Write-back
  input  logic        init_select,
  input  logic [7:0]  init_posterior,
  output logic [7:0]  write_posterior,
  output logic        sign_changed
);

  localparam int SIGN_DELAY = 39;
  localparam logic [5:0] MIN_START = 6'd63;

  // State layout {sign, minpos, min2, min1}
  logic [18:0] prefetch_bank;
  logic [18:0] old_bank;
  logic [18:0] final_bank;

  logic [5:0]  running_min1;
  logic [5:0]  running_min2;
  logic [5:0]  running_minpos;
  logic        running_sign;

  logic        lane_clk;
  logic        prefetch_clk;
  logic        old_clk;
  logic        final_clk;

  logic [5:0]  old_magnitude;
  logic        old_negative;
  logic [5:0]  r_old_magnitude;
  logic        r_old_negative;
  logic [8:0]  r_old_operand;
  logic [5:0]  negative_magnitude;

  logic signed [8:0] difference;
  logic [5:0]  q_magnitude;
  logic [5:0]  magnitude;

  logic [5:0]  new_magnitude;
  logic        new_sign;
  logic        new_negative;
  logic [7:0]  addend;
  logic [7:0]  p_new_sum;
  logic [7:0]  p_new;

  logic [SIGN_DELAY-1:0] read_sign;

  function automatic logic [5:0] scaled(input logic [5:0] value);
    scaled = value - {2'b00, value[5:2]};
  endfunction

  // Clocks. The banks load once a layer, so each has its own gate in place of a load mux.
  imm_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  imm_clock_gate u_prefetch_gate (
    .clk        (clk),
    .enable     (prefetch_load || reset),
    .test_enable(scan_en),
    .gated_clk  (prefetch_clk)
  );

  imm_clock_gate u_old_gate (
    .clk        (clk),
    .enable     (old_load || reset),
    .test_enable(scan_en),
    .gated_clk  (old_clk)
  );

  imm_clock_gate u_final_gate (
    .clk        (clk),
    .enable     (final_load || reset),
    .test_enable(scan_en),
    .gated_clk  (final_clk)
  );

  // Check-state banks
  always_ff @(posedge prefetch_clk) begin
    prefetch_bank <= prefetch_state;
  end

  always_ff @(posedge old_clk) begin
    old_bank <= prefetch_bank;
  end

  always_ff @(posedge final_clk) begin
    final_bank <= {running_sign, running_minpos, scaled(running_min2), scaled(running_min1)};
  end

  assign final_state = final_bank;

  // Old message
  assign old_magnitude = (old_position == old_bank[17:12]) ? old_bank[11:6] : old_bank[5:0];
  assign old_negative = old_bank[18] ^ edge_sign_old;

  // In iteration 1 the old state and edge signs are words never written in this pass (random on the
  // chip, unknown in simulation), so both the magnitude and the sign of R_old are forced to zero.
  always_ff @(posedge lane_clk) begin
    if (first_iteration) begin
      r_old_magnitude <= 6'd0;
      r_old_negative <= 1'b0;
    end else begin
      r_old_magnitude <= old_magnitude;
      r_old_negative <= old_negative;
    end
  end

  // Q = P - R_old with one adder, and |Q| from it, both saturated to 63
  assign r_old_operand = r_old_negative ? {3'b000, r_old_magnitude} : ~{3'b000, r_old_magnitude};
  assign difference = $signed({posterior[7], posterior}) + $signed(r_old_operand) + $signed({8'd0, !r_old_negative});
  assign negative_magnitude = ~difference[5:0] + 6'd1;

  always_comb begin
    if (difference > 9'sd63) begin
      q_magnitude = 6'd63;
    end else if (difference < -9'sd63) begin
      q_magnitude = 6'd63;
    end else if (difference[8]) begin
      q_magnitude = negative_magnitude;
    end else begin
      q_magnitude = difference[5:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (difference > 9'sd63) begin
      q <= 7'sd63;
    end else if (difference < -9'sd63) begin
      q <= -7'sd63;
    end else begin
      q <= difference[6:0];
    end
    magnitude <= q_magnitude;
  end

  // Running two-minimum, one position a cycle
  always_ff @(posedge lane_clk) begin
    if (running_first) begin
      running_min1 <= magnitude;
      running_min2 <= MIN_START;
      running_minpos <= 6'd0;
      running_sign <= q[6];
    end else begin
      if (magnitude < running_min1) begin
        running_min2 <= running_min1;
        running_min1 <= magnitude;
        running_minpos <= running_position;
      end else if (magnitude < running_min2) begin
        running_min2 <= magnitude;
      end
      running_sign <= running_sign ^ q[6];
    end
  end

  // New message, taken from the phase-2 bank in its own window
  always_ff @(posedge lane_clk) begin
    new_magnitude <= (new_position == final_bank[17:12]) ? final_bank[11:6] : final_bank[5:0];
    new_sign <= final_bank[18];
  end

  // P_new cannot saturate here because |Q| <= 63 and |R| <= 48
  assign new_negative = new_sign ^ fifo_q[6];
  assign addend = new_negative ? ~{2'b00, new_magnitude} : {2'b00, new_magnitude};
  assign p_new_sum = {fifo_q[6], fifo_q} + addend + {7'd0, new_negative};

  // Read sign, held until its write-back
  always_ff @(posedge lane_clk) begin
    read_sign <= {read_sign[SIGN_DELAY-2:0], posterior[7]};
  end

  always_ff @(posedge lane_clk) begin
    p_new <= p_new_sum;
    sign_changed <= p_new_sum[7] ^ read_sign[SIGN_DELAY-1];
  end

  // Posterior write register
  always_ff @(posedge lane_clk) begin
    if (init_select) begin
      write_posterior <= init_posterior;
    end else begin
      write_posterior <= p_new;
    end
  end

endmodule
