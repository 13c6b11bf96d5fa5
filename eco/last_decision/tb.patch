--- a/tb/imm_tb.sv
+++ b/tb/imm_tb.sv
@@ -413,6 +413,7 @@
   bit dec_extra_seen = 1'b0;
   int dec_pair_slot = -1;
   int model_ready_events = 0;
+  int model_ready_edge = -1;
   int model_drop_events = 0;
 
   function automatic bit tag_later(input int tag, input int reference);
@@ -477,6 +478,7 @@
   function automatic void model_sample_ready(input int slot);
     expected_samples = saturating_add(expected_samples, 1);
     model_ready_events++;
+    model_ready_edge = int'(core_edge);
     if (test_verbose)
       $display("  model %s: sample tag %0d ready", now_text(), slot_tag[slot]);
     if (shadow_setting_enable == 0)
@@ -559,6 +561,7 @@
     dec_pair_slot = -1;
     llr_open = 1'b0;
     dec_open = 1'b0;
+    model_ready_edge = -1;
     reset_expected_counters();
   endfunction
 
@@ -618,7 +621,9 @@
     if (!due)
       return;
     slot = model_free_slot();
-    if (model_waiting())
+    // Revision imm_metal_eco2: a sample whose 72nd decision beat is in this
+    // cycle still counts as waiting, whichever driver ran first
+    if (model_waiting() || model_ready_edge == int'(core_edge))
       model_drop(-1, "a sample waits for its decisions");
     else if (slot < 0)
       model_drop(-1, "both slots full");
@@ -3624,6 +3629,123 @@
     check(irq === 1'b0 && status_error === 1'b0, "irq or status_error high after every bit was cleared");
   endtask
 
+  // last_decision
+  // A due LLR sof in the cycle of the waiting sample's 72nd decision beat, or
+  // up to 3 cycles before it, is dropped. From one cycle after it the sof is
+  // captured into the free slot.
+  localparam int CLEAN_REGION = 1;
+  localparam int CLEAN_MAGNITUDE = 20;
+
+  // LLR sof and 72nd decision beat as seen at the pins
+  int llr_sof_pin_edge = -1;
+  int dec_last_pin_edge = -1;
+  int dec_pin_beats = 0;
+
+  always @(posedge core_clk) begin
+    if (llr_valid && llr_sof)
+      llr_sof_pin_edge = int'(core_edge);
+    if (dec_valid) begin
+      dec_pin_beats = dec_sof ? 1 : dec_pin_beats + 1;
+      if (dec_pin_beats == BEATS)
+        dec_last_pin_edge = int'(core_edge);
+    end
+  end
+
+  // The two codewords of the short set with every LLR at magnitude 20. Each
+  // converges after one iteration with no unsatisfied check.
+  function automatic void make_clean_set();
+    for (int k = 0; k < 2; k++) begin
+      int codeword;
+      codeword = first_codeword(CLEAN_REGION) + k;
+      for (int beat = 0; beat < BEATS; beat++) begin
+        logic [63:0] bits;
+        bits = dec_mem[(first_codeword(0) + k) * BEATS + beat];
+        dec_mem[codeword * BEATS + beat] = bits;
+        for (int j = 0; j < 64; j++)
+          llr_mem[codeword * BEATS + beat][6 * j +: 6] = bits[j] ? 6'(-CLEAN_MAGNITUDE) : 6'(CLEAN_MAGNITUDE);
+      end
+      for (int s = 0; s < 8; s++)
+        result_mem[codeword * 8 + s] = '0;
+      result_mem[codeword * 8][4:0] = 5'd1;
+    end
+    for (int s = 0; s < 8; s++)
+      settings_mem[CLEAN_REGION * 9 + s] = 32'h00001F08;
+    settings_mem[CLEAN_REGION * 9 + 8] = 32'd8;
+    enable_mem[CLEAN_REGION] = 32'h01;
+    region_codewords[CLEAN_REGION] = 2;
+    region_name[CLEAN_REGION] = "clean";
+  endfunction
+
+  task automatic test_last_decision();
+    logic [31:0] data;
+    int clean_first;
+
+    load_set("short", 0);
+    make_clean_set();
+    clean_first = first_codeword(CLEAN_REGION);
+
+    // A alternates between the two codewords, so a lost last decision word
+    // leaves the other codeword's word in slot 0 and the pass miscorrects
+    check({dec_mem[(clean_first + 1) * BEATS - 2], dec_mem[(clean_first + 1) * BEATS - 1]} !=
+          {dec_mem[(clean_first + 2) * BEATS - 2], dec_mem[(clean_first + 2) * BEATS - 1]},
+          "bench: the clean codewords share their last decision word");
+
+    for (int k = -3; k <= 4; k++) begin
+      string label;
+      int errors_before;
+      int a_codeword;
+      int b_codeword;
+      int tag;
+      int b_start;
+      int passes;
+
+      label = $sformatf("last_decision, spacing %0d", k);
+      a_codeword = clean_first + (k + 3) % 2;
+      b_codeword = clean_first + (k + 4) % 2;
+      tag = 'h70 + 2 * (k + 3);
+      passes = (k >= 1) ? 2 : 1;
+
+      restart_run();
+      errors_before = error_count;
+
+      // IRQ_ENABLE keeps its reset value. The SAMPLE_DONE watcher of slots
+      // goes on running when both tests share a run, and fails on any irq.
+      clear_histograms();
+      write_register(ADDR_MAX_ITER, 3);
+      write_register(ADDR_SETTING_ENABLE, 32'h01);
+      enable_monitor(1);
+
+      // Both drivers start at the next step. A's decisions follow two idle
+      // cycles after its 72nd LLR beat, and a gap of 73 + k cycles puts B's
+      // sof k cycles after A's last decision beat.
+      wait_taps_idle();
+      core_step();
+      #(drive_ns);
+      void'(send_llr(a_codeword, BEATS, 0, tag));
+      b_start = send_llr(b_codeword, BEATS, 73 + k, tag + 1);
+      send_dec(a_codeword, tag, 0, 74);
+      send_dec(b_codeword, tag + 1, b_start + BEATS, 900);
+
+      wait_llr_beats(b_start + BEATS);
+      core_wait(2);
+      check_value({"bench: ", label, ", sof to last decision beat at the pins"},
+                  llr_sof_pin_edge - dec_last_pin_edge, k);
+      expect_status({label, ", B's LLR codeword done"}, 32'h10, (k >= 1) ? 32'h10 : 32'h0);
+
+      wait_idle();
+      check_value({"bench: ", label, ", model DROPS"}, expected_drops, 2 - passes);
+      check_value({"bench: ", label, ", model SAMPLES"}, expected_samples, passes);
+      check_value({"bench: ", label, ", model MISCORRECTIONS"}, expected_miscorrections, 0);
+      check_value({"bench: ", label, ", model ITER_HIST bin 1"}, expected_iter_hist[1], passes);
+      check_value({"bench: ", label, ", model TRAJ_HIST iteration 1 bin 0"}, expected_traj_hist[0], passes);
+      check_counters(label);
+      check_histograms(label, 8'h01, effective_max_iter() + 1);
+      read_register(ADDR_IRQ_STATUS, data);
+      check_value({label, " IRQ_STATUS"}, data, IRQ_SAMPLE_DONE | ((k <= 0) ? IRQ_ERROR : 0));
+      $display("%s: %0d checks failed", label, error_count - errors_before);
+    end
+  endtask
+
   // Watchdog limits, about three times the normal run
   function automatic int run_limit_us(input string name);
     case (name)
@@ -3632,6 +3754,7 @@
       "axi_reset": return 70;
       "termination": return 50;
       "core_reset": return 40;
+      "last_decision": return 60;
       default: return 30;
     endcase
   endfunction
@@ -3639,8 +3762,8 @@
   // Each test runs in its own process, which keeps every compiled routine small
   int test_index = -1;
   bit test_finished = 1'b0;
-  string test_names [14] = '{"basic", "workload", "core_reset", "axi_reset", "slots", "tap_errors", "clear", "axi", "saturation", "termination",
-                             "miscorrection_irq", "miscorrection_resets", "irq_set", "irq_set_resets"};
+  string test_names [15] = '{"basic", "workload", "core_reset", "axi_reset", "slots", "tap_errors", "clear", "axi", "saturation", "termination",
+                             "miscorrection_irq", "miscorrection_resets", "irq_set", "irq_set_resets", "last_decision"};
 
   initial begin : run_basic
     wait (test_index == 0);
@@ -3726,6 +3849,12 @@
     test_finished = 1'b1;
   end
 
+  initial begin : run_last_decision
+    wait (test_index == 14);
+    test_last_decision();
+    test_finished = 1'b1;
+  end
+
   // A run may name several tests, separated by commas, because the sign-off
   // takes at most twelve runs. They run in the order given, with both resets
   // applied between them as at the start of a run.
