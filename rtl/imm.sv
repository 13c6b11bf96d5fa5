// Uraninite-IMM, LDPC iteration-margin monitor
module imm (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         llr_valid,
  input  logic         llr_sof,
  input  logic [7:0]   llr_tag,
  input  logic [383:0] llr_data,

  input  logic         dec_valid,
  input  logic         dec_sof,
  input  logic [7:0]   dec_tag,
  input  logic [63:0]  dec_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  // Byte lanes of the word address are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         irq,
  output logic         status_busy,
  output logic         status_capture,
  output logic         status_error,

  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in layout, so the RTL leaves scan_in open
  assign scan_out = 8'd0;

  // Resets
  logic core_reset;
  logic axi_reset;

  imm_reset_sync u_core_reset (
    .clk      (core_clk),
    .reset_n  (core_rst_n),
    .scan_mode(scan_mode),
    .reset    (core_reset)
  );

  imm_reset_sync u_axi_reset (
    .clk      (axi_clk),
    .reset_n  (axi_rst_n),
    .scan_mode(scan_mode),
    .reset    (axi_reset)
  );

  // Settings
  logic        enable;
  logic [15:0] sample_interval;
  logic [4:0]  max_iter;
  logic [7:0]  setting_enable;
  logic [31:0] setting_scale;
  logic [39:0] setting_clip;

  // Samples and buffer reads
  logic         sample_ready;
  logic         sample_slot;
  logic         sample_done;
  logic         monitor_active;
  logic         decoder_busy;
  logic         pass_running;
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

  // Syndrome check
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

  // Histogram events
  logic        traj_valid;
  logic [2:0]  traj_setting;
  logic [4:0]  traj_iter;
  logic [8:0]  traj_unsat;
  logic        pass_valid;
  logic [2:0]  pass_setting;
  logic [4:0]  pass_bin;
  logic        pass_miscorrect;

  // Counters and presets
  logic [31:0] samples_count;
  logic [31:0] drops_count;
  logic [31:0] tap_errors_count;
  logic [31:0] miscorrections_count;
  logic [31:0] iter_cycles_count;
  logic [31:0] iter_pairs_count;
  logic        preset_samples;
  logic        preset_drops;
  logic        preset_tap_errors;
  logic        preset_miscorrections;
  logic        preset_iter_cycles;
  logic        preset_iter_pairs;
  logic [3:0]  preset_bytes;
  logic [31:0] preset_data;
  logic [31:0] iter_cycles_preset;
  logic [31:0] iter_pairs_preset;

  // Histogram access and status
  logic        hist_req;
  logic        hist_write;
  logic        hist_traj;
  logic [10:0] hist_index;
  logic [31:0] hist_wdata;
  logic        hist_ack;
  logic [31:0] hist_rdata;
  logic        clear_req;
  logic        clear_busy;
  logic        clear_done;
  logic        sample_binned;
  logic        error_event;
  logic        capture_active;
  logic [1:0]  slot_full;

  imm_capture u_capture (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .llr_valid        (llr_valid),
    .llr_sof          (llr_sof),
    .llr_tag          (llr_tag),
    .llr_data         (llr_data),
    .dec_valid        (dec_valid),
    .dec_sof          (dec_sof),
    .dec_tag          (dec_tag),
    .dec_data         (dec_data),
    .enable           (enable),
    .sample_interval  (sample_interval),
    .sample_ready     (sample_ready),
    .sample_slot      (sample_slot),
    .sample_done      (sample_done),
    .monitor_active   (monitor_active),
    .decoder_busy     (decoder_busy),
    .llr_rd_req       (llr_rd_req),
    .llr_rd_slot      (llr_rd_slot),
    .llr_rd_beat      (llr_rd_beat),
    .pass_scale       (pass_scale),
    .pass_clip        (pass_clip),
    .llr_rd_grant     (llr_rd_grant),
    .llr_rd_valid     (llr_rd_valid),
    .llr_rd_data      (llr_rd_data),
    .dec_rd_req       (dec_rd_req),
    .dec_rd_slot      (dec_rd_slot),
    .dec_rd_word      (dec_rd_word),
    .dec_rd_grant     (dec_rd_grant),
    .dec_rd_valid     (dec_rd_valid),
    .dec_rd_data      (dec_rd_data),
    .preset_samples   (preset_samples),
    .preset_drops     (preset_drops),
    .preset_tap_errors(preset_tap_errors),
    .preset_bytes     (preset_bytes),
    .preset_data      (preset_data),
    .samples_count    (samples_count),
    .drops_count      (drops_count),
    .tap_errors_count (tap_errors_count),
    .capture_active   (capture_active),
    .slot_full        (slot_full),
    .error_event      (error_event)
  );

  imm_decoder u_decoder (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .enable             (monitor_active),
    .max_iter           (max_iter),
    .setting_enable     (setting_enable),
    .setting_scale      (setting_scale),
    .setting_clip       (setting_clip),
    .sample_ready       (sample_ready),
    .sample_slot        (sample_slot),
    .sample_done        (sample_done),
    .busy               (decoder_busy),
    .pass_running       (pass_running),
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
    .iter_cycles_write  (preset_iter_cycles),
    .iter_cycles_wdata  (iter_cycles_preset),
    .iter_cycles        (iter_cycles_count),
    .iter_pairs_write   (preset_iter_pairs),
    .iter_pairs_wdata   (iter_pairs_preset),
    .iter_pairs         (iter_pairs_count)
  );

  imm_syndrome u_syndrome (
    .clk                (core_clk),
    .reset              (core_reset),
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

  imm_histogram u_histogram (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .traj_valid           (traj_valid),
    .traj_setting         (traj_setting),
    .traj_iter            (traj_iter),
    .traj_unsat           (traj_unsat),
    .pass_valid           (pass_valid),
    .pass_setting         (pass_setting),
    .pass_bin             (pass_bin),
    .pass_miscorrect      (pass_miscorrect),
    .sample_end           (sample_done),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_traj            (hist_traj),
    .hist_index           (hist_index),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata),
    .clear_req            (clear_req),
    .clear_busy           (clear_busy),
    .preset_miscorrections(preset_miscorrections),
    .preset_bytes         (preset_bytes),
    .preset_data          (preset_data),
    .miscorrections_count (miscorrections_count),
    .clear_done           (clear_done),
    .sample_done          (sample_binned)
  );

  imm_regs u_regs (
    .axi_clk              (axi_clk),
    .axi_reset            (axi_reset),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr[15:2]),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr[15:2]),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .enable               (enable),
    .sample_interval      (sample_interval),
    .max_iter             (max_iter),
    .setting_enable       (setting_enable),
    .setting_scale        (setting_scale),
    .setting_clip         (setting_clip),
    .pass_running         (pass_running),
    .capture_active       (capture_active),
    .slot_full            (slot_full),
    .samples_count        (samples_count),
    .drops_count          (drops_count),
    .tap_errors_count     (tap_errors_count),
    .miscorrections_count (miscorrections_count),
    .iter_cycles_count    (iter_cycles_count),
    .iter_pairs_count     (iter_pairs_count),
    .preset_samples       (preset_samples),
    .preset_drops         (preset_drops),
    .preset_tap_errors    (preset_tap_errors),
    .preset_miscorrections(preset_miscorrections),
    .preset_iter_cycles   (preset_iter_cycles),
    .preset_iter_pairs    (preset_iter_pairs),
    .iter_cycles_preset   (iter_cycles_preset),
    .iter_pairs_preset    (iter_pairs_preset),
    .preset_bytes         (preset_bytes),
    .preset_data          (preset_data),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_traj            (hist_traj),
    .hist_index           (hist_index),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata),
    .clear_req            (clear_req),
    .clear_busy           (clear_busy),
    .clear_done           (clear_done),
    .sample_done          (sample_binned),
    .error_event          (error_event),
    .irq                  (irq),
    .status_busy          (status_busy),
    .status_capture       (status_capture),
    .status_error         (status_error)
  );

endmodule
