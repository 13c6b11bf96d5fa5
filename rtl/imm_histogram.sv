// Iteration and trajectory histograms. Pass and trajectory events from the decoder wait in a
// four-entry queue and are binned by one read-modify-write engine, which also serves firmware
// reads and writes. A clear writes zero to one address of all three macros per cycle whenever
// the engine is idle, so an update is never split by the clear and never restores an old count.
module imm_histogram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Events from the decoder
  input  logic        traj_valid,
  input  logic [2:0]  traj_setting,
  input  logic [4:0]  traj_iter,
  input  logic [8:0]  traj_unsat,
  input  logic        pass_valid,
  input  logic [2:0]  pass_setting,
  input  logic [4:0]  pass_bin,
  input  logic        pass_miscorrect,
  input  logic        sample_end,

  // Firmware access, level handshake from the register block
  input  logic        hist_req,
  input  logic        hist_write,
  input  logic        hist_traj,
  input  logic [10:0] hist_index,
  input  logic [31:0] hist_wdata,
  output logic        hist_ack,
  output logic [31:0] hist_rdata,
  input  logic        clear_req,
  output logic        clear_busy,

  // MISCORRECTIONS counter
  input  logic        preset_miscorrections,
  input  logic [3:0]  preset_bytes,
  input  logic [31:0] preset_data,
  output logic [31:0] miscorrections_count,

  // Interrupt sources
  output logic        clear_done,
  output logic        sample_done
);

  typedef enum logic [1:0] {
    TARGET_ITER,
    TARGET_TRAJ_LOW,
    TARGET_TRAJ_HIGH
  } target_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CAPTURE,
    ENGINE_SELECT,
    ENGINE_MODIFY,
    ENGINE_WRITE
  } engine_state_t;

  localparam int QUEUE_DEPTH = 4;

  // Trajectory log bin of the unsatisfied count
  function automatic logic [2:0] log_bin(input logic [8:0] unsat);
    logic [2:0] bin;
    bin = 3'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (unsat[bit_index]) begin
        bin = (bit_index >= 6) ? 3'd7 : 3'(bit_index + 1);
      end
    end
    return bin;
  endfunction

  // Event queue
  logic [1:0]  queue_target  [QUEUE_DEPTH];
  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic [1:0]  queue_lane    [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  traj_bin;
  logic [1:0]  traj_target;
  logic [7:0]  traj_address;
  logic [7:0]  pass_address;
  logic        queue_pop;
  logic [2:0]  queue_count_next;

  assign traj_bin     = log_bin(traj_unsat);
  assign traj_target  = traj_bin[2] ? TARGET_TRAJ_HIGH : TARGET_TRAJ_LOW;
  assign traj_address = {traj_setting, traj_iter - 5'd1};
  assign pass_address = {pass_setting, pass_bin};

  assign queue_count_next = queue_count + 3'(traj_valid) + 3'(pass_valid) - 3'(queue_pop);

  // A trajectory event and a pass event of the same cycle enter the queue in that order
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head  <= queue_head + 2'(queue_pop);
      queue_tail  <= queue_tail + 2'(traj_valid) + 2'(pass_valid);
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (traj_valid) begin
      queue_target[queue_tail]  <= traj_target;
      queue_address[queue_tail] <= traj_address;
      queue_lane[queue_tail]    <= traj_bin[1:0];
    end
    if (pass_valid) begin
      queue_target[queue_tail + 2'(traj_valid)]  <= TARGET_ITER;
      queue_address[queue_tail + 2'(traj_valid)] <= pass_address;
      queue_lane[queue_tail + 2'(traj_valid)]    <= 2'd0;
    end
  end

  // Events are spaced far enough apart that the queue never overflows
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (queue_count_next <= 3'(QUEUE_DEPTH));
    end
  end

  // Clear state and handshake
  logic       clearing;
  logic       clear_seen;
  logic [7:0] clear_address;
  logic       clear_start;
  logic       clear_step;

  assign clear_start = clear_req & ~clear_seen & ~clearing;
  assign clear_busy  = clearing | clear_seen;

  // Engine arbitration: queued events first, firmware only outside a clear
  engine_state_t engine_state;
  logic          engine_idle;
  logic          engine_free;
  logic          firmware_pending;
  logic          issue_event;
  logic          issue_firmware;
  logic          op_firmware;
  logic          op_write;
  logic [1:0]    op_target;
  logic [7:0]    op_address;
  logic [1:0]    op_lane;
  logic [31:0]   op_wdata;

  // The next operation is taken in the write cycle of an update, so back-to-back
  // updates cost five cycles each. A firmware operation is not followed at once,
  // because its request is still high until the acknowledge.
  assign engine_idle      = engine_state == ENGINE_IDLE;
  assign engine_free      = engine_idle | ((engine_state == ENGINE_WRITE) & ~op_firmware);
  assign firmware_pending = hist_req & ~hist_ack & ~clearing;
  assign issue_event      = engine_free & (queue_count != 3'd0);
  assign issue_firmware   = engine_free & ~issue_event & firmware_pending;
  assign queue_pop        = issue_event;
  assign clear_step       = clearing & engine_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE:    engine_state <= (issue_event || issue_firmware) ? ENGINE_READ : ENGINE_IDLE;
        ENGINE_READ:    engine_state <= ENGINE_CAPTURE;
        ENGINE_CAPTURE: engine_state <= ENGINE_SELECT;
        ENGINE_SELECT:  engine_state <= ENGINE_MODIFY;
        ENGINE_MODIFY:  engine_state <= ENGINE_WRITE;
        default:        engine_state <= (issue_event || issue_firmware) ? ENGINE_READ : ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_firmware <= 1'b0;
      op_write    <= 1'b0;
    end else if (issue_event) begin
      op_firmware <= 1'b0;
      op_write    <= 1'b1;
    end else if (issue_firmware) begin
      op_firmware <= 1'b1;
      op_write    <= hist_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_event) begin
      op_target  <= queue_target[queue_head];
      op_address <= queue_address[queue_head];
      op_lane    <= queue_lane[queue_head];
    end else if (issue_firmware) begin
      op_target  <= hist_traj ? (hist_index[2] ? TARGET_TRAJ_HIGH : TARGET_TRAJ_LOW) : TARGET_ITER;
      op_address <= hist_traj ? hist_index[10:3] : hist_index[7:0];
      op_lane    <= hist_traj ? hist_index[1:0] : 2'd0;
      op_wdata   <= hist_wdata;
    end
  end

  // Clear sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing      <= 1'b0;
      clear_seen    <= 1'b0;
      clear_address <= 8'd0;
    end else begin
      clear_seen <= clear_req & (clear_seen | clear_start);
      if (clear_start) begin
        clearing      <= 1'b1;
        clear_address <= 8'd0;
      end else if (clear_step) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'hFF) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // Macro ports
  logic [2:0]   macro_enable;
  logic [2:0]   macro_write;
  logic [7:0]   macro_address;
  logic [31:0]  iter_write_data;
  logic [127:0] traj_write_data [2];
  logic [31:0]  iter_read_data;
  logic [127:0] traj_read_data [2];
  logic [31:0]  iter_word;
  logic [127:0] traj_word [2];
  logic [31:0]  new_value;
  logic         engine_access;
  logic         engine_writes;

  assign engine_access = (engine_state == ENGINE_READ) | engine_writes;
  assign engine_writes = (engine_state == ENGINE_WRITE) & op_write;
  assign macro_address = clear_step ? clear_address : op_address;

  for (genvar macro = 0; macro < 3; macro++) begin : g_port
    assign macro_enable[macro] = clear_step | (engine_access & (op_target == 2'(macro)));
    assign macro_write[macro]  = clear_step | (engine_writes & (op_target == 2'(macro)));
  end

  assign iter_write_data = clear_step ? 32'd0 : new_value;

  for (genvar half = 0; half < 2; half++) begin : g_traj_data
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign traj_write_data[half][32*lane +: 32] = clear_step ? 32'd0
                                                  : (op_lane == 2'(lane)) ? new_value
                                                  : traj_word[half][32*lane +: 32];
    end
  end

  imm_sram_256x32 u_iter_hist (
    .clk         (clk),
    .chip_enable (macro_enable[0]),
    .write_enable(macro_write[0]),
    .address     (macro_address),
    .write_data  (iter_write_data),
    .read_data   (iter_read_data)
  );

  imm_sram_256x128 u_traj_hist_0 (
    .clk         (clk),
    .chip_enable (macro_enable[1]),
    .write_enable(macro_write[1]),
    .address     (macro_address),
    .write_data  (traj_write_data[0]),
    .read_data   (traj_read_data[0])
  );

  imm_sram_256x128 u_traj_hist_1 (
    .clk         (clk),
    .chip_enable (macro_enable[2]),
    .write_enable(macro_write[2]),
    .address     (macro_address),
    .write_data  (traj_write_data[1]),
    .read_data   (traj_read_data[1])
  );

  // Read data registered before any logic
  logic read_data_clk;

  imm_clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     ((engine_state == ENGINE_CAPTURE) | reset),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    iter_word    <= iter_read_data;
    traj_word[0] <= traj_read_data[0];
    traj_word[1] <= traj_read_data[1];
  end

  // Select the counter, then modify it: saturating increment for an event, the
  // firmware word for a write
  logic [31:0] old_value;
  logic [31:0] incremented;

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_SELECT) begin
      case (op_target)
        TARGET_TRAJ_LOW:  old_value <= traj_word[0][32*op_lane +: 32];
        TARGET_TRAJ_HIGH: old_value <= traj_word[1][32*op_lane +: 32];
        default:          old_value <= iter_word;
      endcase
    end
  end

  assign incremented = (&old_value) ? old_value : old_value + 32'd1;

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_MODIFY) begin
      new_value <= op_firmware ? op_wdata : incremented;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_MODIFY && op_firmware) begin
      hist_rdata <= old_value;
    end
  end

  // Firmware acknowledge, held until the request drops
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_ack <= 1'b0;
    end else if (engine_state == ENGINE_WRITE && op_firmware) begin
      hist_ack <= 1'b1;
    end else if (!hist_req) begin
      hist_ack <= 1'b0;
    end
  end

  // Interrupt sources
  logic sample_end_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_step & (clear_address == 8'hFF);
    end
  end

  // SAMPLE_DONE waits until every queued event of the sample is written
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_end_pending <= 1'b0;
      sample_done        <= 1'b0;
    end else begin
      sample_done <= sample_end_pending & engine_idle & (queue_count == 3'd0) & ~traj_valid & ~pass_valid;
      if (sample_end) begin
        sample_end_pending <= 1'b1;
      end else if (engine_idle && queue_count == 3'd0 && !traj_valid && !pass_valid) begin
        sample_end_pending <= 1'b0;
      end
    end
  end

  // MISCORRECTIONS
  logic miscorrection_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      miscorrection_event <= 1'b0;
    end else begin
      miscorrection_event <= pass_valid & pass_miscorrect;
    end
  end

  imm_regs_counter #(.INCREMENT_WIDTH(1)) u_miscorrections (
    .clk         (clk),
    .reset       (reset),
    .increment   (miscorrection_event),
    .preset      (preset_miscorrections),
    .preset_bytes(preset_bytes),
    .preset_data (preset_data),
    .count       (miscorrections_count)
  );

endmodule
