--- a/tb/imm_tb.sv
+++ b/tb/imm_tb.sv
@@ -23,13 +23,15 @@
   localparam logic [15:0] ADDR_ITER_HIST       = 16'h1000;
   localparam logic [15:0] ADDR_TRAJ_HIST       = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h494D4D01;
+  // Revision imm_shrink_eco1
+  localparam logic [31:0] ID_VALUE = 32'h494D4D02;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
   localparam int IRQ_CLEAR_DONE = 1;
   localparam int IRQ_SAMPLE_DONE = 2;
   localparam int IRQ_ERROR = 4;
+  localparam int IRQ_MISCORRECTION = 8;
 
   localparam int BEATS = 72;
   localparam int ITERATION_CYCLES = 216;
@@ -282,7 +284,7 @@
   logic [4:0]  shadow_max_iter;
   logic [7:0]  shadow_setting_enable;
   logic [15:0] shadow_interval;
-  logic [2:0]  shadow_irq_enable;
+  logic [3:0]  shadow_irq_enable;
   bit          shadow_enable;
 
   function automatic void shadow_defaults();
@@ -308,6 +310,7 @@
   longint      expected_iter_cycles;
   longint      expected_passes;
   bit          expected_error;
+  bit          expected_miscorrection;
   logic [31:0] expected_iter_hist [256];
   logic [31:0] expected_traj_hist [2048];
   bit          touched_iter [256];
@@ -327,6 +330,11 @@
     expected_iter_pairs = 0;
     expected_iter_cycles = 0;
     expected_error = 1'b0;
+    expected_miscorrection = 1'b0;
+  endfunction
+
+  function automatic logic [31:0] miscorrection_flag();
+    return expected_miscorrection ? IRQ_MISCORRECTION : 0;
   endfunction
 
   // Add one pass to the expected histograms and counters
@@ -361,8 +369,10 @@
 
     if (bin != 0 && flipped && line[5])
       fail("bench: flipped decisions on a codeword that already miscorrects");
-    if (bin != 0 && (line[5] || flipped))
+    if (bin != 0 && (line[5] || flipped)) begin
       expected_miscorrections = saturating_add(expected_miscorrections, 1);
+      expected_miscorrection = 1'b1;
+    end
     // The iteration after convergence has had its first read, so it ends a pair
     pairs = iterations - 1;
     if (bin != 0 && bin < max_iter)
@@ -1129,8 +1139,13 @@
       ADDR_SAMPLE_INTERVAL: shadow_interval = 16'(apply_strobes({16'b0, shadow_interval}, data, strobes));
       ADDR_MAX_ITER: shadow_max_iter = 5'(apply_strobes({27'b0, shadow_max_iter}, data, strobes));
       ADDR_SETTING_ENABLE: shadow_setting_enable = 8'(apply_strobes({24'b0, shadow_setting_enable}, data, strobes));
