--- a/tb/imm_tb.sv
+++ b/tb/imm_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [15:0] ADDR_SETTING_ENABLE  = 16'h0018;
   localparam logic [15:0] ADDR_IRQ_ENABLE      = 16'h001C;
   localparam logic [15:0] ADDR_IRQ_STATUS      = 16'h0020;
+  localparam logic [15:0] ADDR_IRQ_SET         = 16'h0024;
   localparam logic [15:0] ADDR_SETTING         = 16'h0040;
   localparam logic [15:0] ADDR_SAMPLES         = 16'h0080;
   localparam logic [15:0] ADDR_DROPS           = 16'h0084;
@@ -23,8 +24,8 @@
   localparam logic [15:0] ADDR_ITER_HIST       = 16'h1000;
   localparam logic [15:0] ADDR_TRAJ_HIST       = 16'h2000;
 
-  // Revision imm_shrink_eco1
-  localparam logic [31:0] ID_VALUE = 32'h494D4D02;
+  // Revision imm_metal_eco1
+  localparam logic [31:0] ID_VALUE = 32'h494D4D03;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -105,9 +106,12 @@
     $finish;
   endtask
 
+  // Every failure is an $error, so a simulator that judges by its exit code
+  // fails the run too. Verilator stops at the first one unless
+  // +verilator+error+limit+N is given with +keep_going.
   function automatic void fail(input string message);
     error_count++;
-    $display("CHECK FAILED at %s: %s", now_text(), message);
+    $error("CHECK FAILED at %s: %s", now_text(), message);
     if (!keep_going) begin
       $display("BENCH FAIL");
       $finish;
@@ -825,7 +829,7 @@
     last_axi_edge_time = $realtime;
 
   function automatic bit core_side(input logic [15:0] address);
-    return address == ADDR_STATUS || address == ADDR_IRQ_STATUS ||
+    return address == ADDR_STATUS || address == ADDR_IRQ_STATUS || address == ADDR_IRQ_SET ||
            (address >= ADDR_SAMPLES && address <= ADDR_ITER_PAIRS + 3) || address >= ADDR_ITER_HIST;
   endfunction
 
@@ -1128,6 +1132,7 @@
   function automatic void note_register_write(input logic [15:0] address, input logic [31:0] data,
                                               input logic [3:0] strobes);
     logic [31:0] value;
