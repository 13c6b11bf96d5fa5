// Pass control of the decoder.
// A ready sample gets one pass per enabled setting, in ascending order. Each pass loads the 72 columns
// from the capture buffers through the rotator, hands the iterations to the schedule, stops on the
// syndrome's decision, reads a converged result back in natural order for the miscorrection compare,
// and then reports the pass to the histogram. Capture reads may wait for a grant, iterations never do.
module imm_decoder_control (
  input  logic        clk,
  input  logic        reset,

  // Settings
  input  logic        enable,
  input  logic [4:0]  max_iter,
  input  logic [7:0]  setting_enable,
  input  logic [31:0] setting_scale,
  input  logic [39:0] setting_clip,

  // Samples
  input  logic        sample_ready,
  input  logic        sample_slot,
  output logic        sample_done,
  output logic        busy,
  output logic        pass_running,

  // LLR read port
  output logic        llr_rd_req,
  output logic        llr_rd_slot,
  output logic [6:0]  llr_rd_beat,
  output logic [3:0]  pass_scale,
  output logic [4:0]  pass_clip,
  input  logic        llr_rd_grant,

  // Decision read port
  output logic        dec_rd_req,
  output logic        dec_rd_slot,
  output logic [5:0]  dec_rd_word,
  input  logic        dec_rd_grant,

  // Schedule
  output logic        schedule_start,
  output logic        schedule_stop,
  output logic [4:0]  pass_max_iter,
  input  logic        iteration_start,

  // Syndrome
  output logic        syndrome_clear,
  input  logic        decision_valid,
  input  logic        decision_converged,
  input  logic [8:0]  iteration_unsat,
  input  logic        miscorrect,
  output logic        compare_valid,
  output logic        compare_high,

  // Datapath at pass start and read-out
  output logic        source_next,
  output logic        init_select,
  output logic [5:0]  rotate_amount_next,
  output logic [6:0]  post_read_address,
  output logic        post_read_enable,
  output logic [6:0]  post_write_address,
  output logic        post_write_enable,

  // Histogram events
  output logic        traj_valid,
  output logic [2:0]  traj_setting,
  output logic [4:0]  traj_iter,
  output logic [8:0]  traj_unsat,
  output logic        pass_valid,
  output logic [2:0]  pass_setting,
  output logic [4:0]  pass_bin,
  output logic        pass_miscorrect,

  // Performance counters
  input  logic        iter_cycles_write,
  input  logic [31:0] iter_cycles_wdata,
  output logic [31:0] iter_cycles,
  input  logic        iter_pairs_write,
  input  logic [31:0] iter_pairs_wdata,
  output logic [31:0] iter_pairs
);

  import imm_code_pkg::*;

  localparam int BEATS = COLUMNS;
  localparam int WORDS = COLUMNS / 2;
  localparam int INIT_LATENCY = 5;
  localparam int REPORT_WAIT = 8;
  localparam logic [1:0] STEP_LOW = 2'd0;
  localparam logic [1:0] STEP_HIGH = 2'd1;
  localparam logic [1:0] STEP_WORD = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    INIT,
    ITERATE,
    READOUT,
    REPORT
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [6:0] column;
  } tag_t;

  state_t      state;
  logic [7:0]  remaining;
  logic [2:0]  setting;
  logic [6:0]  init_writes;
  tag_t        init_tag [1:INIT_LATENCY];
  logic [4:0]  decision_iteration;
  logic        converged;
  logic [1:0]  readout_step;
  logic        readout_active;
  tag_t        readout_tag;
  logic        readout_granted;
  logic        readout_last_granted;
  logic        readout_finished;
  logic [3:0]  report_wait;
  logic [2:0]  next_setting;
  logic        stop_now;

  always_comb begin
    next_setting = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (remaining[index]) begin
        next_setting = 3'(index);
      end
    end
  end

  assign stop_now = (state == ITERATE) && decision_valid && (decision_converged || (decision_iteration == pass_max_iter));
  assign schedule_stop = stop_now;

  // Pass sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      remaining <= 8'd0;
      setting <= 3'd0;
      llr_rd_slot <= 1'b0;
      dec_rd_slot <= 1'b0;
      pass_scale <= 4'd0;
      pass_clip <= 5'd0;
      pass_max_iter <= 5'd1;
      sample_done <= 1'b0;
      syndrome_clear <= 1'b0;
      schedule_start <= 1'b0;
      decision_iteration <= 5'd0;
      converged <= 1'b0;
      report_wait <= 4'd0;
      pass_valid <= 1'b0;
      pass_setting <= 3'd0;
      pass_bin <= 5'd0;
      pass_miscorrect <= 1'b0;
    end else begin
      sample_done <= 1'b0;
      syndrome_clear <= 1'b0;
      schedule_start <= 1'b0;
      pass_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (enable && sample_ready && !sample_done) begin
            llr_rd_slot <= sample_slot;
            dec_rd_slot <= sample_slot;
            remaining <= setting_enable;
            state <= SELECT;
          end
        end

        SELECT: begin
          if (remaining == 8'd0) begin
            sample_done <= 1'b1;
            state <= IDLE;
          end else if (!enable) begin
            state <= IDLE;
          end else begin
            setting <= next_setting;
            remaining[next_setting] <= 1'b0;
            pass_scale <= setting_scale[4*next_setting +: 4];
            pass_clip <= setting_clip[5*next_setting +: 5];
            pass_max_iter <= (max_iter == 5'd0) ? 5'd1 : max_iter;
            syndrome_clear <= 1'b1;
            converged <= 1'b0;
            state <= INIT;
          end
        end

        INIT: begin
          if (init_writes == 7'(BEATS)) begin
            schedule_start <= 1'b1;
            decision_iteration <= 5'd1;
            state <= ITERATE;
          end
        end

        ITERATE: begin
          if (decision_valid) begin
            if (decision_converged) begin
              converged <= 1'b1;
              state <= READOUT;
            end else if (decision_iteration == pass_max_iter) begin
              report_wait <= 4'd0;
              state <= REPORT;
            end else begin
              decision_iteration <= decision_iteration + 5'd1;
            end
          end
        end

        READOUT: begin
          if (readout_finished) begin
            report_wait <= 4'd0;
            state <= REPORT;
          end
        end

        REPORT: begin
          report_wait <= report_wait + 4'd1;
          if (report_wait == 4'(REPORT_WAIT - 1)) begin
            pass_valid <= 1'b1;
            pass_setting <= setting;
            pass_bin <= converged ? decision_iteration : 5'd0;
            pass_miscorrect <= converged && miscorrect;
            state <= SELECT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // STATUS.BUSY counts passes only, not the choice of the next setting
  assign pass_running = (state != IDLE) && (state != SELECT);

  // Iteration results
  always_ff @(posedge clk) begin
    if (reset) begin
      traj_valid <= 1'b0;
      traj_setting <= 3'd0;
      traj_iter <= 5'd0;
      traj_unsat <= 9'd0;
    end else begin
      traj_valid <= (state == ITERATE) && decision_valid;
      if ((state == ITERATE) && decision_valid) begin
        traj_setting <= setting;
        traj_iter <= decision_iteration;
        traj_unsat <= iteration_unsat;
      end
    end
  end

  // LLR reads at pass start
  always_ff @(posedge clk) begin
    if (reset) begin
      llr_rd_req <= 1'b0;
      llr_rd_beat <= 7'd0;
    end else if ((state == SELECT) && (remaining != 8'd0) && enable) begin
      llr_rd_req <= 1'b1;
      llr_rd_beat <= 7'd0;
    end else if (llr_rd_req && llr_rd_grant) begin
      llr_rd_req <= llr_rd_beat != 7'(BEATS - 1);
      llr_rd_beat <= llr_rd_beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 1; index <= INIT_LATENCY; index++) begin
        init_tag[index] <= '0;
      end
    end else begin
      init_tag[1] <= '{valid: llr_rd_req && llr_rd_grant, column: llr_rd_beat};
      for (int index = 2; index <= INIT_LATENCY; index++) begin
        init_tag[index] <= init_tag[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (state == SELECT)) begin
      init_writes <= 7'd0;
    end else if (init_tag[INIT_LATENCY].valid) begin
      init_writes <= init_writes + 7'd1;
    end
  end

  // Read-out, two columns for each decision word. Both columns are read before the word is
  // requested, so the word arrives with the first column's hard decisions and only its upper
  // half has to wait a cycle. A refused request repeats all three steps.
  always_ff @(posedge clk) begin
    if (reset) begin
      readout_active <= 1'b0;
      readout_step <= STEP_LOW;
      dec_rd_req <= 1'b0;
      dec_rd_word <= 6'd0;
      post_read_address <= 7'd0;
      post_read_enable <= 1'b0;
    end else if ((state == ITERATE) && stop_now && decision_converged) begin
      readout_active <= 1'b1;
      readout_step <= STEP_LOW;
      dec_rd_req <= 1'b0;
      dec_rd_word <= 6'd0;
      post_read_address <= 7'd0;
      post_read_enable <= 1'b1;
    end else if (readout_active) begin
      dec_rd_req <= 1'b0;
      post_read_address <= 7'd0;
      post_read_enable <= 1'b0;
      case (readout_step)
        STEP_LOW: begin
          post_read_address <= {dec_rd_word, 1'b1};
          post_read_enable <= 1'b1;
          readout_step <= STEP_HIGH;
        end
        STEP_HIGH: begin
          dec_rd_req <= 1'b1;
          readout_step <= STEP_WORD;
        end
        default: begin
          readout_step <= STEP_LOW;
          if (!dec_rd_grant) begin
            post_read_address <= {dec_rd_word, 1'b0};
            post_read_enable <= 1'b1;
          end else if (dec_rd_word != 6'(WORDS - 1)) begin
            dec_rd_word <= dec_rd_word + 6'd1;
            post_read_address <= {dec_rd_word + 6'd1, 1'b0};
            post_read_enable <= 1'b1;
          end else begin
            readout_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // The word arrives two cycles after its grant, with the low column out of the rotator
  always_ff @(posedge clk) begin
    if (reset) begin
      readout_tag <= '0;
      readout_granted <= 1'b0;
      readout_last_granted <= 1'b0;
      compare_valid <= 1'b0;
      compare_high <= 1'b0;
      readout_finished <= 1'b0;
    end else begin
      readout_tag <= '{valid: post_read_enable, column: post_read_address};
      readout_granted <= dec_rd_req && dec_rd_grant;
      if (state != READOUT) begin
        readout_last_granted <= 1'b0;
      end else if (dec_rd_req && dec_rd_grant && (dec_rd_word == 6'(WORDS - 1))) begin
        readout_last_granted <= 1'b1;
      end
      compare_valid <= readout_granted || (compare_valid && !compare_high);
      compare_high <= compare_valid && !compare_high;
      readout_finished <= compare_high && readout_last_granted;
    end
  end

  // Rotation at pass start and read-out, one cycle ahead of the data. Read-out turns each column
  // back by its initial shift.
  always_comb begin
    if (init_tag[2].valid) begin
      rotate_amount_next = column_init_shift(init_tag[2].column);
    end else if (readout_tag.valid) begin
      rotate_amount_next = 6'd0 - column_init_shift(readout_tag.column);
    end else begin
      rotate_amount_next = 6'd0;
    end
  end

  assign source_next = state == INIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_select <= 1'b0;
      post_write_address <= 7'd0;
      post_write_enable <= 1'b0;
    end else begin
      init_select <= state == INIT;
      post_write_address <= init_tag[INIT_LATENCY].valid ? init_tag[INIT_LATENCY].column : 7'd0;
      post_write_enable <= init_tag[INIT_LATENCY].valid;
    end
  end

  // Cycles per iteration, counted between the first reads of consecutive iterations of a pass.
  // The increments are registered so that the 32-bit adders start from flops.
  logic [8:0] gap;
  logic       gap_running;
  logic [8:0] cycles_increment;
  logic       pairs_increment;

  always_ff @(posedge clk) begin
    if (reset || (state == SELECT)) begin
      gap <= 9'd0;
      gap_running <= 1'b0;
    end else if (iteration_start) begin
      gap <= 9'd1;
      gap_running <= 1'b1;
    end else if (gap != 9'h1FF) begin
      gap <= gap + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_increment <= 9'd0;
      pairs_increment <= 1'b0;
    end else begin
      cycles_increment <= (iteration_start && gap_running) ? gap : 9'd0;
      pairs_increment <= iteration_start && gap_running;
    end
  end

  imm_regs_counter #(
    .INCREMENT_WIDTH(9)
  ) u_iter_cycles (
    .clk         (clk),
    .reset       (reset),
    .increment   (cycles_increment),
    .preset      (iter_cycles_write),
    .preset_bytes(4'b1111),
    .preset_data (iter_cycles_wdata),
    .count       (iter_cycles)
  );

  imm_regs_counter #(
    .INCREMENT_WIDTH(1)
  ) u_iter_pairs (
    .clk         (clk),
    .reset       (reset),
    .increment   (pairs_increment),
    .preset      (iter_pairs_write),
    .preset_bytes(4'b1111),
    .preset_data (iter_pairs_wdata),
    .count       (iter_pairs)
  );

endmodule
