// Layered min-sum decoder of the monitor, 64 lanes wide.
// The posterior memory holds each column in the alignment of the layer that last wrote it, so one
// rotator on the read side serves pass start, phase 1 and read-out. A posterior read is written back
// 45 cycles later. That is one cycle later than the lanes need, so the syndrome's decision on an
// iteration can stop the first write-back of the next one without a long path.
module imm_decoder #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Settings
  input  logic         enable,
  input  logic [4:0]   max_iter,
  input  logic [7:0]   setting_enable,
  input  logic [31:0]  setting_scale,
  input  logic [39:0]  setting_clip,

  // Samples
  input  logic         sample_ready,
  input  logic         sample_slot,
  output logic         sample_done,
  output logic         busy,
  output logic         pass_running,

  // LLR read port
  output logic         llr_rd_req,
  output logic         llr_rd_slot,
  output logic [6:0]   llr_rd_beat,
  output logic [3:0]   pass_scale,
  output logic [4:0]   pass_clip,
  input  logic         llr_rd_grant,
  // The read latency is fixed, so the data is taken by its tag and not by its valid
  // verilator lint_off UNUSEDSIGNAL
  input  logic         llr_rd_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [383:0] llr_rd_data,

  // Decision read port
  output logic         dec_rd_req,
  output logic         dec_rd_slot,
  output logic [5:0]   dec_rd_word,
  input  logic         dec_rd_grant,
  input  logic         dec_rd_valid,
  input  logic [127:0] dec_rd_data,

  // Syndrome
  output logic         syndrome_clear,
  output logic [63:0]  hard,
  output logic         hard_valid,
  output logic         hard_first,
  output logic         hard_last,
  output logic         hard_iteration_last,
  output logic [63:0]  sign_changed,
  output logic         change_valid,
  output logic         change_last,
  output logic         compare_valid,
  output logic         compare_high,
  output logic         decision_word_valid,
  output logic [127:0] decision_word,
  input  logic         decision_valid,
  input  logic         decision_converged,
  input  logic [8:0]   iteration_unsat,
  input  logic         miscorrect,

  // Histogram events
  output logic         traj_valid,
  output logic [2:0]   traj_setting,
  output logic [4:0]   traj_iter,
  output logic [8:0]   traj_unsat,
  output logic         pass_valid,
  output logic [2:0]   pass_setting,
  output logic [4:0]   pass_bin,
  output logic         pass_miscorrect,

  // Performance counters
  input  logic         iter_cycles_write,
  input  logic [31:0]  iter_cycles_wdata,
  output logic [31:0]  iter_cycles,
  input  logic         iter_pairs_write,
  input  logic [31:0]  iter_pairs_wdata,
  output logic [31:0]  iter_pairs
);

  import imm_code_pkg::*;

  localparam int STATE_BITS = 19;
  localparam int CHUNK_LANES = 13;
  localparam int CHUNK_BITS = STATE_BITS * CHUNK_LANES;

  // Only the 64-lane build exists. Any other value names a module that does not exist, so
  // elaboration stops here.
  if (LANES != 64) begin : g_lanes_must_be_64
    imm_decoder_lanes_must_be_64 u_unsupported ();
  end

  // Clocks
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = busy || reset;

  imm_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // Control and schedule
  logic        schedule_start;
  logic        schedule_stop;
  logic [4:0]  pass_max_iter;
  logic        iteration_start;

  logic        source_next;
  logic        init_select;
  logic [5:0]  control_rotate_amount;
  logic [6:0]  control_read_address;
  logic        control_read_enable;
  logic [6:0]  control_write_address;
  logic        control_write_enable;

  logic [6:0]  schedule_read_address;
  logic        schedule_read_enable;
  logic [6:0]  sign_read_address;
  logic [1:0]  sign_read_enable;
  logic [5:0]  schedule_rotate_amount;
  logic        old_load;
  logic [4:0]  prefetch_load;
  logic        sign_select;
  logic [5:0]  old_position;
  logic        first_iteration;
  logic [5:0]  fifo_write_address;
  logic        fifo_write_enable;
  logic [6:0]  sign_write_address;
  logic [1:0]  sign_write_enable;
  logic [5:0]  running_position;
  logic        running_first;
  logic [5:0]  fifo_read_address;
  logic        fifo_read_enable;
  logic        final_load;
  logic [5:0]  new_position;
  logic [4:0]  check_write_chunk;
  logic [5:0]  check_address;
  logic        check_enable;
  logic        check_write;
  logic [6:0]  schedule_write_address;
  logic        schedule_write_enable;

  imm_decoder_control u_control (
    .clk               (clk),
    .reset             (reset),
    .enable            (enable),
    .max_iter          (max_iter),
    .setting_enable    (setting_enable),
    .setting_scale     (setting_scale),
    .setting_clip      (setting_clip),
    .sample_ready      (sample_ready),
    .sample_slot       (sample_slot),
    .sample_done       (sample_done),
    .busy              (busy),
    .pass_running      (pass_running),
    .llr_rd_req        (llr_rd_req),
    .llr_rd_slot       (llr_rd_slot),
    .llr_rd_beat       (llr_rd_beat),
    .pass_scale        (pass_scale),
    .pass_clip         (pass_clip),
    .llr_rd_grant      (llr_rd_grant),
    .dec_rd_req        (dec_rd_req),
    .dec_rd_slot       (dec_rd_slot),
    .dec_rd_word       (dec_rd_word),
    .dec_rd_grant      (dec_rd_grant),
    .schedule_start    (schedule_start),
    .schedule_stop     (schedule_stop),
    .pass_max_iter     (pass_max_iter),
    .iteration_start   (iteration_start),
    .syndrome_clear    (syndrome_clear),
    .decision_valid    (decision_valid),
    .decision_converged(decision_converged),
    .iteration_unsat   (iteration_unsat),
    .miscorrect        (miscorrect),
    .compare_valid     (compare_valid),
    .compare_high      (compare_high),
    .source_next       (source_next),
    .init_select       (init_select),
    .rotate_amount_next(control_rotate_amount),
    .post_read_address (control_read_address),
    .post_read_enable  (control_read_enable),
    .post_write_address(control_write_address),
    .post_write_enable (control_write_enable),
    .traj_valid        (traj_valid),
    .traj_setting      (traj_setting),
    .traj_iter         (traj_iter),
    .traj_unsat        (traj_unsat),
    .pass_valid        (pass_valid),
    .pass_setting      (pass_setting),
    .pass_bin          (pass_bin),
    .pass_miscorrect   (pass_miscorrect),
    .iter_cycles_write (iter_cycles_write),
    .iter_cycles_wdata (iter_cycles_wdata),
    .iter_cycles       (iter_cycles),
    .iter_pairs_write  (iter_pairs_write),
    .iter_pairs_wdata  (iter_pairs_wdata),
    .iter_pairs        (iter_pairs)
  );

  imm_decoder_schedule u_schedule (
    .clk                (clk),
    .reset              (reset),
    .start              (schedule_start),
    .stop               (schedule_stop),
    .max_iter           (pass_max_iter),
    .iteration_start    (iteration_start),
    .post_read_address  (schedule_read_address),
    .post_read_enable   (schedule_read_enable),
    .sign_read_address  (sign_read_address),
    .sign_read_enable   (sign_read_enable),
    .rotate_amount_next (schedule_rotate_amount),
    .old_load           (old_load),
    .prefetch_load      (prefetch_load),
    .sign_select        (sign_select),
    .old_position       (old_position),
    .first_iteration    (first_iteration),
    .hard_valid         (hard_valid),
    .hard_first         (hard_first),
    .hard_last          (hard_last),
    .hard_iteration_last(hard_iteration_last),
    .fifo_write_address (fifo_write_address),
    .fifo_write_enable  (fifo_write_enable),
    .sign_write_address (sign_write_address),
    .sign_write_enable  (sign_write_enable),
    .running_position   (running_position),
    .running_first      (running_first),
    .fifo_read_address  (fifo_read_address),
    .fifo_read_enable   (fifo_read_enable),
    .final_load         (final_load),
    .new_position       (new_position),
    .check_write_chunk  (check_write_chunk),
    .check_address      (check_address),
    .check_enable       (check_enable),
    .check_write        (check_write),
    .change_valid       (change_valid),
    .change_last        (change_last),
    .post_write_address (schedule_write_address),
    .post_write_enable  (schedule_write_enable)
  );

  // Posterior port controls. Each source holds zero while the other runs.
  logic [6:0]   post_read_address;
  logic         post_read_enable;
  logic [6:0]   post_write_address;
  logic         post_write_enable;
  logic [5:0]   rotate_amount_next;

  assign post_read_address = schedule_read_address | control_read_address;
  assign post_read_enable = schedule_read_enable | control_read_enable;
  assign post_write_address = schedule_write_address | control_write_address;
  assign post_write_enable = schedule_write_enable | control_write_enable;
  assign rotate_amount_next = schedule_rotate_amount | control_rotate_amount;

  // Posterior memory, eight lanes a macro
  logic [511:0] post_read_data;
  logic [511:0] post_read_register;
  logic [511:0] post_write_data;

  imm_rf_128x64 u_post_0 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[63:0]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[63:0])
  );

  imm_rf_128x64 u_post_1 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[127:64]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[127:64])
  );

  imm_rf_128x64 u_post_2 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[191:128]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[191:128])
  );

  imm_rf_128x64 u_post_3 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[255:192]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[255:192])
  );

  imm_rf_128x64 u_post_4 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[319:256]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[319:256])
  );

  imm_rf_128x64 u_post_5 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[383:320]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[383:320])
  );

  imm_rf_128x64 u_post_6 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[447:384]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[447:384])
  );

  imm_rf_128x64 u_post_7 (
    .write_clk    (clk),
    .write_enable (post_write_enable),
    .write_address(post_write_address),
    .write_data   (post_write_data[511:448]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (post_read_enable),
    .read_address (post_read_address),
    .read_data    (post_read_data[511:448])
  );

  always_ff @(posedge datapath_clk) begin
    post_read_register <= post_read_data;
  end

  // Rotator
  logic [511:0] rotated;

  imm_rotator u_rotator (
    .clk        (datapath_clk),
    .source_next(source_next),
    .amount_next(rotate_amount_next),
    .posterior  (post_read_register),
    .llr        (llr_rd_data),
    .rotated    (rotated)
  );

  for (genvar lane = 0; lane < Z; lane++) begin : g_hard
    assign hard[lane] = rotated[8*lane+7];
  end

  // Edge signs, layers 0 to 2 and 3 to 5
  logic [63:0] sign_write_data;
  logic [63:0] sign_read_data [2];
  logic [63:0] sign_read_register [2];
  logic [63:0] edge_sign_old;

  imm_rf_128x64 u_sign_0 (
    .write_clk    (clk),
    .write_enable (sign_write_enable[0]),
    .write_address(sign_write_address),
    .write_data   (sign_write_data),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (sign_read_enable[0]),
    .read_address (sign_read_address),
    .read_data    (sign_read_data[0])
  );

  imm_rf_128x64 u_sign_1 (
    .write_clk    (clk),
    .write_enable (sign_write_enable[1]),
    .write_address(sign_write_address),
    .write_data   (sign_write_data),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (sign_read_enable[1]),
    .read_address (sign_read_address),
    .read_data    (sign_read_data[1])
  );

  always_ff @(posedge datapath_clk) begin
    sign_read_register[0] <= sign_read_data[0];
    sign_read_register[1] <= sign_read_data[1];
  end

  assign edge_sign_old = sign_select ? sign_read_register[1] : sign_read_register[0];

  // Q FIFO, 64 lanes x 7 bits across seven macros
  logic [447:0] fifo_write_data;
  logic [447:0] fifo_read_data;
  logic [447:0] fifo_read_register;

  imm_rf_64x64 u_qfifo_0 (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data[63:0]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data[63:0])
  );

  imm_rf_64x64 u_qfifo_1 (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data[127:64]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data[127:64])
  );

  imm_rf_64x64 u_qfifo_2 (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data[191:128]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data[191:128])
  );

  imm_rf_64x64 u_qfifo_3 (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data[255:192]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data[255:192])
  );

  imm_rf_64x64 u_qfifo_4 (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data[319:256]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data[319:256])
  );

  imm_rf_64x64 u_qfifo_5 (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data[383:320]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data[383:320])
  );

  imm_rf_64x64 u_qfifo_6 (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data[447:384]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data[447:384])
  );

  always_ff @(posedge datapath_clk) begin
    fifo_read_register <= fifo_read_data;
  end

  // Check state, five words a layer with 13 lanes a word
  logic [CHUNK_BITS-1:0] check_read_data;
  logic [255-CHUNK_BITS:0] check_read_unused;
  logic [CHUNK_BITS-1:0] check_read_register;
  logic [CHUNK_BITS-1:0] check_write_data;
  logic [CHUNK_BITS-1:0] check_write_next;
  logic [STATE_BITS-1:0] final_state [Z];

  imm_sram_64x256 u_check_state (
    .clk         (clk),
    .chip_enable (check_enable),
    .write_enable(check_write),
    .address     (check_address),
    .write_data  ({{(256 - CHUNK_BITS){1'b0}}, check_write_data}),
    .read_data   ({check_read_unused, check_read_data})
  );

  always_ff @(posedge datapath_clk) begin
    check_read_register <= check_read_data;
  end

  always_comb begin
    check_write_next = '0;
    for (int lane = 0; lane < Z; lane++) begin
      if (check_write_chunk[lane / CHUNK_LANES]) begin
        check_write_next[STATE_BITS*(lane % CHUNK_LANES) +: STATE_BITS] = final_state[lane];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    check_write_data <= check_write_next;
  end

  // Lanes
  for (genvar lane = 0; lane < Z; lane++) begin : g_lane
    imm_decoder_lane u_lane (
      .clk             (clk),
      .reset           (reset),
      .enable          (datapath_enable),
      .scan_en         (scan_en),
      .posterior       (rotated[8*lane +: 8]),
      .edge_sign_old   (edge_sign_old[lane]),
      .old_position    (old_position),
      .first_iteration (first_iteration),
      .old_load        (old_load),
      .prefetch_load   (prefetch_load[lane / CHUNK_LANES]),
      .prefetch_state  (check_read_register[STATE_BITS*(lane % CHUNK_LANES) +: STATE_BITS]),
      .q               (fifo_write_data[7*lane +: 7]),
      .running_position(running_position),
      .running_first   (running_first),
      .final_load      (final_load),
      .new_position    (new_position),
      .fifo_q          (fifo_read_register[7*lane +: 7]),
      .final_state     (final_state[lane]),
      .init_select     (init_select),
      .init_posterior  (rotated[8*lane +: 8]),
      .write_posterior (post_write_data[8*lane +: 8]),
      .sign_changed    (sign_changed[lane])
    );

    assign sign_write_data[lane] = fifo_write_data[7*lane+6];
  end

  // Decision words go straight to the syndrome
  assign decision_word_valid = dec_rd_valid;
  assign decision_word = dec_rd_data;

endmodule
