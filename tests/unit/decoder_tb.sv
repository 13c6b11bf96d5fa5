// Unit testbench of the decoder and syndrome check, with a behavioural capture unit
`timescale 1ns / 1ps

module decoder_tb;

  localparam int N = 4608;
  localparam int TIMEOUT = 2000000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // Test settings
  int          deny_percent = 0;
  int          reset_at = 0;
  int          disable_at = 0;
  int          preset = 0;
  int          samples = 1;
  logic        preset_write = 1'b0;
  int          max_iter_value = 8;
  int          setting_enable_value = 1;
  int          scale_value [8];
  int          clip_value [8];
  string       case_path;
  logic [5:0]  llr_memory [N];
  logic        decision_memory [N];
  logic [31:0] random_state = 32'h1234_5678;

  // Decoder and syndrome
  logic         enable;
  logic [4:0]   max_iter;
  logic [7:0]   setting_enable;
  logic [31:0]  setting_scale;
  logic [39:0]  setting_clip;
  logic         sample_ready;
  logic         sample_slot;
  logic         sample_done;
  logic         busy;
  logic         llr_rd_req;
  logic         llr_rd_slot;
  logic [6:0]   llr_rd_beat;
  logic [3:0]   pass_scale;
  logic [4:0]   pass_clip;
  logic         llr_rd_grant;
  logic         llr_rd_valid;
  logic [383:0] llr_rd_data;
  logic         dec_rd_req;
  logic         dec_rd_slot;
  logic [5:0]   dec_rd_word;
  logic         dec_rd_grant;
  logic         dec_rd_valid;
  logic [127:0] dec_rd_data;
  logic         syndrome_clear;
  logic [63:0]  hard;
  logic         hard_valid;
  logic         hard_first;
  logic         hard_last;
  logic         hard_iteration_last;
  logic [63:0]  sign_changed;
  logic         change_valid;
  logic         change_last;
  logic         compare_valid;
  logic         compare_high;
  logic         decision_word_valid;
  logic [127:0] decision_word;
  logic         decision_valid;
  logic         decision_converged;
  logic [8:0]   iteration_unsat;
  logic         miscorrect;
  logic         traj_valid;
  logic [2:0]   traj_setting;
  logic [4:0]   traj_iter;
  logic [8:0]   traj_unsat;
  logic         pass_valid;
  logic [2:0]   pass_setting;
  logic [4:0]   pass_bin;
  logic         pass_miscorrect;
  logic [31:0]  iter_cycles;
  logic [31:0]  iter_pairs;

  imm_decoder u_decoder (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .enable             (enable),
    .max_iter           (max_iter),
    .setting_enable     (setting_enable),
    .setting_scale      (setting_scale),
    .setting_clip       (setting_clip),
    .sample_ready       (sample_ready),
    .sample_slot        (sample_slot),
    .sample_done        (sample_done),
    .busy               (busy),
    .llr_rd_req         (llr_rd_req),
    .llr_rd_slot        (llr_rd_slot),
    .llr_rd_beat        (llr_rd_beat),
    .pass_scale         (pass_scale),
    .pass_clip          (pass_clip),
    .llr_rd_grant       (llr_rd_grant),
    .llr_rd_valid       (llr_rd_valid),
    .llr_rd_data        (llr_rd_data),
    .dec_rd_req         (dec_rd_req),
    .dec_rd_slot        (dec_rd_slot),
    .dec_rd_word        (dec_rd_word),
    .dec_rd_grant       (dec_rd_grant),
    .dec_rd_valid       (dec_rd_valid),
    .dec_rd_data        (dec_rd_data),
    .syndrome_clear     (syndrome_clear),
    .hard               (hard),
    .hard_valid         (hard_valid),
    .hard_first         (hard_first),
    .hard_last          (hard_last),
    .hard_iteration_last(hard_iteration_last),
    .sign_changed       (sign_changed),
    .change_valid       (change_valid),
    .change_last        (change_last),
    .compare_valid      (compare_valid),
    .compare_high       (compare_high),
    .decision_word_valid(decision_word_valid),
    .decision_word      (decision_word),
    .decision_valid     (decision_valid),
    .decision_converged (decision_converged),
    .iteration_unsat    (iteration_unsat),
    .miscorrect         (miscorrect),
    .traj_valid         (traj_valid),
    .traj_setting       (traj_setting),
    .traj_iter          (traj_iter),
    .traj_unsat         (traj_unsat),
    .pass_valid         (pass_valid),
    .pass_setting       (pass_setting),
    .pass_bin           (pass_bin),
    .pass_miscorrect    (pass_miscorrect),
    .iter_cycles_write  (preset_write),
    .iter_cycles_wdata  (32'hFFFF_0000),
    .iter_cycles        (iter_cycles),
    .iter_pairs_write   (preset_write),
    .iter_pairs_wdata   (32'hFFFF_FFF0),
    .iter_pairs         (iter_pairs)
  );

  imm_syndrome u_syndrome (
    .clk                (clk),
    .reset              (reset),
    .clear              (syndrome_clear),
    .hard               (hard),
    .hard_valid         (hard_valid),
    .hard_first         (hard_first),
    .hard_last          (hard_last),
    .hard_iteration_last(hard_iteration_last),
    .sign_changed       (sign_changed),
    .change_valid       (change_valid),
    .change_last        (change_last),
    .compare_valid      (compare_valid),
    .compare_high       (compare_high),
    .decision_word_valid(decision_word_valid),
    .decision_word      (decision_word),
    .decision_valid     (decision_valid),
    .decision_converged (decision_converged),
    .iteration_unsat    (iteration_unsat),
    .miscorrect         (miscorrect)
  );

  // Capture unit stand-in: random refusals, fixed latencies, stress on read
  function automatic logic [5:0] stress(input logic [5:0] llr, input logic [3:0] scale, input logic [4:0] clip);
    int value;
    value = ($signed(llr) * int'(scale)) >>> 3;
    if (value > int'(clip)) begin
      value = int'(clip);
    end
    if (value < -int'(clip)) begin
      value = -int'(clip);
    end
    return 6'(value);
  endfunction

  function automatic logic next_grant();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) >= 32'(deny_percent);
  endfunction

  logic         llr_grant_draw;
  logic         dec_grant_draw;
  logic [2:0]   llr_pipe_valid;
  logic [6:0]   llr_pipe_beat [3];
  logic [1:0]   dec_pipe_valid;
  logic [5:0]   dec_pipe_word [2];

  always_ff @(posedge clk) begin
    llr_grant_draw <= next_grant();
    dec_grant_draw <= next_grant();
  end

  assign llr_rd_grant = llr_rd_req && llr_grant_draw;
  assign dec_rd_grant = dec_rd_req && dec_grant_draw;

  always_ff @(posedge clk) begin
    llr_pipe_valid <= {llr_pipe_valid[1:0], llr_rd_grant};
    llr_pipe_beat[0] <= llr_rd_beat;
    llr_pipe_beat[1] <= llr_pipe_beat[0];
    llr_pipe_beat[2] <= llr_pipe_beat[1];
    llr_rd_valid <= llr_pipe_valid[1];
    for (int lane = 0; lane < 64; lane++) begin
      llr_rd_data[6*lane +: 6] <= stress(llr_memory[64*llr_pipe_beat[1] + lane], pass_scale, pass_clip);
    end
    dec_pipe_valid <= {dec_pipe_valid[0], dec_rd_grant};
    dec_pipe_word[0] <= dec_rd_word;
    dec_pipe_word[1] <= dec_pipe_word[0];
    dec_rd_valid <= dec_pipe_valid[0];
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      dec_rd_data[bit_index] <= decision_memory[128*dec_pipe_word[0] + bit_index];
    end
  end

  // Results
  int passes_seen = 0;
  int samples_done = 0;

  always_ff @(posedge clk) begin
    if (traj_valid) begin
      $display("TRAJ %0d %0d %0d", traj_setting, traj_iter, traj_unsat);
    end
    if (pass_valid) begin
      $display("PASS %0d %0d %0d", pass_setting, pass_bin, pass_miscorrect);
      passes_seen <= passes_seen + 1;
    end
    if (sample_done) begin
      samples_done <= samples_done + 1;
    end
    if (syndrome_clear) begin
      $display("START");
    end
    if ((llr_rd_req && (llr_rd_slot != sample_slot)) || (dec_rd_req && (dec_rd_slot != sample_slot))) begin
      $display("ERROR read from slot %0d while slot %0d is offered", llr_rd_req ? llr_rd_slot : dec_rd_slot, sample_slot);
    end
  end

  // Sequence
  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    void'($value$plusargs("deny=%d", deny_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("disable_at=%d", disable_at));
    void'($value$plusargs("preset=%d", preset));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("max_iter=%d", max_iter_value));
    void'($value$plusargs("setting_enable=%d", setting_enable_value));
    for (int index = 0; index < 8; index++) begin
      string name;
      scale_value[index] = 8;
      clip_value[index] = 31;
      name = $sformatf("scale%0d=%%d", index);
      void'($value$plusargs(name, scale_value[index]));
      name = $sformatf("clip%0d=%%d", index);
      void'($value$plusargs(name, clip_value[index]));
    end
    $readmemh({case_path, "/llr.hex"}, llr_memory);
    $readmemh({case_path, "/decisions.hex"}, decision_memory);

    enable = 1'b1;
    max_iter = 5'(max_iter_value);
    setting_enable = 8'(setting_enable_value);
    for (int index = 0; index < 8; index++) begin
      setting_scale[4*index +: 4] = 4'(scale_value[index]);
      setting_clip[5*index +: 5] = 5'(clip_value[index]);
    end
    sample_ready = 1'b0;
    sample_slot = 1'b1;

    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (5) @(posedge clk);

    // Counter presets, held for one axi_clk cycle as the register block does
    if (preset != 0) begin
      preset_write <= 1'b1;
      repeat (2) @(posedge clk);
      preset_write <= 1'b0;
    end
    sample_ready <= 1'b1;

    for (int cycle = 1; cycle < TIMEOUT; cycle++) begin
      @(posedge clk);

      // Both slots may hold ready samples, the oldest is offered first
      if (sample_done) begin
        sample_slot <= !sample_slot;
        if (samples_done + 1 == samples) begin
          sample_ready <= 1'b0;
        end
      end

      // Core reset in mid-pass: the pass is lost and the sample starts again
      if (cycle == reset_at) begin
        reset <= 1'b1;
        sample_ready <= 1'b0;
        $display("RESET");
      end
      if ((reset_at != 0) && (cycle == reset_at + 3)) begin
        reset <= 1'b0;
        passes_seen <= 0;
      end
      if ((reset_at != 0) && (cycle == reset_at + 6)) begin
        sample_ready <= 1'b1;
      end

      // Disable in mid-pass: that pass ends and is reported, no other starts
      if (cycle == disable_at) begin
        enable <= 1'b0;
        $display("DISABLE");
      end
      if ((disable_at != 0) && (cycle > disable_at + 2) && !busy) begin
        break;
      end

      if ((samples_done == samples) && !busy) begin
        break;
      end
    end
    repeat (20) @(posedge clk);
    if ((samples_done != samples) && (disable_at == 0)) begin
      $display("ERROR timeout");
    end
    $display("DONE passes %0d samples %0d iter_cycles %0d iter_pairs %0d", passes_seen, samples_done, iter_cycles, iter_pairs);
    $finish;
  end

endmodule
