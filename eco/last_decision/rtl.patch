--- a/rtl/imm_capture.sv
+++ b/rtl/imm_capture.sv
@@ -213,6 +213,7 @@
   // Sampling of LLR codeword starts
   logic       start_due;
   logic [1:0] slot_free;
+  logic       capture_start;
   logic       capture_new;
   logic       capture_slot;
   logic       drop_new;
@@ -226,9 +227,16 @@
     end
   end
 
-  assign capture_new  = start_due & ~pending_remains & (|slot_free);
-  assign capture_slot = ~slot_free[0];
-  assign drop_new     = start_due & ~capture_new;
+  // A start that finds a free slot is dropped all the same in the cycle of
+  // the waiting sample's last decision beat, because its first LLR write
+  // would meet that beat's decision write on the buffers one cycle later.
+  // The slot and tag registers load on every start that finds a free slot.
+  // They are read only while a sample is pending, so a dropped start leaves
+  // them unused.
+  assign capture_start = start_due & ~pending_remains & (|slot_free);
+  assign capture_new   = capture_start & ~sample_complete;
+  assign capture_slot  = ~slot_free[0];
+  assign drop_new      = start_due & ~capture_new;
 
   always_ff @(posedge clk) begin
     if (reset || !active) begin
@@ -255,13 +263,19 @@
   // Pending sample
   always_ff @(posedge clk) begin
     if (reset || !active) begin
+      pending_slot <= 1'b0;
+      pending_tag  <= 8'd0;
+    end else if (capture_start) begin
+      pending_slot <= capture_slot;
+      pending_tag  <= llr_tag_s1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || !active) begin
       pending_state <= PENDING_NONE;
-      pending_slot  <= 1'b0;
-      pending_tag   <= 8'd0;
     end else if (capture_new) begin
       pending_state <= PENDING_LLR;
-      pending_slot  <= capture_slot;
-      pending_tag   <= llr_tag_s1;
     end else if (drop_pending || sample_complete) begin
       pending_state <= PENDING_NONE;
     end else if (llr_complete) begin
@@ -435,13 +449,20 @@
     end else begin
       dec_valid_s2         <= dec_valid_s1;
       llr_write_s2         <= capture_new | llr_beat_write;
-      llr_write_address_s2 <= capture_new ? {capture_slot, 7'd0} : {pending_slot, llr_index};
+      llr_write_address_s2 <= capture_start ? {capture_slot, 7'd0} : {pending_slot, llr_index};
       dec_write_s2         <= dec_beat_accept & dec_index[0];
       dec_write_macro_s2   <= dec_write_macro;
       dec_write_address_s2 <= {pending_slot, dec_write_offset};
     end
   end
 
+  // LLR and decision writes never meet on the buffers
+  always_ff @(posedge clk) begin
+    if (!reset) begin
+      assert (!(llr_write_s2 && dec_write_s2));
+    end
+  end
+
   // Buffer port arbitration
   logic         tap_write;
   logic         llr_read;