-      ADDR_IRQ_ENABLE: shadow_irq_enable = 3'(apply_strobes({29'b0, shadow_irq_enable}, data, strobes));
-      ADDR_IRQ_STATUS: if (strobes[0] && data[2]) expected_error = 1'b0;
+      ADDR_IRQ_ENABLE: shadow_irq_enable = 4'(apply_strobes({28'b0, shadow_irq_enable}, data, strobes));
+      ADDR_IRQ_STATUS: begin
+        if (strobes[0] && data[2])
+          expected_error = 1'b0;
+        if (strobes[0] && data[3])
+          expected_miscorrection = 1'b0;
+      end
       ADDR_SAMPLES: expected_samples = apply_strobes(32'(expected_samples), data, strobes);
       ADDR_DROPS: expected_drops = apply_strobes(32'(expected_drops), data, strobes);
       ADDR_TAP_ERRORS: expected_tap_errors = apply_strobes(32'(expected_tap_errors), data, strobes);
@@ -1179,6 +1194,7 @@
     int since_rise;
     bit capture_model;
     bit irq_model;
+    bit irq_predictable;
     bit busy_allowed;
 
     since_fall = int'(core_edge) - core_reset_fall_edge;
@@ -1227,11 +1243,13 @@
       if (error_stable >= SETTLE_CYCLES && status_error !== expected_error)
         fail($sformatf("status_error is %b, expected %b (IRQ_STATUS.ERROR)", status_error, expected_error));
 
-      // irq is only predictable while CLEAR_DONE and SAMPLE_DONE are masked
+      // irq is only predictable while CLEAR_DONE, SAMPLE_DONE and MISCORRECTION
+      // are masked. The model adds a pass only when its slot is released.
       irq_model = shadow_irq_enable[2] && expected_error;
-      irq_stable = (irq_model == irq_expected_previous) ? irq_stable + 1 : 0;
+      irq_predictable = shadow_irq_enable[1:0] == 0 && !shadow_irq_enable[3];
+      irq_stable = (irq_model == irq_expected_previous && irq_predictable) ? irq_stable + 1 : 0;
       irq_expected_previous = irq_model;
-      if (shadow_irq_enable[1:0] == 0 && irq_stable >= SETTLE_CYCLES && irq !== irq_model)
+      if (irq_stable >= SETTLE_CYCLES && irq !== irq_model)
         fail($sformatf("irq is %b, expected %b from IRQ_STATUS.ERROR %b and IRQ_ENABLE 0x%0h", irq, irq_model,
                        expected_error, shadow_irq_enable));
 
@@ -1698,7 +1716,7 @@
     check_histograms("basic", settings, max_rows(0));
     expect_status("basic, idle", 32'h1F, 32'h0);
     read_register(ADDR_IRQ_STATUS, data);
-    check_value("basic IRQ_STATUS", data, IRQ_SAMPLE_DONE);
+    check_value("basic IRQ_STATUS", data, IRQ_SAMPLE_DONE | miscorrection_flag());
   endtask
 
   // Captures during read-out
@@ -2188,7 +2206,7 @@
 
     // ERROR clears on a write of 1
     read_register(ADDR_IRQ_STATUS, data);
-    check_value("tap_errors IRQ_STATUS", data, IRQ_ERROR | IRQ_SAMPLE_DONE);
+    check_value("tap_errors IRQ_STATUS", data, IRQ_ERROR | IRQ_SAMPLE_DONE | miscorrection_flag());
     check(irq === 1'b1, "irq low with IRQ_STATUS.ERROR set and enabled");
     write_register(ADDR_IRQ_STATUS, IRQ_ERROR);
     core_wait(SETTLE_CYCLES + 4);
@@ -2418,7 +2436,7 @@
     expect_register("MAX_ITER all ones", ADDR_MAX_ITER, 32'h1F);
     write_register(ADDR_SETTING_ENABLE, 32'hFFFF_FFFF);
     expect_register("SETTING_ENABLE all ones", ADDR_SETTING_ENABLE, 32'hFF);
-    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
     expect_register("IRQ_ENABLE upper bits", ADDR_IRQ_ENABLE, 0);
     write_register(ADDR_SETTING + 16'd12, 32'hFFFF_FFFF);
     expect_register("SETTING_3 all ones", ADDR_SETTING + 16'd12, 32'h1F0F);
@@ -2435,7 +2453,7 @@
     expect_register("STATUS after a write", ADDR_STATUS, 0);
     write_register(ADDR_COMMAND, 32'h0);
     expect_register("COMMAND", ADDR_COMMAND, 0);
-    write_register(ADDR_IRQ_STATUS, 32'h7);
+    write_register(ADDR_IRQ_STATUS, 32'hF);
     expect_register("IRQ_STATUS after writing ones", ADDR_IRQ_STATUS, 0);
 
     // Byte strobes
@@ -2591,6 +2609,434 @@
     check_histograms("termination", enable_mem[0][7:0] | enable_mem[1][7:0], rows);
   endtask
 
+  // miscorrection_irq
+  // The interrupt and the passes are timed at the ports in core edges. An
+  // output is sampled at the falling edge, so a flop that changes at edge n
+  // is recorded at n.
+  int irq_rise_edge = -1;
+  int irq_fall_edge = -1;
+  int irq_rises = 0;
+  int irq_low_cycles = 0;
+  int error_high_cycles = 0;
+  int pass_end_edge = -1;
+  bit irq_level = 1'b0;
+  bit busy_level = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (outputs_live) begin
+      if (irq === 1'b1 && !irq_level) begin
+        irq_rise_edge = int'(core_edge);
+        irq_rises++;
+      end
+      if (irq !== 1'b1 && irq_level)
+        irq_fall_edge = int'(core_edge);
+      if (irq !== 1'b1)
+        irq_low_cycles++;
+      if (status_error === 1'b1)
+        error_high_cycles++;
+      if (status_busy !== 1'b1 && busy_level)
+        pass_end_edge = int'(core_edge);
+      irq_level = irq === 1'b1;
+      busy_level = status_busy === 1'b1;
+    end
+  end
+
+  // AXI edges are the odd core edges
+  function automatic int axi_edge_ahead(input int cycles);
+    int target;
+    target = int'(core_edge) + cycles;
+    return (target % 2 == 1) ? target : target + 1;
+  endfunction
+
+  // Write whose AW and W handshakes both complete at the given core edge, an
+  // AXI edge, with BREADY high. Returns the core edge of the B handshake.
+  task automatic write_at(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
+                          input int handshake_edge, output int response_edge);
+    logic [1:0] response;
+    bit address_done;
+    bit data_done;
+    bit address_handshake;
+    bit data_handshake;
+    bit answered;
+    int cycles;
+
+    check(axi_issued == axi_served, "bench: AXI master busy at a timed write");
+    check(handshake_edge % 2 == 1, $sformatf("bench: core edge %0d is not an AXI edge", handshake_edge));
+    while (int'(core_edge) < handshake_edge - 2)
+      core_step();
+    check_value($sformatf("bench: core edge at which the timed write 0x%04h is offered", address), core_edge,
+                handshake_edge - 2);
+    axi_write_pending = 1'b1;
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = address;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = strobes;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    cycles = 0;
+    while (!(address_done && data_done) && cycles < 100) begin
+      address_handshake = s_axi_awvalid && s_axi_awready;
+      data_handshake = s_axi_wvalid && s_axi_wready;
+      axi_step();
+      cycles++;
+      if (address_handshake) begin
+        s_axi_awvalid = 1'b0;
+        address_done = 1'b1;
+      end
+      if (data_handshake) begin
+        s_axi_wvalid = 1'b0;
+        data_done = 1'b1;
+      end
+    end
+    check_value($sformatf("core edge at which the timed write 0x%04h was decided", address), core_edge,
+                handshake_edge);
+
+    s_axi_bready = 1'b1;
+    response = 2'bxx;
+    response_edge = -1;
+    cycles = 0;
+    while (response_edge < 0 && cycles < 100) begin
+      answered = s_axi_bvalid;
+      response = s_axi_bresp;
+      axi_step();
+      cycles++;
+      if (answered)
+        response_edge = int'(core_edge);
+    end
+    s_axi_bready = 1'b0;
+    check(response_edge >= 0, $sformatf("timed write 0x%04h: no BVALID in 100 cycles", address));
+    check_value($sformatf("response of the timed write 0x%04h", address), response, OKAY);
+    if (response == OKAY)
+      note_register_write(address, data, strobes);
+    axi_write_pending = 1'b0;
+  endtask
+
+  // irq is registered from IRQ_STATUS and IRQ_ENABLE, and a write is done
+  // before its response, so irq has its new value one core cycle after the
+  // B handshake at the latest. One more cycle lets the monitor record it.
+  task automatic expect_irq_after_write(input string what, input bit level, input int decided,
+                                        input int response_edge);
+    int changed;
+    while (int'(core_edge) < response_edge + 2)
+      core_step();
+    changed = level ? irq_rise_edge : irq_fall_edge;
+    check(irq === level, $sformatf("%s: irq is %b after the response at core edge %0d", what, irq, response_edge));
+    check(changed > decided && changed <= response_edge + 1,
+          $sformatf("%s: irq changed at core edge %0d, the write was decided at %0d and answered at %0d", what,
+                    changed, decided, response_edge));
+    $display("%s: irq %s %0d core edges after the write was decided", what, level ? "rose" : "fell",
+             changed - decided);
+  endtask
+
+  task automatic expect_irq_steady(input string what, input bit level, input int decided, input int response_edge,
+                                   input int rises, input int low_cycles);
+    while (int'(core_edge) < response_edge + 2)
+      core_step();
+    if (level)
+      check_value({what, ": core cycles with irq low"}, irq_low_cycles - low_cycles, 0);
+    else
+      check_value({what, ": irq rises"}, irq_rises - rises, 0);
+    check(irq === level, $sformatf("%s: irq is %b, expected %b", what, irq, level));
+  endtask
+
+  // Timed passes
+  // The decisions are queued between the drivers' drive points after a core
+  // edge of the chosen parity. The pass and its miscorrection event then
+  // follow that edge by fixed numbers of cycles, measured on the first
+  // miscorrecting pass.
+  localparam int FLIP_BIT = 64 * 37 + 21;
+
+  int timed_codeword = -1;
+  int event_delay = 0;
+  int end_delay = 0;
+  int clear_latency = 0;
+
+  task automatic send_timed_sample(input bit flipped, input int parity, output int queued_edge);
+    int tag;
+    tag = llr_next_tag;
+    void'(send_llr(timed_codeword, BEATS, 2));
+    wait_taps_idle();
+    core_step();
+    if (int'(core_edge) % 2 != parity)
+      core_step();
+    #(drive_ns);
+    queued_edge = int'(core_edge);
+    send_dec(timed_codeword, tag, 0, 2, BEATS, flipped ? FLIP_BIT : -1);
+  endtask
+
+  // Queue parity that puts a timed write's core-side effect on the event
+  function automatic int meeting_parity();
+    return ((1 + clear_latency - event_delay) % 2 + 2) % 2;
+  endfunction
+
+  // The pass must end on the measured delay, else the write did not meet the
+  // event where intended
+  function automatic void check_pass_timing(input string what, input int queued_edge);
+    check_value({what, ": core edges from the queued decisions to the end of the pass"}, pass_end_edge - queued_edge,
+                end_delay);
+  endfunction
+
+  // Miscorrecting pass with a write whose core-side effect lands offset core
+  // cycles after the event (0 for the same cycle)
+  task automatic timed_pass_with_write(input string what, input logic [15:0] address, input logic [31:0] data,
+                                       input int offset, output int event_edge);
+    int queued;
+    int decided;
+    int response_edge;
+    send_timed_sample(1'b1, meeting_parity(), queued);
+    event_edge = queued + event_delay;
+    decided = event_edge + offset - clear_latency;
+    write_at(address, data, 4'hF, decided, response_edge);
+    wait_idle();
+    check_pass_timing(what, queued);
+    $display("%s: event at core edge %0d, write 0x%04h decided at %0d to act at %0d", what, event_edge, address,
+             decided, decided + clear_latency);
+  endtask
+
+  task automatic expect_miscorrection_bit(input string what, input bit expected);
+    logic [31:0] data;
+    read_register(ADDR_IRQ_STATUS, data);
+    check_value({what, ": IRQ_STATUS.MISCORRECTION"}, data[3], expected);
+  endtask
+
+  task automatic test_miscorrection_irq();
+    logic [31:0] data;
+    int queued;
+    int event_edge;
+    int decided;
+    int response_edge;
+    int rises;
+    int low_cycles;
+
+    load_set("short", 0);
+    timed_codeword = flippable_codeword(0, 8'h01);
+    check(timed_codeword >= 0, "miscorrection_irq: the short set has no codeword converging without miscorrection");
+    if (timed_codeword < 0)
+      return;
+
+    // Identification and enable width
+    expect_register("ID", ADDR_ID, ID_VALUE);
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register("IRQ_ENABLE all ones", ADDR_IRQ_ENABLE, 32'hF);
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
+    expect_register("IRQ_ENABLE upper bits", ADDR_IRQ_ENABLE, 0);
+    write_register(ADDR_IRQ_ENABLE, IRQ_MISCORRECTION);
+    write_register(ADDR_IRQ_ENABLE, 32'h0, 4'b1110);
+    expect_register("IRQ_ENABLE.MISCORRECTION alone", ADDR_IRQ_ENABLE, IRQ_MISCORRECTION);
+
+    clear_histograms();
+    program_settings(0, 8'h01);
+    enable_monitor(1);
+
+    // A pass that agrees with the main decoder leaves the bit clear
+    rises = irq_rises;
+    send_timed_sample(1'b0, 0, queued);
+    wait_idle();
+    check_value("irq rises after a pass without miscorrection", irq_rises - rises, 0);
+    expect_miscorrection_bit("pass without miscorrection", 1'b0);
+
+    // First miscorrecting pass, which also measures the delays
+    send_timed_sample(1'b1, 0, queued);
+    wait_idle();
+    check_value("irq rises after a miscorrecting pass", irq_rises - rises, 1);
+    event_delay = irq_rise_edge - 1 - queued;
+    end_delay = pass_end_edge - queued;
+    $display("miscorrection_irq: decisions queued after core edge %0d, pass ended at %0d, MISCORRECTION set at %0d",
+             queued, pass_end_edge, irq_rise_edge - 1);
+    expect_miscorrection_bit("miscorrecting pass", 1'b1);
+    check_counters("miscorrection_irq, first miscorrection");
+
+    // Writes of 0, of the other bits or without the low byte's strobe
+    low_cycles = irq_low_cycles;
+    write_register(ADDR_IRQ_STATUS, 32'h0);
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFF7);
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
+    expect_register("IRQ_STATUS after writes that leave MISCORRECTION", ADDR_IRQ_STATUS, IRQ_MISCORRECTION);
+    check_value("core cycles with irq low while MISCORRECTION stays set", irq_low_cycles - low_cycles, 0);
+
+    // A write of 1 clears it. The delay from the write's handshake to the
+    // clear times the meetings below.
+    decided = axi_edge_ahead(4);
+    write_at(ADDR_IRQ_STATUS, IRQ_MISCORRECTION, 4'hF, decided, response_edge);
+    expect_irq_after_write("clear of MISCORRECTION", 1'b0, decided, response_edge);
+    clear_latency = irq_fall_edge - 1 - decided;
+    expect_register("IRQ_STATUS after a write of 1 to MISCORRECTION", ADDR_IRQ_STATUS, 0);
+
+    // Preset one AXI cycle before the event: the increment counts from it
+    timed_pass_with_write("preset before the event", ADDR_MISCORRECTIONS, 32'h0000_0100, -2, event_edge);
+    check_value("core edge at which MISCORRECTION was set", irq_rise_edge - 1, event_edge);
+    expect_register("MISCORRECTIONS preset one AXI cycle before the event", ADDR_MISCORRECTIONS, 32'h0000_0101);
+    expect_miscorrection_bit("preset before the event", 1'b1);
+
+    // Clear in the event's cycle: the bit stays set and irq never falls
+    low_cycles = irq_low_cycles;
+    timed_pass_with_write("clear with the event", ADDR_IRQ_STATUS, IRQ_MISCORRECTION, 0, event_edge);
+    check_value("core cycles with irq low around a clear that met the event", irq_low_cycles - low_cycles, 0);
+    expect_miscorrection_bit("clear with the event", 1'b1);
+
+    // Clear one AXI cycle earlier: irq is low for exactly those two cycles
+    timed_pass_with_write("clear before the event", ADDR_IRQ_STATUS, IRQ_MISCORRECTION, -2, event_edge);
+    check_value("core edge at which irq fell for a clear before the event", irq_fall_edge, event_edge - 1);
+    check_value("core edge at which irq rose again at the event", irq_rise_edge, event_edge + 1);
+    expect_miscorrection_bit("clear before the event", 1'b1);
+
+    // Clear one AXI cycle later: the bit is cleared. The model adds the pass
+    // only at the slot's release, after the clear.
+    rises = irq_rises;
+    timed_pass_with_write("clear after the event", ADDR_IRQ_STATUS, IRQ_MISCORRECTION, 2, event_edge);
+    check_value("core edge at which irq fell for a clear after the event", irq_fall_edge, event_edge + 3);
+    check_value("irq rises around a clear after the event", irq_rises - rises, 0);
+    expected_miscorrection = 1'b0;
+    expect_miscorrection_bit("clear after the event", 1'b0);
+
+    // MISCORRECTIONS stopped at 0xFFFFFFFF
+    write_register(ADDR_MISCORRECTIONS, 32'hFFFF_FFFF);
+    rises = irq_rises;
+    send_timed_sample(1'b1, meeting_parity(), queued);
+    wait_idle();
+    check_pass_timing("saturated", queued);
+    check_value("irq rises after a miscorrection with MISCORRECTIONS saturated", irq_rises - rises, 1);
+    check_value("core edge at which MISCORRECTION was set with MISCORRECTIONS saturated", irq_rise_edge - 1,
+                queued + event_delay);
+    expect_register("MISCORRECTIONS saturated", ADDR_MISCORRECTIONS, 32'hFFFF_FFFF);
+    expect_miscorrection_bit("saturated", 1'b1);
+
+    low_cycles = irq_low_cycles;
+    timed_pass_with_write("clear with the event, saturated", ADDR_IRQ_STATUS, IRQ_MISCORRECTION, 0, event_edge);
+    check_value("core cycles with irq low around a clear that met the event, saturated", irq_low_cycles - low_cycles,
+                0);
+    expect_register("MISCORRECTIONS still saturated", ADDR_MISCORRECTIONS, 32'hFFFF_FFFF);
+    expect_miscorrection_bit("clear with the event, saturated", 1'b1);
+
+    // Preset in the event's cycle: the preset wins and the bit is still set
+    write_register(ADDR_IRQ_STATUS, IRQ_MISCORRECTION);
+    timed_pass_with_write("preset with the event", ADDR_MISCORRECTIONS, 32'h0000_5A5A, 0, event_edge);
+    check_value("core edge at which MISCORRECTION was set with a preset in the same cycle", irq_rise_edge - 1,
+                event_edge);
+    expect_register("MISCORRECTIONS preset in the event's cycle", ADDR_MISCORRECTIONS, 32'h0000_5A5A);
+    expected_miscorrections = 32'h0000_5A5A;
+    expect_miscorrection_bit("preset with the event", 1'b1);
+
+    // irq follows the enable
+    write_register(ADDR_IRQ_STATUS, 32'h7);
+    expect_register("IRQ_STATUS with MISCORRECTION alone", ADDR_IRQ_STATUS, IRQ_MISCORRECTION);
+    check(irq === 1'b1, "irq low with MISCORRECTION set and enabled");
+    decided = axi_edge_ahead(4);
+    write_at(ADDR_IRQ_ENABLE, 32'h0, 4'hF, decided, response_edge);
+    expect_irq_after_write("IRQ_ENABLE cleared", 1'b0, decided, response_edge);
+    rises = irq_rises;
+    decided = axi_edge_ahead(4);
+    write_at(ADDR_IRQ_ENABLE, 32'h7, 4'hF, decided, response_edge);
+    expect_irq_steady("IRQ_ENABLE 0x7 with MISCORRECTION alone set", 1'b0, decided, response_edge, rises, 0);
+    decided = axi_edge_ahead(4);
+    write_at(ADDR_IRQ_ENABLE, IRQ_MISCORRECTION, 4'hF, decided, response_edge);
+    expect_irq_after_write("IRQ_ENABLE.MISCORRECTION set", 1'b1, decided, response_edge);
+    low_cycles = irq_low_cycles;
+    decided = axi_edge_ahead(4);
+    write_at(ADDR_IRQ_ENABLE, 32'hF, 4'hF, decided, response_edge);
+    expect_irq_steady("IRQ_ENABLE 0xF", 1'b1, decided, response_edge, 0, low_cycles);
+    decided = axi_edge_ahead(4);
+    write_at(ADDR_IRQ_STATUS, IRQ_MISCORRECTION, 4'hF, decided, response_edge);
+    expect_irq_after_write("MISCORRECTION cleared with all enables set", 1'b0, decided, response_edge);
+    check_value("core edges from the write to the clear of MISCORRECTION", irq_fall_edge - 1 - decided,
+                clear_latency);
+
+    check_value("core cycles with status_error high", error_high_cycles, 0);
+    check_counters("miscorrection_irq");
+    check_histograms("miscorrection_irq", 8'h01, max_rows(0));
+  endtask
+
+  // miscorrection_resets
+  task automatic test_miscorrection_resets();
+    logic [31:0] data;
+    logic [1:0] response;
+    int unsigned decision_edge;
+    int start;
+    int tag;
+    int rises;
+    int decided;
+    int response_edge;
+
+    load_set("short", 0);
+    timed_codeword = flippable_codeword(0, 8'h01);
+    check(timed_codeword >= 0, "miscorrection_resets: the short set has no codeword converging without miscorrection");
+    if (timed_codeword < 0)
+      return;
+    clear_histograms();
+    program_settings(0, 8'h01);
+    write_register(ADDR_IRQ_ENABLE, IRQ_MISCORRECTION);
+    enable_monitor(1);
+
+    // MISCORRECTION set and enabled
+    void'(send_sample(timed_codeword, 4, 0, FLIP_BIT));
+    wait_idle();
+    check(irq === 1'b1, "irq low with MISCORRECTION set and enabled");
+
+    // Core reset alone during a miscorrecting pass and the capture of the next sample
+    void'(send_sample(timed_codeword, 4, 0, FLIP_BIT));
+    wait_for_busy("miscorrection_resets");
+    core_wait(100);
+    tag = llr_next_tag;
+    start = send_llr(timed_codeword, BEATS, 0);
+    send_dec(timed_codeword, tag, start + BEATS, 3, BEATS, FLIP_BIT);
+    wait_llr_beats(start + 30);
+    check(status_busy === 1'b1 && status_capture === 1'b1, "miscorrection_resets: no pass or capture at the core reset");
+    core_reset_assert();
+    core_wait(6);
+    check(irq === 1'b0, "irq high during the core reset");
+    expect_register("IRQ_ENABLE during the core reset", ADDR_IRQ_ENABLE, IRQ_MISCORRECTION);
+    read_register(ADDR_IRQ_STATUS, data, SLVERR);
+
+    // Release, then a read of IRQ_STATUS in the first cycle after the reset
+    @(posedge axi_clk);
+    #(drive_ns);
+    rises = irq_rises;
+    core_reset_release();
+    read_register(ADDR_IRQ_STATUS, data);
+    check_value("core edge after the release at which the first IRQ_STATUS read was decided",
+                int'(last_decision_edge) - core_reset_rise_edge, 4);
+    check_value("IRQ_STATUS in the first cycle after the core reset", data, 0);
+    expect_register("IRQ_ENABLE kept through the core reset", ADDR_IRQ_ENABLE, IRQ_MISCORRECTION);
+    wait_idle();
+    check_value("irq rises after the core reset with no miscorrection since", irq_rises - rises, 0);
+    check_counters("miscorrection_resets, core reset");
+
+    // The kept enable raises irq at the next miscorrection
+    void'(send_sample(timed_codeword, 4, 0, FLIP_BIT));
+    wait_idle();
+    check_value("irq rises at the first miscorrection after the core reset", irq_rises - rises, 1);
+    expect_miscorrection_bit("first miscorrection after the core reset", 1'b1);
+
+    // AXI reset alone during a pass without miscorrection
+    void'(send_sample(timed_codeword, 4));
+    wait_taps_idle();
+    wait_for_busy("miscorrection_resets");
+    core_wait(60);
+    check(irq === 1'b1, "irq low with MISCORRECTION set and enabled");
+    axi_reset_pulse();
+    axi_read_raw(ADDR_IRQ_ENABLE, 0, data, response, decision_edge);
+    check_value("IRQ_ENABLE response in the first cycle after the AXI reset", response, OKAY);
+    check_value("IRQ_ENABLE in the first cycle after the AXI reset", data, 0);
+    check_value("core edge at which the first IRQ_ENABLE read after the AXI reset was decided", decision_edge,
+                core_edge_of_axi(axi_reset_rise_edge + 4));
+    check_value("core edge at which irq fell in the AXI reset", irq_fall_edge,
+                core_edge_of_axi(axi_reset_fall_edge + 3) + 1);
+    expect_miscorrection_bit("AXI reset", 1'b1);
+    wait_drained("miscorrection_resets, AXI reset", 1);
+    check(irq === 1'b0, "irq high after the AXI reset cleared IRQ_ENABLE");
+    expect_miscorrection_bit("AXI reset, drained", 1'b1);
+
+    // Enabling it again raises irq from the kept bit
+    decided = axi_edge_ahead(4);
+    write_at(ADDR_IRQ_ENABLE, IRQ_MISCORRECTION, 4'hF, decided, response_edge);
+    expect_irq_after_write("IRQ_ENABLE.MISCORRECTION after the AXI reset", 1'b1, decided, response_edge);
+
+    check_value("core cycles with status_error high", error_high_cycles, 0);
+    check_counters("miscorrection_resets");
+    check_histograms_cut("miscorrection_resets", 8'h01, max_rows(0), timed_codeword, 0, set_max_iter(timed_codeword));
+  endtask
+
   // Watchdog limits, about three times the normal run
   function automatic int run_limit_us(input string name);
     case (name)
@@ -2606,7 +3052,8 @@
   // Each test runs in its own process, which keeps every compiled routine small
   int test_index = -1;
   bit test_finished = 1'b0;
-  string test_names [10] = '{"basic", "workload", "core_reset", "axi_reset", "slots", "tap_errors", "clear", "axi", "saturation", "termination"};
+  string test_names [12] = '{"basic", "workload", "core_reset", "axi_reset", "slots", "tap_errors", "clear", "axi", "saturation", "termination",
+                             "miscorrection_irq", "miscorrection_resets"};
 
   initial begin : run_basic
     wait (test_index == 0);
@@ -2668,6 +3115,18 @@
     test_finished = 1'b1;
   end
 
+  initial begin : run_miscorrection_irq
+    wait (test_index == 10);
+    test_miscorrection_irq();
+    test_finished = 1'b1;
+  end
+
+  initial begin : run_miscorrection_resets
+    wait (test_index == 11);
+    test_miscorrection_resets();
+    test_finished = 1'b1;
+  end
+
   task automatic run_test(input string name);
     foreach (test_names[i])
       if (test_names[i] == name)
