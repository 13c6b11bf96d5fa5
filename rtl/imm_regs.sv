// AXI4-Lite register block. One transaction runs at a time: the write channels or the read
// channel are offered, the access takes one cycle, or waits for the histogram handshake, and the
// response is held until accepted. Writes to core-side state leave as a strobe of one axi_clk
// cycle, which the core_clk part below turns into a single pulse. IRQ_STATUS and the irq and
// status outputs sit in that core_clk part.
module imm_regs (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Settings
  output logic        enable,
  output logic [15:0] sample_interval,
  output logic [4:0]  max_iter,
  output logic [7:0]  setting_enable,
  output logic [31:0] setting_scale,
  output logic [39:0] setting_clip,

  // Core-side state read over the related clocks
  input  logic        pass_running,
  input  logic        capture_active,
  input  logic [1:0]  slot_full,
  input  logic [31:0] samples_count,
  input  logic [31:0] drops_count,
  input  logic [31:0] tap_errors_count,
  input  logic [31:0] miscorrections_count,
  input  logic [31:0] iter_cycles_count,
  input  logic [31:0] iter_pairs_count,

  // Counter presets, core_clk pulses
  output logic        preset_samples,
  output logic        preset_drops,
  output logic        preset_tap_errors,
  output logic        preset_miscorrections,
  output logic        preset_iter_cycles,
  output logic        preset_iter_pairs,
  output logic [31:0] iter_cycles_preset,
  output logic [31:0] iter_pairs_preset,
  output logic [3:0]  preset_bytes,
  output logic [31:0] preset_data,

  // Histogram access and clear
  output logic        hist_req,
  output logic        hist_write,
  output logic        hist_traj,
  output logic [10:0] hist_index,
  output logic [31:0] hist_wdata,
  input  logic        hist_ack,
  input  logic [31:0] hist_rdata,
  output logic        clear_req,
  input  logic        clear_busy,

  // Interrupt sources, core_clk pulses
  input  logic        clear_done,
  input  logic        sample_done,
  input  logic        error_event,

  // Interrupt and status pins
  output logic        irq,
  output logic        status_busy,
  output logic        status_capture,
  output logic        status_error
);

  typedef enum logic [2:0] {
    PHASE_WRITE_OFFER,
    PHASE_READ_OFFER,
    PHASE_ACCESS,
    PHASE_HISTOGRAM,
    PHASE_RESPONSE
  } phase_t;

  typedef enum logic [2:0] {
    CORE_SAMPLES,
    CORE_DROPS,
    CORE_TAP_ERRORS,
    CORE_MISCORRECTIONS,
    CORE_ITER_CYCLES,
    CORE_ITER_PAIRS,
    CORE_IRQ_STATUS
  } core_target_t;

  localparam logic [31:0] ID_VALUE = 32'h494D_4D01;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Register offsets
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CTRL            = 8'h04;
  localparam logic [7:0] ADDR_COMMAND         = 8'h08;
  localparam logic [7:0] ADDR_STATUS          = 8'h0C;
  localparam logic [7:0] ADDR_SAMPLE_INTERVAL = 8'h10;
  localparam logic [7:0] ADDR_MAX_ITER        = 8'h14;
  localparam logic [7:0] ADDR_SETTING_ENABLE  = 8'h18;
  localparam logic [7:0] ADDR_IRQ_ENABLE      = 8'h1C;
  localparam logic [7:0] ADDR_IRQ_STATUS      = 8'h20;
  localparam logic [7:0] ADDR_SAMPLES         = 8'h80;
  localparam logic [7:0] ADDR_DROPS           = 8'h84;
  localparam logic [7:0] ADDR_TAP_ERRORS      = 8'h88;
  localparam logic [7:0] ADDR_MISCORRECTIONS  = 8'h8C;
  localparam logic [7:0] ADDR_ITER_CYCLES     = 8'h90;
  localparam logic [7:0] ADDR_ITER_PAIRS      = 8'h94;

  // Core reset as seen from the AXI side, from a core_clk flop
  logic core_in_reset;

  always_ff @(posedge core_clk) begin
    core_in_reset <= core_reset;
  end

  // Channel state
  phase_t      phase;
  logic        aw_held;
  logic        w_held;
  logic        access_write;
  logic [15:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held_next;
  logic        w_held_next;
  phase_t      phase_next;

  assign aw_fire      = s_axi_awvalid & s_axi_awready;
  assign w_fire       = s_axi_wvalid & s_axi_wready;
  assign ar_fire      = s_axi_arvalid & s_axi_arready;
  assign aw_held_next = aw_held | aw_fire;
  assign w_held_next  = w_held | w_fire;

  // Address decode
  logic       region_registers;
  logic       region_iter;
  logic       region_traj;
  logic       setting_address;
  logic [2:0] setting_index;
  logic       register_mapped;
  logic       register_core_side;
  logic       histogram_access;
  logic       mapped;
  logic       core_side;
  logic       histogram_strobe_error;

  assign region_registers = address[15:8] == 8'h00;
  assign region_iter      = address[15:10] == 6'b000100;
  assign region_traj      = address[15:13] == 3'b001;
  assign setting_address  = address[7:5] == 3'b010;
  assign setting_index    = address[4:2];

  always_comb begin
    case ({address[7:2], 2'b00})
      ADDR_ID,
      ADDR_CTRL,
      ADDR_COMMAND,
      ADDR_SAMPLE_INTERVAL,
      ADDR_MAX_ITER,
      ADDR_SETTING_ENABLE,
      ADDR_IRQ_ENABLE: begin
        register_mapped    = 1'b1;
        register_core_side = 1'b0;
      end
      ADDR_STATUS,
      ADDR_IRQ_STATUS,
      ADDR_SAMPLES,
      ADDR_DROPS,
      ADDR_TAP_ERRORS,
      ADDR_MISCORRECTIONS,
      ADDR_ITER_CYCLES,
      ADDR_ITER_PAIRS: begin
        register_mapped    = 1'b1;
        register_core_side = 1'b1;
      end
      default: begin
        register_mapped    = setting_address;
        register_core_side = 1'b0;
      end
    endcase
  end

  assign histogram_access       = region_iter | region_traj;
  assign mapped                 = (region_registers & register_mapped) | histogram_access;
  assign core_side              = (region_registers & register_core_side) | histogram_access;
  assign histogram_strobe_error = histogram_access & access_write & (write_strobe != 4'hF);

  // Phase sequence
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_WRITE_OFFER: begin
        if (aw_held_next && w_held_next) begin
          phase_next = PHASE_ACCESS;
        end else if (!aw_held_next && !w_held_next && s_axi_arvalid && !s_axi_awvalid && !s_axi_wvalid) begin
          phase_next = PHASE_READ_OFFER;
        end
      end
      PHASE_READ_OFFER: begin
        if (ar_fire) begin
          phase_next = PHASE_ACCESS;
        end else if (!s_axi_arvalid && (s_axi_awvalid || s_axi_wvalid)) begin
          phase_next = PHASE_WRITE_OFFER;
        end
      end
      PHASE_ACCESS: begin
        if (!mapped || histogram_strobe_error || (core_side && core_in_reset)) begin
          phase_next = PHASE_RESPONSE;
        end else if (histogram_access) begin
          phase_next = hist_ack ? PHASE_ACCESS : PHASE_HISTOGRAM;
        end else begin
          phase_next = PHASE_RESPONSE;
        end
      end
      PHASE_HISTOGRAM: begin
        if (hist_ack || core_in_reset) begin
          phase_next = PHASE_RESPONSE;
        end
      end
      default: begin
        if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
          phase_next = PHASE_WRITE_OFFER;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      phase         <= PHASE_WRITE_OFFER;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      access_write  <= 1'b0;
    end else begin
      phase         <= phase_next;
      s_axi_awready <= (phase_next == PHASE_WRITE_OFFER) & ~aw_held_next;
      s_axi_wready  <= (phase_next == PHASE_WRITE_OFFER) & ~w_held_next;
      s_axi_arready <= phase_next == PHASE_READ_OFFER;
      if (phase == PHASE_WRITE_OFFER && phase_next == PHASE_ACCESS) begin
        aw_held      <= 1'b0;
        w_held       <= 1'b0;
        access_write <= 1'b1;
      end else if (ar_fire) begin
        access_write <= 1'b0;
      end else begin
        aw_held <= aw_held_next;
        w_held  <= w_held_next;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      address <= s_axi_awaddr;
    end else if (ar_fire) begin
      address <= s_axi_araddr;
    end
    if (w_fire) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Access cycle
  logic access;
  logic register_write;
  logic core_write;
  logic clearing;

  assign access         = phase == PHASE_ACCESS;
  assign register_write = access & access_write & mapped & region_registers & ~(register_core_side & core_in_reset);
  assign core_write     = register_write & register_core_side;
  assign clearing       = clear_req | clear_busy;

  // Settings and enables
  logic [2:0] irq_enable;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      enable          <= 1'b0;
      sample_interval <= 16'd16;
      max_iter        <= 5'd8;
      setting_enable  <= 8'h01;
      irq_enable      <= 3'd0;
      setting_scale   <= {8{4'd8}};
      setting_clip    <= {8{5'd31}};
    end else if (register_write) begin
      case ({address[7:2], 2'b00})
        ADDR_CTRL: begin
          if (write_strobe[0]) begin
            enable <= write_data[0];
          end
        end
        ADDR_SAMPLE_INTERVAL: begin
          if (write_strobe[0]) begin
            sample_interval[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            sample_interval[15:8] <= write_data[15:8];
          end
        end
        ADDR_MAX_ITER: begin
          if (write_strobe[0]) begin
            max_iter <= write_data[4:0];
          end
        end
        ADDR_SETTING_ENABLE: begin
          if (write_strobe[0]) begin
            setting_enable <= write_data[7:0];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (write_strobe[0]) begin
            irq_enable <= write_data[2:0];
          end
        end
        // One compare per setting, because a part-select write at a variable
        // offset is read as a zero write by one of the sign-off front ends.
        default: begin
          for (int setting = 0; setting < 8; setting++) begin
            if (setting_address && setting_index == 3'(setting) && write_strobe[0]) begin
              setting_scale[4*setting +: 4] <= write_data[3:0];
            end
            if (setting_address && setting_index == 3'(setting) && write_strobe[1]) begin
              setting_clip[5*setting +: 5] <= write_data[12:8];
            end
          end
        end
      endcase
    end
  end

  // Core-side writes: a strobe for one axi_clk cycle with its target
  logic         core_strobe;
  core_target_t core_target;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      core_strobe <= 1'b0;
      core_target <= CORE_SAMPLES;
    end else begin
      core_strobe <= core_write & ({address[7:2], 2'b00} != ADDR_STATUS);
      case ({address[7:2], 2'b00})
        ADDR_DROPS:          core_target <= CORE_DROPS;
        ADDR_TAP_ERRORS:     core_target <= CORE_TAP_ERRORS;
        ADDR_MISCORRECTIONS: core_target <= CORE_MISCORRECTIONS;
        ADDR_ITER_CYCLES:    core_target <= CORE_ITER_CYCLES;
        ADDR_ITER_PAIRS:     core_target <= CORE_ITER_PAIRS;
        ADDR_IRQ_STATUS:     core_target <= CORE_IRQ_STATUS;
        default:             core_target <= CORE_SAMPLES;
      endcase
    end
  end

  assign preset_bytes = write_strobe;
  assign preset_data  = write_data;

  // The decoder's counters take a whole word, so the byte merge is done here
  for (genvar index = 0; index < 4; index++) begin : g_preset_byte
    assign iter_cycles_preset[8*index +: 8] = write_strobe[index] ? write_data[8*index +: 8] : iter_cycles_count[8*index +: 8];
    assign iter_pairs_preset[8*index +: 8]  = write_strobe[index] ? write_data[8*index +: 8] : iter_pairs_count[8*index +: 8];
  end

  // Histogram request and clear, held as levels until the core side answers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      hist_req <= 1'b0;
    end else if (access && histogram_access && !histogram_strobe_error && !core_in_reset && !hist_ack) begin
      hist_req <= 1'b1;
    end else if (hist_ack || core_in_reset) begin
      hist_req <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (access) begin
      hist_write <= access_write;
      hist_traj  <= region_traj;
      hist_index <= region_traj ? address[12:2] : {3'd0, address[9:2]};
      hist_wdata <= write_data;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      clear_req <= 1'b0;
    end else if (clear_busy || core_in_reset) begin
      clear_req <= 1'b0;
    end else if (register_write && {address[7:2], 2'b00} == ADDR_COMMAND && write_strobe[0] && write_data[0]) begin
      clear_req <= 1'b1;
    end
  end

  // Read data
  logic [2:0]  irq_status;
  logic [31:0] register_read_data;

  always_comb begin
    register_read_data = 32'd0;
    case ({address[7:2], 2'b00})
      ADDR_ID:              register_read_data = ID_VALUE;
      ADDR_CTRL:            register_read_data[0] = enable;
      ADDR_STATUS:          register_read_data[4:0] = {slot_full, clearing, status_capture, status_busy};
      ADDR_SAMPLE_INTERVAL: register_read_data[15:0] = sample_interval;
      ADDR_MAX_ITER:        register_read_data[4:0] = max_iter;
      ADDR_SETTING_ENABLE:  register_read_data[7:0] = setting_enable;
      ADDR_IRQ_ENABLE:      register_read_data[2:0] = irq_enable;
      ADDR_IRQ_STATUS:      register_read_data[2:0] = irq_status;
      ADDR_SAMPLES:         register_read_data = samples_count;
      ADDR_DROPS:           register_read_data = drops_count;
      ADDR_TAP_ERRORS:      register_read_data = tap_errors_count;
      ADDR_MISCORRECTIONS:  register_read_data = miscorrections_count;
      ADDR_ITER_CYCLES:     register_read_data = iter_cycles_count;
      ADDR_ITER_PAIRS:      register_read_data = iter_pairs_count;
      default: begin
        if (setting_address) begin
          register_read_data[3:0]  = setting_scale[4*setting_index +: 4];
          register_read_data[12:8] = setting_clip[5*setting_index +: 5];
        end
      end
    endcase
  end

  // Responses
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= 32'd0;
    end else begin
      if (phase == PHASE_RESPONSE) begin
        if (s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
        end
        if (s_axi_rready) begin
          s_axi_rvalid <= 1'b0;
        end
      end else if (phase != PHASE_RESPONSE && phase_next == PHASE_RESPONSE) begin
        s_axi_bvalid <= access_write;
        s_axi_rvalid <= ~access_write;
        if (access && (!mapped || histogram_strobe_error || (core_side && core_in_reset))) begin
          s_axi_bresp <= RESP_SLVERR;
          s_axi_rresp <= RESP_SLVERR;
          s_axi_rdata <= 32'd0;
        end else if (phase == PHASE_HISTOGRAM && !hist_ack) begin
          s_axi_bresp <= RESP_SLVERR;
          s_axi_rresp <= RESP_SLVERR;
          s_axi_rdata <= 32'd0;
        end else begin
          s_axi_bresp <= RESP_OKAY;
          s_axi_rresp <= RESP_OKAY;
          if (!access_write) begin
            s_axi_rdata <= (phase == PHASE_HISTOGRAM) ? hist_rdata : register_read_data;
          end
        end
      end
    end
  end

  // Core side: one pulse for each core-side write
  logic core_strobe_seen;
  logic core_pulse;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_strobe_seen <= 1'b0;
    end else begin
      core_strobe_seen <= core_strobe;
    end
  end

  assign core_pulse            = core_strobe & ~core_strobe_seen;
  assign preset_samples        = core_pulse & (core_target == CORE_SAMPLES);
  assign preset_drops          = core_pulse & (core_target == CORE_DROPS);
  assign preset_tap_errors     = core_pulse & (core_target == CORE_TAP_ERRORS);
  assign preset_miscorrections = core_pulse & (core_target == CORE_MISCORRECTIONS);
  assign preset_iter_cycles    = core_pulse & (core_target == CORE_ITER_CYCLES);
  assign preset_iter_pairs     = core_pulse & (core_target == CORE_ITER_PAIRS);

  // IRQ_STATUS, a new event wins over a clear in the same cycle
  logic [2:0] irq_events;
  logic [2:0] irq_clear;

  assign irq_events = {error_event, sample_done, clear_done};
  assign irq_clear  = (core_pulse && core_target == CORE_IRQ_STATUS && write_strobe[0]) ? write_data[2:0] : 3'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  // Pins, straight from core_clk flops
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq            <= 1'b0;
      status_busy    <= 1'b0;
      status_capture <= 1'b0;
    end else begin
      irq            <= |(irq_status & irq_enable);
      status_busy    <= pass_running;
      status_capture <= capture_active;
    end
  end

  assign status_error = irq_status[2];

endmodule