+    address[1:0] = 2'b00;
     case (address)
       ADDR_CTRL: begin
         value = apply_strobes({31'b0, shadow_enable}, data, strobes);
@@ -1146,6 +1151,12 @@
         if (strobes[0] && data[3])
           expected_miscorrection = 1'b0;
       end
+      ADDR_IRQ_SET: begin
+        if (strobes[0] && data[2])
+          expected_error = 1'b1;
+        if (strobes[0] && data[3])
+          expected_miscorrection = 1'b1;
+      end
       ADDR_SAMPLES: expected_samples = apply_strobes(32'(expected_samples), data, strobes);
       ADDR_DROPS: expected_drops = apply_strobes(32'(expected_drops), data, strobes);
       ADDR_TAP_ERRORS: expected_tap_errors = apply_strobes(32'(expected_tap_errors), data, strobes);
@@ -2424,6 +2435,7 @@
     expect_register("SETTING_ENABLE", ADDR_SETTING_ENABLE, 1);
     expect_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, 0);
     expect_register("IRQ_STATUS", ADDR_IRQ_STATUS, 0);
+    expect_register("IRQ_SET", ADDR_IRQ_SET, 0);
     for (int s = 0; s < 8; s++)
       expect_register($sformatf("SETTING_%0d", s), ADDR_SETTING + 16'(4 * s), 32'h1F08);
     for (int c = 0; c < 6; c++)
@@ -2455,6 +2467,9 @@
     expect_register("COMMAND", ADDR_COMMAND, 0);
     write_register(ADDR_IRQ_STATUS, 32'hF);
     expect_register("IRQ_STATUS after writing ones", ADDR_IRQ_STATUS, 0);
+    write_register(ADDR_IRQ_SET, 32'hFFFF_FFF0);
+    expect_register("IRQ_SET after a write", ADDR_IRQ_SET, 0);
+    expect_register("IRQ_STATUS after an IRQ_SET write of zeros", ADDR_IRQ_STATUS, 0);
 
     // Byte strobes
     write_register(ADDR_SETTING + 16'd4, 32'hFFFF_FFFF, 4'b0001);
@@ -2509,7 +2524,7 @@
     check_value("ID read at offset 2", data, ID_VALUE);
 
     // Unmapped addresses
-    unmapped = '{16'h0024, 16'h003C, 16'h0060, 16'h007C, 16'h0098, 16'h0100, 16'h0144, 16'h0FFC, 16'h1400,
+    unmapped = '{16'h0028, 16'h003C, 16'h0060, 16'h007C, 16'h0098, 16'h0100, 16'h0144, 16'h0FFC, 16'h1400,
                  16'h1FFC, 16'h4000, 16'hFFFC};
     // Word 0 holds whatever the SRAM powered up with until it is written
     write_register(ADDR_ITER_HIST, 32'h5A5A_1234);
@@ -2651,7 +2666,7 @@
   // Write whose AW and W handshakes both complete at the given core edge, an
   // AXI edge, with BREADY high. Returns the core edge of the B handshake.
   task automatic write_at(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
-                          input int handshake_edge, output int response_edge);
+                          input int handshake_edge, output int response_edge, input logic [1:0] expected = OKAY);
     logic [1:0] response;
     bit address_done;
     bit data_done;
@@ -2706,7 +2721,7 @@
     end
     s_axi_bready = 1'b0;
     check(response_edge >= 0, $sformatf("timed write 0x%04h: no BVALID in 100 cycles", address));
-    check_value($sformatf("response of the timed write 0x%04h", address), response, OKAY);
+    check_value($sformatf("response of the timed write 0x%04h", address), response, expected);
     if (response == OKAY)
       note_register_write(address, data, strobes);
     axi_write_pending = 1'b0;
@@ -3037,6 +3052,578 @@
     check_histograms_cut("miscorrection_resets", 8'h01, max_rows(0), timed_codeword, 0, set_max_iter(timed_codeword));
   endtask
 
+  // irq_set
+  // status_error is the ERROR bit itself, so its edges time that bit directly.
+  int error_rise_edge = -1;
+  int error_fall_edge = -1;
+  int error_rises = 0;
+  int error_falls = 0;
+  bit error_level = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (outputs_live) begin
+      if (status_error === 1'b1 && !error_level) begin
+        error_rise_edge = int'(core_edge);
+        error_rises++;
+      end
+      if (status_error !== 1'b1 && error_level) begin
+        error_fall_edge = int'(core_edge);
+        error_falls++;
+      end
+      error_level = status_error === 1'b1;
+    end
+  end
+
+  task automatic wait_edge(input int target);
+    while (int'(core_edge) < target)
+      core_step();
+  endtask
+
+  // Write decided at the next free AXI edge, followed until irq can show it
+  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, output int decided,
+                             output int response_edge);
+    decided = axi_edge_ahead(4);
+    write_at(address, data, 4'hF, decided, response_edge);
+    wait_edge(response_edge + 2);
+  endtask
+
+  // A write of 1 to IRQ_STATUS acts clear_latency core edges after its
+  // handshake. An IRQ_SET write must act at the same edge.
+  task automatic measure_clear_latency(input string what);
+    int decided;
+    int response_edge;
+    write_register(ADDR_IRQ_ENABLE, IRQ_CLEAR_DONE);
+    write_register(ADDR_IRQ_SET, IRQ_CLEAR_DONE);
+    core_wait(4);
+    check(irq === 1'b1, $sformatf("%s: irq low with CLEAR_DONE set by IRQ_SET and enabled", what));
+    timed_write(ADDR_IRQ_STATUS, IRQ_CLEAR_DONE, decided, response_edge);
+    check(irq === 1'b0, $sformatf("%s: irq high after CLEAR_DONE was cleared", what));
+    clear_latency = irq_fall_edge - 1 - decided;
+    $display("%s: a write of 1 to IRQ_STATUS acts %0d core edges after its handshake", what, clear_latency);
+    write_register(ADDR_IRQ_ENABLE, 0);
+  endtask
+
+  task automatic expect_interrupts(input string what, input logic [31:0] expected);
+    expect_register({what, ": IRQ_STATUS"}, ADDR_IRQ_STATUS, expected);
+  endtask
+
+  // Register accesses of IRQ_SET
+  task automatic irq_set_accesses();
+    logic [31:0] data;
+    logic [31:0] upper;
+    logic [15:0] unmapped [11];
+
+    expect_register("ID", ADDR_ID, ID_VALUE);
+    expect_register("IRQ_SET", ADDR_IRQ_SET, 0);
+    expect_interrupts("before any set", 0);
+
+    // Each bit alone
+    for (int b = 0; b < 4; b++) begin
+      write_register(ADDR_IRQ_SET, 32'(1 << b));
+      expect_interrupts($sformatf("bit %0d set", b), 32'(1 << b));
+      expect_register($sformatf("IRQ_SET with bit %0d set", b), ADDR_IRQ_SET, 0);
+      write_register(ADDR_IRQ_STATUS, 32'(1 << b));
+      expect_interrupts($sformatf("bit %0d set and cleared", b), 0);
+    end
+
+    // Every combination, whatever bits 31:4 hold
+    for (int value = 0; value < 16; value++) begin
+      case (value % 3)
+        0: upper = 32'hFFFF_FFF0;
+        1: upper = 32'h0000_0000;
+        default: upper = 32'h5A5A_A5A0;
+      endcase
+      write_register(ADDR_IRQ_SET, upper | 32'(value));
+      expect_interrupts($sformatf("IRQ_SET written with 0x%08h", upper | 32'(value)), 32'(value));
+      write_register(ADDR_IRQ_STATUS, 32'hF);
+    end
+    expect_interrupts("all cleared", 0);
+
+    // A set keeps the other bits, and a set bit stays as it is
+    write_register(ADDR_IRQ_SET, IRQ_CLEAR_DONE);
+    write_register(ADDR_IRQ_SET, IRQ_MISCORRECTION);
+    expect_interrupts("two sets", IRQ_CLEAR_DONE | IRQ_MISCORRECTION);
+    write_register(ADDR_IRQ_SET, IRQ_CLEAR_DONE | IRQ_MISCORRECTION);
+    expect_interrupts("set bits set again", IRQ_CLEAR_DONE | IRQ_MISCORRECTION);
+    write_register(ADDR_IRQ_SET, 32'h0);
+    expect_interrupts("a write of 0", IRQ_CLEAR_DONE | IRQ_MISCORRECTION);
+
+    // Only the strobe of byte 0 counts
+    write_register(ADDR_IRQ_SET, 32'hFFFF_FFFF, 4'b1110);
+    expect_interrupts("WSTRB 4'b1110", IRQ_CLEAR_DONE | IRQ_MISCORRECTION);
+    write_register(ADDR_IRQ_SET, 32'hFFFF_FFFF, 4'b0000);
+    expect_interrupts("WSTRB 0", IRQ_CLEAR_DONE | IRQ_MISCORRECTION);
+    write_register(ADDR_IRQ_SET, 32'h0000_0F02, 4'b0011);
+    expect_interrupts("WSTRB 4'b0011", IRQ_CLEAR_DONE | IRQ_SAMPLE_DONE | IRQ_MISCORRECTION);
+    write_register(ADDR_IRQ_SET, 32'hFFFF_FF04, 4'b0001);
+    expect_interrupts("WSTRB 4'b0001", 32'hF);
+
+    // Reads return 0 whatever is set, and nothing else moves
+    expect_register("IRQ_SET with every bit set", ADDR_IRQ_SET, 0);
+    read_register(ADDR_IRQ_SET, data, OKAY, 5);
+    check_value("IRQ_SET read with RREADY held", data, 0);
+    expect_register("IRQ_ENABLE after IRQ_SET writes", ADDR_IRQ_ENABLE, 0);
+    expect_register("CTRL after IRQ_SET writes", ADDR_CTRL, 0);
+    expect_status("irq_set, after IRQ_SET writes", 32'h1F, 32'h0);
+    check_counters("irq_set, after IRQ_SET writes");
+
+    // A set, then a write of 1 to IRQ_STATUS
+    write_register(ADDR_IRQ_STATUS, 32'h5);
+    expect_interrupts("set, then bits 0 and 2 cleared", IRQ_SAMPLE_DONE | IRQ_MISCORRECTION);
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    write_register(ADDR_IRQ_SET, 32'hF);
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    expect_interrupts("set, then cleared at once", 0);
+
+    // Address before, after and with the data, with held responses, and
+    // address bits 1:0 ignored
+    for (int order = 0; order < 3; order++) begin
+      write_register(ADDR_IRQ_SET + 16'(order), 32'(1 << order), 4'hF, OKAY, order, order * 3);
+      read_register(ADDR_IRQ_SET + 16'(3 - order), data, OKAY, order * 2);
+      check_value($sformatf("IRQ_SET read at offset %0d", 3 - order), data, 0);
+    end
+    expect_interrupts("writes with address before, after and with the data", 32'h7);
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+
+    // Neighbours one address bit away stay unmapped
+    unmapped = '{16'h0028, 16'h002C, 16'h0034, 16'h0064, 16'h00A4, 16'h0124, 16'h0224, 16'h0424, 16'h0824,
+                 16'h4024, 16'h8024};
+    foreach (unmapped[i]) begin
+      write_register(unmapped[i], 32'hF, 4'hF, SLVERR);
+      read_register(unmapped[i], data, SLVERR);
+    end
+    expect_interrupts("writes of ones next to IRQ_SET", 0);
+    expect_register("IRQ_ENABLE after writes next to IRQ_SET", ADDR_IRQ_ENABLE, 0);
+    expect_register("CTRL after writes next to IRQ_SET", ADDR_CTRL, 0);
+  endtask
+
+  // Edges of the status bits, status_error and irq
+  task automatic irq_set_timing();
+    int decided;
+    int response_edge;
+    int rises;
+    int flags;
+    int enable_delay;
+    logic [31:0] value;
+
+    measure_clear_latency("irq_set");
+
+    // An enabled bit is set where a clear would act, and irq follows one edge later
+    write_register(ADDR_IRQ_ENABLE, 32'hF);
+    for (int b = 0; b < 4; b++) begin
+      value = 32'(1 << b);
+      rises = irq_rises;
+      flags = error_rises;
+      timed_write(ADDR_IRQ_SET, value, decided, response_edge);
+      check_value($sformatf("irq rises after bit %0d was set", b), irq_rises - rises, 1);
+      check_value($sformatf("core edge at which irq rose after bit %0d was set", b), irq_rise_edge,
+                  decided + clear_latency + 1);
+      if (b == 2)
+        check_value("core edge at which status_error rose with ERROR", error_rise_edge, decided + clear_latency);
+      else
+        check_value($sformatf("status_error rises after bit %0d was set", b), error_rises - flags, 0);
+      expect_interrupts($sformatf("bit %0d set and enabled", b), value);
+
+      // Setting it again changes nothing
+      timed_write(ADDR_IRQ_SET, value | 32'hFFFF_FFF0, decided, response_edge);
+      check_value($sformatf("irq rises after bit %0d was set again", b), irq_rises - rises, 1);
+      check(irq === 1'b1, $sformatf("irq low after bit %0d was set again", b));
+      check_value($sformatf("status_error rises after bit %0d was set again", b), error_rises - flags,
+                  (b == 2) ? 1 : 0);
+
+      timed_write(ADDR_IRQ_STATUS, value, decided, response_edge);
+      check_value($sformatf("core edge at which irq fell after bit %0d was cleared", b), irq_fall_edge,
+                  decided + clear_latency + 1);
+      if (b == 2)
+        check_value("core edge at which status_error fell with ERROR", error_fall_edge, decided + clear_latency);
+      expect_interrupts($sformatf("bit %0d set and cleared", b), 0);
+    end
+
+    // A masked bit keeps irq low until its enable is written. irq then rises
+    // at the next core edge and stays high until the bit is cleared or masked.
+    write_register(ADDR_IRQ_ENABLE, 0);
+    enable_delay = -1;
+    for (int b = 0; b < 4; b++) begin
+      value = 32'(1 << b);
+      rises = irq_rises;
+      timed_write(ADDR_IRQ_SET, value, decided, response_edge);
+      core_wait(SETTLE_CYCLES);
+      check_value($sformatf("irq rises with bit %0d set and masked", b), irq_rises - rises, 0);
+      if (b == 2)
+        check_value("core edge at which status_error rose with ERROR masked", error_rise_edge,
+                    decided + clear_latency);
+      expect_interrupts($sformatf("bit %0d set and masked", b), value);
+
+      timed_write(ADDR_IRQ_ENABLE, value, decided, response_edge);
+      check_value($sformatf("irq rises once bit %0d is enabled", b), irq_rises - rises, 1);
+      check(irq_rise_edge > decided && irq_rise_edge <= response_edge + 1,
+            $sformatf("enable of bit %0d: irq rose at core edge %0d, the write was decided at %0d and answered at %0d",
+                      b, irq_rise_edge, decided, response_edge));
+      if (enable_delay < 0) begin
+        enable_delay = irq_rise_edge - decided;
+        $display("irq_set: irq rises %0d core edges after the handshake of an IRQ_ENABLE write", enable_delay);
+      end
+      check_value($sformatf("core edges from the enable of bit %0d to irq", b), irq_rise_edge - decided,
+                  enable_delay);
+      core_wait(SETTLE_CYCLES);
+
+      // Even bits are cleared and odd bits masked, with irq high until then
+      if (b % 2 == 0) begin
+        timed_write(ADDR_IRQ_STATUS, value, decided, response_edge);
+        check_value($sformatf("core edge at which irq fell when bit %0d was cleared", b), irq_fall_edge,
+                    decided + clear_latency + 1);
+        expect_interrupts($sformatf("bit %0d enabled and cleared", b), 0);
+      end else begin
+        timed_write(ADDR_IRQ_ENABLE, 0, decided, response_edge);
+        check_value($sformatf("core edges from masking bit %0d to irq falling", b), irq_fall_edge - decided,
+                    enable_delay);
+        expect_interrupts($sformatf("bit %0d masked again", b), value);
+        write_register(ADDR_IRQ_STATUS, value);
+      end
+      check_value($sformatf("irq rises while bit %0d was enabled", b), irq_rises - rises, 1);
+    end
+    expect_interrupts("after the masked sets", 0);
+  endtask
+
+  // IRQ_SET meeting miscorrection events, timed as in miscorrection_irq
+  task automatic irq_set_events();
+    int queued;
+    int event_edge;
+    int rises;
+
+    clear_histograms();
+    program_settings(0, 8'h01);
+    write_register(ADDR_IRQ_ENABLE, IRQ_MISCORRECTION);
+    enable_monitor(1);
+
+    rises = irq_rises;
+    send_timed_sample(1'b1, 0, queued);
+    wait_idle();
+    check_value("irq_set: irq rises after a miscorrecting pass", irq_rises - rises, 1);
+    event_delay = irq_rise_edge - 1 - queued;
+    end_delay = pass_end_edge - queued;
+    write_register(ADDR_IRQ_STATUS, IRQ_MISCORRECTION);
+
+    // A set and the event in one cycle set the bit once
+    rises = irq_rises;
+    timed_pass_with_write("set with the event", ADDR_IRQ_SET, IRQ_MISCORRECTION, 0, event_edge);
+    check_value("irq rises for a set that met the event", irq_rises - rises, 1);
+    check_value("core edge at which MISCORRECTION was set with a set in the same cycle", irq_rise_edge - 1,
+                event_edge);
+    expect_interrupts("set with the event", IRQ_SAMPLE_DONE | IRQ_MISCORRECTION);
+
+    // Another bit set in the event's cycle, and both end set
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    rises = irq_rises;
+    timed_pass_with_write("CLEAR_DONE set with the event", ADDR_IRQ_SET, IRQ_CLEAR_DONE, 0, event_edge);
+    check_value("irq rises for a set of CLEAR_DONE that met the event", irq_rises - rises, 1);
+    check_value("core edge at which MISCORRECTION was set with a set of CLEAR_DONE", irq_rise_edge - 1, event_edge);
+    expect_interrupts("CLEAR_DONE set with the event", IRQ_CLEAR_DONE | IRQ_SAMPLE_DONE | IRQ_MISCORRECTION);
+
+    // A set one AXI cycle before or after the event, where the first request sets the bit
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    rises = irq_rises;
+    timed_pass_with_write("set before the event", ADDR_IRQ_SET, IRQ_MISCORRECTION, -2, event_edge);
+    check_value("irq rises for a set before the event", irq_rises - rises, 1);
+    check_value("core edge at which irq rose for a set before the event", irq_rise_edge, event_edge - 1);
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    rises = irq_rises;
+    timed_pass_with_write("set after the event", ADDR_IRQ_SET, IRQ_MISCORRECTION, 2, event_edge);
+    check_value("irq rises for a set after the event", irq_rises - rises, 1);
+    check_value("core edge at which irq rose for a set after the event", irq_rise_edge, event_edge + 1);
+    expect_interrupts("set after the event", IRQ_SAMPLE_DONE | IRQ_MISCORRECTION);
+    check_counters("irq_set, sets with events");
+  endtask
+
+  // Sets while samples run, with sample, error and miscorrection events
+  task automatic irq_set_traffic_sets();
+    logic [31:0] data;
+    logic [31:0] value;
+    bit clear_done;
+    int tag;
+    int start;
+    int operations;
+
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    write_register(ADDR_IRQ_ENABLE, IRQ_ERROR);
+    clear_done = 1'b0;
+    operations = 0;
+    for (int sample = 0; sample < 3; sample++) begin
+      int loops;
+      tag = llr_next_tag;
+      start = send_llr(timed_codeword, (sample == 0) ? BEATS + 1 : BEATS, 3);
+      send_dec(timed_codeword, tag, start + BEATS + ((sample == 0) ? 1 : 0), 4, BEATS, (sample == 1) ? -1 : FLIP_BIT);
+      loops = 0;
+      while ((!taps_idle() || status_capture || status_busy || loops < 2) && loops < 40) begin
+        int index;
+        index = operations % 4;
+        value = 32'(1 << index) | ((operations % 2 == 1) ? 32'hFFFF_FFF0 : 32'h0);
+        write_register(ADDR_IRQ_SET, value);
+        if (index == 0)
+          clear_done = 1'b1;
+        read_register(ADDR_IRQ_STATUS, data);
+        check(data[index] === 1'b1, $sformatf("IRQ_STATUS 0x%0h after IRQ_SET 0x%08h amid traffic", data, value));
+        check_value("IRQ_STATUS.CLEAR_DONE amid traffic", data[0], clear_done);
+        expect_register("IRQ_SET amid traffic", ADDR_IRQ_SET, 0);
+        if (index == 2) begin
+          write_register(ADDR_IRQ_STATUS, IRQ_CLEAR_DONE);
+          clear_done = 1'b0;
+        end
+        operations++;
+        loops++;
+      end
+      wait_idle();
+    end
+    $display("irq_set: %0d IRQ_SET writes amid traffic", operations);
+    write_register(ADDR_IRQ_SET, IRQ_CLEAR_DONE);
+    check_counters("irq_set, traffic");
+    check_histograms("irq_set", 8'h01, max_rows(0));
+    expect_register("CTRL after IRQ_SET writes amid traffic", ADDR_CTRL, 1);
+    expect_register("IRQ_ENABLE after IRQ_SET writes amid traffic", ADDR_IRQ_ENABLE, IRQ_ERROR);
+    check(expected_error, "bench: no ERROR event or set in the traffic");
+    expect_interrupts("after the traffic", 32'hF);
+  endtask
+
+  task automatic test_irq_set();
+    load_set("short", 0);
+    timed_codeword = flippable_codeword(0, 8'h01);
+    check(timed_codeword >= 0, "irq_set: the short set has no codeword converging without miscorrection");
+    if (timed_codeword < 0)
+      return;
+    irq_set_accesses();
+    irq_set_timing();
+    irq_set_events();
+    irq_set_traffic_sets();
+  endtask
+
+  // irq_set_resets
+  // Accesses that the core reset may refuse. The bits of the served writes
+  // and their decision edges are kept. Once the reset has been released only
+  // bits 0 and 1 are written, so that bits 2 and 3 show whether it cleared
+  // them.
+  logic [3:0] served_bits [$];
+  int         served_edges [$];
+  int         refused_accesses = 0;
+  bit         traffic_done = 1'b0;
+
+  task automatic irq_set_traffic(input int writes);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [1:0] response;
+    int unsigned decided;
+    int start;
+    start = int'(core_edge);
+    for (int k = 0; k < writes; k++) begin
+      if (core_rst_n && core_reset_rise_edge > start)
+        value = 32'hA5A5_0000 | 32'(1 << (k % 2));
+      else
+        value = 32'hA5A5_0000 | 32'(1 << (k % 4)) | ((k % 5 == 0) ? 32'hC : 32'h0);
+      axi_write_raw(ADDR_IRQ_SET, value, 4'hF, k % 3, 0, response, decided);
+      check_response("IRQ_SET write", ADDR_IRQ_SET, response, OKAY, decided);
+      if (response == OKAY) begin
+        served_bits.push_back(value[3:0]);
+        served_edges.push_back(int'(decided));
+      end else
+        refused_accesses++;
+      axi_read_raw(ADDR_IRQ_SET, 0, data, response, decided);
+      check_response("IRQ_SET read", ADDR_IRQ_SET, response, OKAY, decided);
+      check_value("IRQ_SET read amid a reset", data, 0);
+      if (response != OKAY)
+        refused_accesses++;
+    end
+    traffic_done = 1'b1;
+  endtask
+
+  function automatic logic [3:0] bits_served_after(input int after_edge);
+    logic [3:0] bits;
+    bits = '0;
+    foreach (served_edges[i])
+      if (served_edges[i] > after_edge)
+        bits |= served_bits[i];
+    return bits;
+  endfunction
+
+  // Write driven at the pins with BREADY high. An abandoned write returns
+  // once its handshakes are done.
+  task automatic pin_write(input logic [31:0] data, input bit abandon, output logic [1:0] response,
+                           output int handshake_edge);
+    bit address_done;
+    bit data_done;
+    bit address_handshake;
+    bit data_handshake;
+    int cycles;
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = ADDR_IRQ_SET;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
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
+    handshake_edge = int'(core_edge);
+    check(address_done && data_done, $sformatf("IRQ_SET write 0x%08h at the pins: no handshake in 100 cycles", data));
+    response = 2'bxx;
+    if (abandon)
+      return;
+    s_axi_bready = 1'b1;
+    cycles = 0;
+    while (!s_axi_bvalid && cycles < 100) begin
+      axi_step();
+      cycles++;
+    end
+    response = s_axi_bresp;
+    check(s_axi_bvalid === 1'b1, $sformatf("IRQ_SET write 0x%08h at the pins: no BVALID in 100 cycles", data));
+    axi_step();
+    s_axi_bready = 1'b0;
+  endtask
+
+  task automatic test_irq_set_resets();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [3:0] kept;
+    int decided;
+    int response_edge;
+    int handshake;
+    int rises;
+    int flags;
+    int falls;
+
+    measure_clear_latency("irq_set_resets");
+
+    // Core reset alone, with SLVERR and no effect from edge 4 after the fall
+    write_register(ADDR_IRQ_ENABLE, 32'hF);
+    write_register(ADDR_IRQ_SET, IRQ_CLEAR_DONE);
+    core_wait(4);
+    check(irq === 1'b1, "irq low with CLEAR_DONE set and enabled");
+    @(posedge axi_clk);
+    #(drive_ns);
+    core_reset_assert();
+    write_at(ADDR_IRQ_SET, 32'hF, 4'hF, core_reset_fall_edge + 4, response_edge, SLVERR);
+    read_register(ADDR_IRQ_SET, data, SLVERR);
+    write_register(ADDR_IRQ_SET, 32'hF, 4'b0001, SLVERR);
+    expect_register("IRQ_ENABLE during the core reset", ADDR_IRQ_ENABLE, 32'hF);
+    rises = irq_rises;
+    flags = error_rises;
+
+    // The first write after it, decided at edge 4 after the rise, is served
+    @(posedge axi_clk);
+    #(drive_ns);
+    core_reset_release();
+    write_at(ADDR_IRQ_SET, IRQ_ERROR, 4'hF, core_reset_rise_edge + 4, response_edge);
+    decided = core_reset_rise_edge + 4;
+    wait_edge(response_edge + 2);
+    check_value("irq rises after the first set following the core reset", irq_rises - rises, 1);
+    check_value("core edge at which irq rose after the first set following the core reset", irq_rise_edge,
+                decided + clear_latency + 1);
+    check_value("status_error rises after the first set following the core reset", error_rises - flags, 1);
+    check_value("core edge at which status_error rose after the first set following the core reset",
+                error_rise_edge, decided + clear_latency);
+    expect_interrupts("first set after the core reset", IRQ_ERROR);
+
+    // A read of IRQ_SET in the first cycle after a core reset
+    @(posedge axi_clk);
+    #(drive_ns);
+    core_reset_assert();
+    core_wait(6);
+    @(posedge axi_clk);
+    #(drive_ns);
+    core_reset_release();
+    read_register(ADDR_IRQ_SET, data);
+    check_value("core edge after the release at which the first IRQ_SET read was decided",
+                int'(last_decision_edge) - core_reset_rise_edge, 4);
+    check_value("IRQ_SET in the first cycle after the core reset", data, 0);
+    expect_interrupts("after the second core reset", 0);
+
+    // Core reset alone amid IRQ_SET traffic. Writes that are noted after the
+    // model's reset would leave it wrong, so the output checks rest until it
+    // is set from the result.
+    write_register(ADDR_IRQ_SET, IRQ_SAMPLE_DONE);
+    status_checks = 1'b0;
+    served_bits.delete();
+    served_edges.delete();
+    refused_accesses = 0;
+    traffic_done = 1'b0;
+    fork
+      irq_set_traffic(24);
+    join_none
+    core_wait(50);
+    core_reset_assert();
+    core_wait(80);
+    core_reset_release();
+    wait (traffic_done);
+    check(refused_accesses > 0, "bench: no IRQ_SET access met the core reset");
+    kept = bits_served_after(core_reset_rise_edge);
+    check(kept != 0, "bench: no IRQ_SET write was served after the core reset");
+    check((bits_served_after(0) & ~kept) != 0, "bench: every bit set before the core reset was set again after it");
+    $display("irq_set_resets: %0d accesses refused, IRQ_SET bits 0x%0h served after the core reset",
+             refused_accesses, kept);
+    expect_interrupts("IRQ_SET writes across a core reset", 32'(kept));
+    expect_register("IRQ_ENABLE kept through the core reset", ADDR_IRQ_ENABLE, 32'hF);
+    core_wait(4);
+    check(irq === 1'b1, "irq low after the core reset with bits set and enabled");
+    expected_error = kept[2];
+    expected_miscorrection = kept[3];
+    status_checks = 1'b1;
+
+    // AXI reset alone amid IRQ_SET writes at the pins. The write in flight is
+    // abandoned after its handshakes, IRQ_ENABLE returns to 0 and the status
+    // bits are kept. Every write before it sets bits that are already set.
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    write_register(ADDR_IRQ_SET, IRQ_CLEAR_DONE | IRQ_ERROR);
+    core_wait(4);
+    check(irq === 1'b1 && status_error === 1'b1, "irq or status_error low with CLEAR_DONE and ERROR set");
+    check(axi_issued == axi_served, "bench: AXI master busy at the AXI reset");
+    falls = error_falls;
+    axi_step();
+    for (int k = 0; k < 3; k++) begin
+      pin_write((k == 1) ? IRQ_ERROR : IRQ_CLEAR_DONE, 1'b0, response, handshake);
+      check_value("response of an IRQ_SET write before the AXI reset", response, OKAY);
+    end
+    pin_write(IRQ_CLEAR_DONE | IRQ_ERROR, 1'b1, response, handshake);
+    axi_reset_assert();
+    repeat (8) axi_step();
+    rises = irq_rises;
+    axi_reset_release();
+
+    // The first write after it, presented in the first cycle
+    pin_write(IRQ_MISCORRECTION, 1'b0, response, handshake);
+    check_value("response of the IRQ_SET write presented in the first cycle after the AXI reset", response, OKAY);
+    check(handshake >= core_edge_of_axi(axi_reset_rise_edge + 4),
+          $sformatf("IRQ_SET write accepted at AXI edge %0d after the AXI reset", (handshake + 1) / 2 - axi_reset_rise_edge));
+    $display("irq_set_resets: the first IRQ_SET write after the AXI reset was accepted at AXI edge %0d after it",
+             (handshake + 1) / 2 - axi_reset_rise_edge);
+    expected_miscorrection = 1'b1;
+    core_wait(4);
+    check_value("core edge at which irq fell in the AXI reset", irq_fall_edge,
+                core_edge_of_axi(axi_reset_fall_edge + 3) + 1);
+    check_value("irq rises after the AXI reset with IRQ_ENABLE at 0", irq_rises - rises, 0);
+    check_value("status_error falls in the AXI reset", error_falls - falls, 0);
+    expect_register("IRQ_ENABLE after the AXI reset", ADDR_IRQ_ENABLE, 0);
+    expect_interrupts("kept through the AXI reset, with the first set after it",
+                      IRQ_CLEAR_DONE | IRQ_ERROR | IRQ_MISCORRECTION);
+
+    // irq returns once a set bit is enabled again
+    timed_write(ADDR_IRQ_ENABLE, IRQ_MISCORRECTION, decided, response_edge);
+    expect_irq_after_write("IRQ_ENABLE.MISCORRECTION after the AXI reset", 1'b1, decided, response_edge);
+    write_register(ADDR_IRQ_STATUS, 32'hF);
+    core_wait(4);
+    check(irq === 1'b0 && status_error === 1'b0, "irq or status_error high after every bit was cleared");
+  endtask
+
   // Watchdog limits, about three times the normal run
   function automatic int run_limit_us(input string name);
     case (name)
@@ -3052,8 +3639,8 @@
   // Each test runs in its own process, which keeps every compiled routine small
   int test_index = -1;
   bit test_finished = 1'b0;
-  string test_names [12] = '{"basic", "workload", "core_reset", "axi_reset", "slots", "tap_errors", "clear", "axi", "saturation", "termination",
-                             "miscorrection_irq", "miscorrection_resets"};
+  string test_names [14] = '{"basic", "workload", "core_reset", "axi_reset", "slots", "tap_errors", "clear", "axi", "saturation", "termination",
+                             "miscorrection_irq", "miscorrection_resets", "irq_set", "irq_set_resets"};
 
   initial begin : run_basic
     wait (test_index == 0);
@@ -3127,15 +3714,75 @@
     test_finished = 1'b1;
   end
 
-  task automatic run_test(input string name);
-    foreach (test_names[i])
-      if (test_names[i] == name)
-        test_index = i;
-    if (test_index < 0) begin
-      fail($sformatf("unknown test %s", name));
-      return;
+  initial begin : run_irq_set
+    wait (test_index == 12);
+    test_irq_set();
+    test_finished = 1'b1;
+  end
+
+  initial begin : run_irq_set_resets
+    wait (test_index == 13);
+    test_irq_set_resets();
+    test_finished = 1'b1;
+  end
+
+  // A run may name several tests, separated by commas, because the sign-off
+  // takes at most twelve runs. They run in the order given, with both resets
+  // applied between them as at the start of a run.
+  function automatic void split_tests(input string list, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list.getc(i) == 8'h2C) begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  function automatic int list_limit_us(input string list);
+    string names [$];
+    int limit;
+    split_tests(list, names);
+    limit = 0;
+    foreach (names[i])
+      limit += run_limit_us(names[i]);
+    return limit;
+  endfunction
+
+  task automatic restart_run();
+    wait_taps_idle();
+    wait (axi_issued == axi_served && service_issued == service_done);
+    @(posedge axi_clk);
+    #(drive_ns);
+    core_reset_assert();
+    axi_reset_assert();
+    repeat (8) axi_step();
+    axi_reset_release();
+    core_reset_release();
+    draining = 1'b0;
+    status_checks = 1'b1;
+    core_wait(8);
+  endtask
+
+  task automatic run_test(input string list);
+    string names [$];
+    int index;
+    split_tests(list, names);
+    foreach (names[n]) begin
+      index = -1;
+      foreach (test_names[i])
+        if (test_names[i] == names[n])
+          index = i;
+      if (index < 0) begin
+        fail($sformatf("unknown test %s", names[n]));
+        return;
+      end
+      if (n > 0)
+        restart_run();
+      test_finished = 1'b0;
+      test_index = index;
+      wait (test_finished);
     end
-    wait (test_finished);
   endtask
 
   initial begin
@@ -3149,7 +3796,7 @@
     #0.01;
     $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
     fork
-      watchdog(watchdog_us > 0 ? watchdog_us : run_limit_us(test_name));
+      watchdog(watchdog_us > 0 ? watchdog_us : list_limit_us(test_name));
     join_none
     start_run();
     run_test(test_name);
