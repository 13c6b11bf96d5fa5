// Iteration timing of the decoder pipeline.
// A read counter walks the 216 circulants of an iteration, one a cycle, and a valid bit follows each
// read down the 45-cycle pipeline to its write-back. Every memory and lane control is a register that
// holds its value in the cycle it is used, named here by its stage (cycles after the posterior read).
// Phase 2 runs one layer (36 cycles) behind phase 1 and keeps its own position counter from stage 40.
module imm_decoder_schedule (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        stop,
  input  logic [4:0]  max_iter,

  // Stage 0
  output logic        iteration_start,
  output logic [6:0]  post_read_address,
  output logic        post_read_enable,

  // Stage 1
  output logic [6:0]  sign_read_address,
  output logic [1:0]  sign_read_enable,

  // Stage 2, the rotate amount one cycle ahead
  output logic [5:0]  rotate_amount_next,
  output logic        old_load,
  output logic [4:0]  prefetch_load,

  // Stage 3
  output logic        sign_select,
  output logic [5:0]  old_position,
  output logic        first_iteration,

  // Stage 4
  output logic        hard_valid,
  output logic        hard_first,
  output logic        hard_last,
  output logic        hard_iteration_last,

  // Stage 5
  output logic [5:0]  fifo_write_address,
  output logic        fifo_write_enable,
  output logic [6:0]  sign_write_address,
  output logic [1:0]  sign_write_enable,
  output logic [5:0]  running_position,
  output logic        running_first,

  // Stage 41
  output logic [5:0]  fifo_read_address,
  output logic        fifo_read_enable,
  output logic        final_load,

  // Stage 42
  output logic [5:0]  new_position,
  output logic [4:0]  check_write_chunk,

  // Stage 43 and check-state port
  output logic [5:0]  check_address,
  output logic        check_enable,
  output logic        check_write,

  // Stage 44
  output logic        change_valid,
  output logic        change_last,

  // Stage 45
  output logic [6:0]  post_write_address,
  output logic        post_write_enable
);

  import imm_code_pkg::*;

  localparam int LAST_STAGE = 44;
  localparam int PHASE_TWO = 40;

  typedef struct packed {
    logic [7:0] time_index;
    logic [5:0] position;
    logic [2:0] layer;
    logic       first;
  } stage_t;

  logic             read_active;
  stage_t           read_stage;
  stage_t           read_next;
  logic [4:0]       read_iteration;
  logic [LAST_STAGE:0] valid;
  stage_t           stage [6];
  stage_t           back_stage [PHASE_TWO:LAST_STAGE];

  function automatic stage_t advance(input stage_t current);
    stage_t next;
    next = current;
    if (current.time_index == 8'(CIRCULANTS - 1)) begin
      next.time_index = 8'd0;
      next.position = 6'd0;
      next.layer = 3'd0;
    end else begin
      next.time_index = current.time_index + 8'd1;
      if (current.position == 6'(ROW_WEIGHT - 1)) begin
        next.position = 6'd0;
        next.layer = current.layer + 3'd1;
      end else begin
        next.position = current.position + 6'd1;
      end
    end
    return next;
  endfunction

  function automatic logic [6:0] sign_address(input logic [7:0] time_index);
    if (time_index >= 8'd108) begin
      sign_address = 7'(time_index - 8'd108);
    end else begin
      sign_address = time_index[6:0];
    end
  endfunction

  function automatic logic [2:0] next_layer(input logic [2:0] layer);
    if (layer == 3'(LAYERS - 1)) begin
      next_layer = 3'd0;
    end else begin
      next_layer = layer + 3'd1;
    end
  endfunction

  // Read counter, one cycle ahead of the posterior read
  always_comb begin
    read_next = advance(read_stage);
    if (read_stage.time_index == 8'(CIRCULANTS - 1)) begin
      read_next.first = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      read_active <= 1'b0;
      read_stage <= '0;
      read_iteration <= 5'd0;
    end else if (start) begin
      read_active <= 1'b1;
      read_stage <= '{time_index: 8'd0, position: 6'd0, layer: 3'd0, first: 1'b1};
      read_iteration <= 5'd1;
    end else if (read_active) begin
      read_stage <= read_next;
      if (read_stage.time_index == 8'(CIRCULANTS - 1)) begin
        read_iteration <= read_iteration + 5'd1;
        if (read_iteration == max_iter) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // Valid bits down the pipeline
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:0], read_active};
    end
  end

  // Read-side stages 0 to 5
  always_ff @(posedge clk) begin
    stage[0] <= read_stage;
    for (int index = 1; index < 6; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  // Phase-2 stages 40 to 44, counted afresh at pass start
  always_ff @(posedge clk) begin
    if (start) begin
      back_stage[PHASE_TWO] <= '{time_index: 8'd0, position: 6'd0, layer: 3'd0, first: 1'b1};
    end else if (valid[PHASE_TWO]) begin
      back_stage[PHASE_TWO] <= advance(back_stage[PHASE_TWO]);
    end
    for (int index = PHASE_TWO + 1; index <= LAST_STAGE; index++) begin
      back_stage[index] <= back_stage[index-1];
    end
  end

  // Posterior read, stage 0
  always_ff @(posedge clk) begin
    if (reset) begin
      iteration_start <= 1'b0;
      post_read_address <= 7'd0;
      post_read_enable <= 1'b0;
    end else begin
      iteration_start <= read_active && !stop && (read_stage.time_index == 8'd0);
      post_read_address <= (read_active && !stop) ? circulant_column(read_stage.time_index) : 7'd0;
      post_read_enable <= read_active && !stop;
    end
  end

  // Edge-sign read, stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      sign_read_address <= 7'd0;
      sign_read_enable <= 2'b00;
    end else begin
      sign_read_address <= sign_address(stage[0].time_index);
      sign_read_enable[0] <= valid[0] && (stage[0].time_index < 8'd108);
      sign_read_enable[1] <= valid[0] && (stage[0].time_index >= 8'd108);
    end
  end

  // Rotation and bank loads, stage 2
  assign rotate_amount_next = valid[1] ? circulant_delta(stage[1].time_index) : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      old_load <= 1'b0;
      prefetch_load <= 5'd0;
    end else begin
      old_load <= valid[1] && (stage[1].position == 6'd0);
      for (int chunk = 0; chunk < 5; chunk++) begin
        prefetch_load[chunk] <= valid[1] && (stage[1].position == 6'(20 + chunk));
      end
    end
  end

  // Old message, stage 3
  always_ff @(posedge clk) begin
    sign_select <= stage[2].time_index >= 8'd108;
    old_position <= stage[2].position;
    first_iteration <= stage[2].first;
  end

  // Row parity, stage 4
  always_ff @(posedge clk) begin
    if (reset) begin
      hard_valid <= 1'b0;
      hard_first <= 1'b0;
      hard_last <= 1'b0;
      hard_iteration_last <= 1'b0;
    end else begin
      hard_valid <= valid[3] && !stop;
      hard_first <= valid[3] && (stage[3].position == 6'd0);
      hard_last <= valid[3] && (stage[3].position == 6'(ROW_WEIGHT - 1));
      hard_iteration_last <= valid[3] && (stage[3].time_index == 8'(CIRCULANTS - 1));
    end
  end

  // Q FIFO and edge-sign writes, running state, stage 5
  always_ff @(posedge clk) begin
    if (reset || start) begin
      fifo_write_address <= 6'd0;
    end else if (fifo_write_enable) begin
      fifo_write_address <= fifo_write_address + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_enable <= 1'b0;
      sign_write_address <= 7'd0;
      sign_write_enable <= 2'b00;
    end else begin
      fifo_write_enable <= valid[4] && !stop;
      sign_write_address <= sign_address(stage[4].time_index);
      sign_write_enable[0] <= valid[4] && !stop && (stage[4].time_index < 8'd108);
      sign_write_enable[1] <= valid[4] && !stop && (stage[4].time_index >= 8'd108);
    end
  end

  always_ff @(posedge clk) begin
    running_position <= stage[4].position;
    running_first <= stage[4].position == 6'd0;
  end

  // Q FIFO read and phase-2 bank load, stage 41
  always_ff @(posedge clk) begin
    if (reset || start) begin
      fifo_read_address <= 6'd0;
    end else if (fifo_read_enable) begin
      fifo_read_address <= fifo_read_address + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read_enable <= 1'b0;
      final_load <= 1'b0;
    end else begin
      fifo_read_enable <= valid[40] && !stop;
      final_load <= valid[40] && !stop && (back_stage[40].position == 6'd0);
    end
  end

  // New message and check-state write data, stage 42
  always_ff @(posedge clk) begin
    if (reset) begin
      new_position <= 6'd0;
      check_write_chunk <= 5'd0;
    end else begin
      new_position <= back_stage[41].position;
      for (int chunk = 0; chunk < 5; chunk++) begin
        check_write_chunk[chunk] <= valid[41] && !stop && (back_stage[41].position == 6'(chunk));
      end
    end
  end

  // Check-state port: write-back at stage 43, prefetch of the next layer at stage 0
  always_ff @(posedge clk) begin
    if (reset) begin
      check_address <= 6'd0;
      check_enable <= 1'b0;
      check_write <= 1'b0;
    end else if (valid[42] && !stop && (back_stage[42].position < 6'd5)) begin
      check_address <= 6'(5 * back_stage[42].layer) + back_stage[42].position;
      check_enable <= 1'b1;
      check_write <= 1'b1;
    end else if (read_active && !stop && (read_stage.position >= 6'd20) && (read_stage.position < 6'd25)) begin
      check_address <= 6'(5 * next_layer(read_stage.layer)) + (read_stage.position - 6'd20);
      check_enable <= 1'b1;
      check_write <= 1'b0;
    end else begin
      check_enable <= 1'b0;
      check_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && read_active && valid[42] && (back_stage[42].position < 6'd5)) begin
      assert (!((read_stage.position >= 6'd20) && (read_stage.position < 6'd25)));
    end
  end

  // Sign-change flags, stage 44
  always_ff @(posedge clk) begin
    if (reset) begin
      change_valid <= 1'b0;
      change_last <= 1'b0;
    end else begin
      change_valid <= valid[43] && !stop;
      change_last <= valid[43] && !stop && (back_stage[43].time_index == 8'(CIRCULANTS - 1));
    end
  end

  // Posterior write, stage 45. The decision of the ending iteration arrives as stop in the same
  // cycle and suppresses the first write-back of the next one.
  always_ff @(posedge clk) begin
    if (reset) begin
      post_write_address <= 7'd0;
      post_write_enable <= 1'b0;
    end else begin
      post_write_address <= valid[LAST_STAGE] ? circulant_column(back_stage[LAST_STAGE].time_index) : 7'd0;
      post_write_enable <= valid[LAST_STAGE] && !stop;
    end
  end

endmodule
