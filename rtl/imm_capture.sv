// Capture and stress unit. Both taps pass two register stages, the second beside the capture
// buffers, and are framed on their own. One LLR codeword in N is captured into a free slot and
// paired by tag with the decision codeword that starts after it, and only a sample with both halves
// complete is offered to the decoder. The decoder reads LLRs through the stress stage and decisions
// for the compare, and a tap write always takes the buffers first.
module imm_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // LLR tap
  input  logic         llr_valid,
  input  logic         llr_sof,
  input  logic [7:0]   llr_tag,
  input  logic [383:0] llr_data,

  // Decision tap
  input  logic         dec_valid,
  input  logic         dec_sof,
  input  logic [7:0]   dec_tag,
  input  logic [63:0]  dec_data,

  // Settings
  input  logic         enable,
  input  logic [15:0]  sample_interval,

  // Samples to the decoder
  output logic         sample_ready,
  output logic         sample_slot,
  input  logic         sample_done,
  output logic         monitor_active,
  input  logic         decoder_busy,

  // LLR read port
  input  logic         llr_rd_req,
  input  logic         llr_rd_slot,
  input  logic [6:0]   llr_rd_beat,
  input  logic [3:0]   pass_scale,
  input  logic [4:0]   pass_clip,
  output logic         llr_rd_grant,
  output logic         llr_rd_valid,
  output logic [383:0] llr_rd_data,

  // Decision read port
  input  logic         dec_rd_req,
  input  logic         dec_rd_slot,
  input  logic [5:0]   dec_rd_word,
  output logic         dec_rd_grant,
  output logic         dec_rd_valid,
  output logic [127:0] dec_rd_data,

  // Counters
  input  logic         preset_samples,
  input  logic         preset_drops,
  input  logic         preset_tap_errors,
  input  logic [3:0]   preset_bytes,
  input  logic [31:0]  preset_data,
  output logic [31:0]  samples_count,
  output logic [31:0]  drops_count,
  output logic [31:0]  tap_errors_count,

  // Status
  output logic         capture_active,
  output logic [1:0]   slot_full,
  output logic         error_event
);

  typedef enum logic [1:0] {
    PENDING_NONE,
    PENDING_LLR,
    PENDING_WAIT,
    PENDING_DEC
  } pending_state_t;

  localparam logic [6:0] DECISION_BASE = 7'd72;

  // Decision word w sits in buffer w mod 3 at offset 72 + w div 3
  function automatic logic [1:0] decision_macro(input logic [5:0] word);
    return 2'(word % 6'd3);
  endfunction

  function automatic logic [6:0] decision_offset(input logic [5:0] word);
    return DECISION_BASE + 7'(word / 6'd3);
  endfunction

  // First tap stage, straight from the pins
  logic         llr_valid_s1;
  logic         llr_sof_s1;
  logic [7:0]   llr_tag_s1;
  logic [383:0] llr_data_s1;
  logic         dec_valid_s1;
  logic         dec_sof_s1;
  logic [7:0]   dec_tag_s1;
  logic [63:0]  dec_data_s1;

  always_ff @(posedge clk) begin
    llr_valid_s1 <= llr_valid;
    llr_sof_s1   <= llr_sof;
    llr_tag_s1   <= llr_tag;
    llr_data_s1  <= llr_data;
    dec_valid_s1 <= dec_valid;
    dec_sof_s1   <= dec_sof;
    dec_tag_s1   <= dec_tag;
    dec_data_s1  <= dec_data;
  end

  // Monitor activity
  logic flush_pending;
  logic active;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b1;
    end else begin
      flush_pending <= ~enable | (flush_pending & decoder_busy);
    end
  end

  assign active = enable & ~flush_pending;
  assign monitor_active = active;

  // Framing of both taps
  logic       llr_start;
  logic       llr_accept;
  logic [6:0] llr_index;
  logic       llr_last;
  logic       llr_malformed;
  logic       llr_extra;
  logic       dec_start;
  logic       dec_accept;
  logic [6:0] dec_index;
  logic       dec_last;
  logic       dec_malformed;
  logic       dec_extra;

  imm_tap_framing u_llr_framing (
    .clk           (clk),
    .reset         (reset),
    .enable        (active),
    .valid         (llr_valid_s1),
    .sof           (llr_sof_s1),
    .codeword_start(llr_start),
    .beat_accept   (llr_accept),
    .beat_index    (llr_index),
    .last_beat     (llr_last),
    .malformed     (llr_malformed),
    .extra_beat    (llr_extra)
  );

  imm_tap_framing u_dec_framing (
    .clk           (clk),
    .reset         (reset),
    .enable        (active),
    .valid         (dec_valid_s1),
    .sof           (dec_sof_s1),
    .codeword_start(dec_start),
    .beat_accept   (dec_accept),
    .beat_index    (dec_index),
    .last_beat     (dec_last),
    .malformed     (dec_malformed),
    .extra_beat    (dec_extra)
  );

  // Slot and pending sample state
  logic [1:0]     slot_ready;
  logic           oldest_ready;
  pending_state_t pending_state;
  logic           pending_slot;
  logic [7:0]     pending_tag;
  logic [15:0]    starts_to_due;
  logic [7:0]     expected_llr_tag;
  logic           expected_llr_tag_valid;

  // Tag checks
  logic       llr_tag_break;
  logic [7:0] dec_tag_distance;
  logic       dec_tag_match;
  logic       dec_tag_later;

  assign llr_tag_break    = expected_llr_tag_valid & (llr_tag_s1 != expected_llr_tag);
  assign dec_tag_distance = dec_tag_s1 - pending_tag;
  assign dec_tag_match    = dec_tag_distance == 8'd0;
  assign dec_tag_later    = ~dec_tag_match & ~dec_tag_distance[7];

  // Pending sample progress and drops
  logic pending_llr;
  logic pending_waiting;
  logic pending_dec;
  logic drop_pending;
  logic decision_begin;
  logic llr_beat_write;
  logic dec_beat_accept;
  logic llr_complete;
  logic sample_complete;
  logic pending_remains;

  assign pending_llr     = pending_state == PENDING_LLR;
  assign pending_waiting = (pending_state == PENDING_WAIT) | (pending_state == PENDING_DEC);
  assign pending_dec     = pending_state == PENDING_DEC;

  assign drop_pending = (llr_start & pending_llr)
                      | (llr_start & pending_waiting & llr_tag_break)
                      | (dec_start & (pending_state == PENDING_WAIT) & dec_tag_later)
                      | (dec_start & pending_dec);

  assign decision_begin  = dec_start & (pending_state == PENDING_WAIT) & dec_tag_match & ~drop_pending;
  assign llr_beat_write  = pending_llr & llr_accept & ~llr_start;
  assign dec_beat_accept = decision_begin | (pending_dec & dec_accept & ~dec_start & ~drop_pending);
  assign llr_complete    = llr_beat_write & llr_last;
  assign sample_complete = pending_dec & dec_accept & ~dec_start & dec_last & ~drop_pending;
  assign pending_remains = (pending_state != PENDING_NONE) & ~drop_pending & ~sample_complete;

  // Sampling of LLR codeword starts
  logic       start_due;
  logic [1:0] slot_free;
  logic       capture_new;
  logic       capture_slot;
  logic       drop_new;

  assign start_due = llr_start & (starts_to_due == 16'd0);

  always_comb begin
    slot_free = ~slot_full;
    if (drop_pending) begin
      slot_free[pending_slot] = 1'b1;
    end
  end

  assign capture_new  = start_due & ~pending_remains & (|slot_free);
  assign capture_slot = ~slot_free[0];
  assign drop_new     = start_due & ~capture_new;

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      starts_to_due <= 16'd0;
    end else if (llr_start) begin
      if (starts_to_due != 16'd0) begin
        starts_to_due <= starts_to_due - 16'd1;
      end else if (sample_interval != 16'd0) begin
        starts_to_due <= sample_interval - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      expected_llr_tag_valid <= 1'b0;
      expected_llr_tag       <= 8'd0;
    end else if (llr_start) begin
      expected_llr_tag_valid <= 1'b1;
      expected_llr_tag       <= llr_tag_s1 + 8'd1;
    end
  end

  // Pending sample
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      pending_state <= PENDING_NONE;
      pending_slot  <= 1'b0;
      pending_tag   <= 8'd0;
    end else if (capture_new) begin
      pending_state <= PENDING_LLR;
      pending_slot  <= capture_slot;
      pending_tag   <= llr_tag_s1;
    end else if (drop_pending || sample_complete) begin
      pending_state <= PENDING_NONE;
    end else if (llr_complete) begin
      pending_state <= PENDING_WAIT;
    end else if (decision_begin) begin
      pending_state <= PENDING_DEC;
    end
  end

  // Slots
  logic       release_slot;
  logic       flush_slots;
  logic [1:0] slot_full_next;
  logic [1:0] slot_ready_next;

  assign release_slot = sample_done & (|slot_ready);
  assign flush_slots  = flush_pending & ~decoder_busy;

  always_comb begin
    slot_full_next  = slot_full;
    slot_ready_next = slot_ready;
    if (release_slot) begin
      slot_full_next[sample_slot]  = 1'b0;
      slot_ready_next[sample_slot] = 1'b0;
    end
    if (drop_pending || (!active && pending_state != PENDING_NONE)) begin
      slot_full_next[pending_slot] = 1'b0;
    end
    if (sample_complete) begin
      slot_ready_next[pending_slot] = 1'b1;
    end
    if (capture_new) begin
      slot_full_next[capture_slot] = 1'b1;
    end
    if (flush_slots) begin
      slot_full_next  = 2'b00;
      slot_ready_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full    <= 2'b00;
      slot_ready   <= 2'b00;
      oldest_ready <= 1'b0;
    end else begin
      slot_full  <= slot_full_next;
      slot_ready <= slot_ready_next;
      if (slot_ready_next != 2'b11) begin
        oldest_ready <= slot_ready_next[1];
      end else if (sample_complete) begin
        oldest_ready <= ~pending_slot;
      end
    end
  end

  // The oldest ready slot goes first, so passes follow the capture order
  assign sample_ready   = active & (|slot_ready);
  assign sample_slot    = oldest_ready;
  assign capture_active = pending_state != PENDING_NONE;

  // Event counts, registered before the counters
  logic       sample_event;
  logic [1:0] drop_increment;
  logic [1:0] tap_error_increment;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_event        <= 1'b0;
      drop_increment      <= 2'd0;
      tap_error_increment <= 2'd0;
    end else begin
      sample_event        <= sample_complete;
      drop_increment      <= {1'b0, drop_pending} + {1'b0, drop_new};
      tap_error_increment <= {1'b0, llr_malformed | llr_extra} + {1'b0, dec_malformed | dec_extra};
    end
  end

  assign error_event = (|drop_increment) | (|tap_error_increment);

  imm_regs_counter #(.INCREMENT_WIDTH(1)) u_samples (
    .clk         (clk),
    .reset       (reset),
    .increment   (sample_event),
    .preset      (preset_samples),
    .preset_bytes(preset_bytes),
    .preset_data (preset_data),
    .count       (samples_count)
  );

  imm_regs_counter #(.INCREMENT_WIDTH(2)) u_drops (
    .clk         (clk),
    .reset       (reset),
    .increment   (drop_increment),
    .preset      (preset_drops),
    .preset_bytes(preset_bytes),
    .preset_data (preset_data),
    .count       (drops_count)
  );

  imm_regs_counter #(.INCREMENT_WIDTH(2)) u_tap_errors (
    .clk         (clk),
    .reset       (reset),
    .increment   (tap_error_increment),
    .preset      (preset_tap_errors),
    .preset_bytes(preset_bytes),
    .preset_data (preset_data),
    .count       (tap_errors_count)
  );

  // Second tap stage, beside the buffers
  logic         llr_stage2_clk;
  logic         dec_stage2_clk;
  logic         dec_hold_clk;
  logic [383:0] llr_data_s2;
  logic [63:0]  dec_data_s2;
  logic [63:0]  dec_hold;
  logic         dec_valid_s2;
  logic         llr_write_s2;
  logic [7:0]   llr_write_address_s2;
  logic         dec_write_s2;
  logic [1:0]   dec_write_macro;
  logic [6:0]   dec_write_offset;
  logic [1:0]   dec_write_macro_s2;
  logic [7:0]   dec_write_address_s2;

  imm_clock_gate u_llr_stage2_gate (
    .clk        (clk),
    .enable     (llr_valid_s1 | reset),
    .test_enable(scan_en),
    .gated_clk  (llr_stage2_clk)
  );

  imm_clock_gate u_dec_stage2_gate (
    .clk        (clk),
    .enable     (dec_valid_s1 | reset),
    .test_enable(scan_en),
    .gated_clk  (dec_stage2_clk)
  );

  imm_clock_gate u_dec_hold_gate (
    .clk        (clk),
    .enable     (dec_valid_s2 | reset),
    .test_enable(scan_en),
    .gated_clk  (dec_hold_clk)
  );

  always_ff @(posedge llr_stage2_clk) begin
    llr_data_s2 <= llr_data_s1;
  end

  always_ff @(posedge dec_stage2_clk) begin
    dec_data_s2 <= dec_data_s1;
  end

  assign dec_write_macro  = decision_macro(dec_index[6:1]);
  assign dec_write_offset = decision_offset(dec_index[6:1]);

  always_ff @(posedge dec_hold_clk) begin
    dec_hold <= dec_data_s2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid_s2         <= 1'b0;
      llr_write_s2         <= 1'b0;
      llr_write_address_s2 <= 8'd0;
      dec_write_s2         <= 1'b0;
      dec_write_macro_s2   <= 2'd0;
      dec_write_address_s2 <= 8'd0;
    end else begin
      dec_valid_s2         <= dec_valid_s1;
      llr_write_s2         <= capture_new | llr_beat_write;
      llr_write_address_s2 <= capture_new ? {capture_slot, 7'd0} : {pending_slot, llr_index};
      dec_write_s2         <= dec_beat_accept & dec_index[0];
      dec_write_macro_s2   <= dec_write_macro;
      dec_write_address_s2 <= {pending_slot, dec_write_offset};
    end
  end

  // Buffer port arbitration
  logic         tap_write;
  logic         llr_read;
  logic         dec_read;
  logic [1:0]   dec_read_macro;
  logic [6:0]   dec_read_offset;
  logic [2:0]   buffer_enable;
  logic [2:0]   buffer_write;
  logic [7:0]   buffer_address [3];
  logic [127:0] buffer_write_data [3];
  logic [127:0] buffer_read_data [3];

  assign tap_write    = llr_write_s2 | dec_write_s2;
  assign llr_read     = llr_rd_req & ~tap_write;
  assign dec_read     = dec_rd_req & ~tap_write & ~llr_rd_req;
  assign llr_rd_grant = llr_read;
  assign dec_rd_grant = dec_read;

  assign dec_read_macro  = decision_macro(dec_rd_word);
  assign dec_read_offset = decision_offset(dec_rd_word);

  for (genvar macro = 0; macro < 3; macro++) begin : g_buffer
    logic dec_write_here;
    logic dec_read_here;

    assign dec_write_here = dec_write_s2 & (dec_write_macro_s2 == 2'(macro));
    assign dec_read_here  = dec_read & (dec_read_macro == 2'(macro));

    assign buffer_enable[macro] = llr_write_s2 | dec_write_here | llr_read | dec_read_here;
    assign buffer_write[macro]  = llr_write_s2 | dec_write_here;

    always_comb begin
      if (llr_write_s2) begin
        buffer_address[macro] = llr_write_address_s2;
      end else if (dec_write_s2) begin
        buffer_address[macro] = dec_write_address_s2;
      end else if (llr_rd_req) begin
        buffer_address[macro] = {llr_rd_slot, llr_rd_beat};
      end else begin
        buffer_address[macro] = {dec_rd_slot, dec_read_offset};
      end
    end

    assign buffer_write_data[macro] = llr_write_s2 ? llr_data_s2[128*macro +: 128] : {dec_data_s2, dec_hold};
  end

  imm_sram_256x128 u_llr_buf_0 (
    .clk         (clk),
    .chip_enable (buffer_enable[0]),
    .write_enable(buffer_write[0]),
    .address     (buffer_address[0]),
    .write_data  (buffer_write_data[0]),
    .read_data   (buffer_read_data[0])
  );

  imm_sram_256x128 u_llr_buf_1 (
    .clk         (clk),
    .chip_enable (buffer_enable[1]),
    .write_enable(buffer_write[1]),
    .address     (buffer_address[1]),
    .write_data  (buffer_write_data[1]),
    .read_data   (buffer_read_data[1])
  );

  imm_sram_256x128 u_llr_buf_2 (
    .clk         (clk),
    .chip_enable (buffer_enable[2]),
    .write_enable(buffer_write[2]),
    .address     (buffer_address[2]),
    .write_data  (buffer_write_data[2]),
    .read_data   (buffer_read_data[2])
  );

  // Read pipeline
  logic         llr_read_p1;
  logic         llr_read_p2;
  logic         dec_read_p1;
  logic         dec_read_p2;
  logic [1:0]   dec_macro_p1;
  logic [1:0]   dec_macro_p2;
  logic [3:0]   scale_p1;
  logic [4:0]   clip_p1;
  logic         read_data_clk;
  logic         stress_clk;
  logic [383:0] read_data_q;
  logic [383:0] stressed;

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_read_p1  <= 1'b0;
      llr_read_p2  <= 1'b0;
      llr_rd_valid <= 1'b0;
      dec_read_p1  <= 1'b0;
      dec_read_p2  <= 1'b0;
    end else begin
      llr_read_p1  <= llr_read;
      llr_read_p2  <= llr_read_p1;
      llr_rd_valid <= llr_read_p2;
      dec_read_p1  <= dec_read;
      dec_read_p2  <= dec_read_p1;
    end
  end

  always_ff @(posedge clk) begin
    dec_macro_p1 <= dec_read_macro;
    dec_macro_p2 <= dec_macro_p1;
    scale_p1     <= pass_scale;
    clip_p1      <= pass_clip;
  end

  imm_clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     (llr_read_p1 | dec_read_p1 | reset),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= {buffer_read_data[2], buffer_read_data[1], buffer_read_data[0]};
  end

  // Each group of eight lanes has its own copy of the pass setting, so the
  // multiplier inputs need no buffer tree on this full-cycle path.
  for (genvar group = 0; group < 8; group++) begin : g_stress
    logic [3:0] scale_p2;
    logic [4:0] clip_p2;

    always_ff @(posedge clk) begin
      scale_p2 <= scale_p1;
      clip_p2  <= clip_p1;
    end

    imm_stress #(.LANES(8)) u_stress (
      .llr_in (read_data_q[48*group +: 48]),
      .scale  (scale_p2),
      .clip   (clip_p2),
      .llr_out(stressed[48*group +: 48])
    );
  end

  imm_clock_gate u_stress_gate (
    .clk        (clk),
    .enable     (llr_read_p2 | reset),
    .test_enable(scan_en),
    .gated_clk  (stress_clk)
  );

  always_ff @(posedge stress_clk) begin
    llr_rd_data <= stressed;
  end

  // Decision word from the buffer that holds it
  assign dec_rd_valid = dec_read_p2;

  always_comb begin
    case (dec_macro_p2)
      2'd1:    dec_rd_data = read_data_q[255:128];
      2'd2:    dec_rd_data = read_data_q[383:256];
      default: dec_rd_data = read_data_q[127:0];
    endcase
  end

endmodule
