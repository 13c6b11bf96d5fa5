diff -ruN a/rtl/imm.sv b/rtl/imm.sv
--- a/rtl/imm.sv
+++ b/rtl/imm.sv
@@ -162,6 +162,7 @@
   logic        clear_done;
   logic        sample_binned;
   logic        error_event;
+  logic        miscorrection_event;
   logic        capture_active;
   logic [1:0]  slot_full;
 
@@ -321,7 +322,8 @@
     .preset_data          (preset_data),
     .miscorrections_count (miscorrections_count),
     .clear_done           (clear_done),
-    .sample_done          (sample_binned)
+    .sample_done          (sample_binned),
+    .miscorrection_event  (miscorrection_event)
   );
 
   imm_regs u_regs (
@@ -383,6 +385,7 @@
     .clear_done           (clear_done),
     .sample_done          (sample_binned),
     .error_event          (error_event),
+    .miscorrection_event  (miscorrection_event),
     .irq                  (irq),
     .status_busy          (status_busy),
     .status_capture       (status_capture),
diff -ruN a/rtl/imm_histogram.sv b/rtl/imm_histogram.sv
--- a/rtl/imm_histogram.sv
+++ b/rtl/imm_histogram.sv
@@ -37,7 +37,8 @@
 
   // Interrupt sources
   output logic        clear_done,
-  output logic        sample_done
+  output logic        sample_done,
+  output logic        miscorrection_event
 );
 
   typedef enum logic [1:0] {
@@ -362,8 +363,6 @@
   end
 
   // MISCORRECTIONS
-  logic miscorrection_event;
-
   always_ff @(posedge clk) begin
     if (reset) begin
       miscorrection_event <= 1'b0;
diff -ruN a/rtl/imm_regs.sv b/rtl/imm_regs.sv
--- a/rtl/imm_regs.sv
+++ b/rtl/imm_regs.sv
@@ -74,6 +74,7 @@
   input  logic        clear_done,
   input  logic        sample_done,
   input  logic        error_event,
+  input  logic        miscorrection_event,
 
   // Interrupt and status pins
   output logic        irq,
@@ -100,7 +101,7 @@
     CORE_IRQ_STATUS
   } core_target_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h494D_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h494D_4D02;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -294,7 +295,7 @@
   assign clearing       = clear_req | clear_busy;
 
   // Settings and enables
-  logic [2:0] irq_enable;
+  logic [3:0] irq_enable;
 
   always_ff @(posedge axi_clk) begin
     if (axi_reset) begin
@@ -302,7 +303,7 @@
       sample_interval <= 16'd16;
       max_iter        <= 5'd8;
       setting_enable  <= 8'h01;
-      irq_enable      <= 3'd0;
+      irq_enable      <= 4'd0;
       setting_scale   <= {8{4'd8}};
       setting_clip    <= {8{5'd31}};
     end else if (register_write) begin
@@ -332,7 +333,7 @@
         end
         ADDR_IRQ_ENABLE: begin
           if (write_strobe[0]) begin
-            irq_enable <= write_data[2:0];
+            irq_enable <= write_data[3:0];
           end
         end
         // One compare per setting, because a part-select write at a variable
@@ -413,7 +414,7 @@
   end
 
   // Read data
-  logic [2:0]  irq_status;
+  logic [3:0]  irq_status;
   logic [31:0] register_read_data;
 
   always_comb begin
@@ -425,8 +426,8 @@
       ADDR_SAMPLE_INTERVAL: register_read_data[15:0] = sample_interval;
       ADDR_MAX_ITER:        register_read_data[4:0] = max_iter;
       ADDR_SETTING_ENABLE:  register_read_data[7:0] = setting_enable;
-      ADDR_IRQ_ENABLE:      register_read_data[2:0] = irq_enable;
-      ADDR_IRQ_STATUS:      register_read_data[2:0] = irq_status;
+      ADDR_IRQ_ENABLE:      register_read_data[3:0] = irq_enable;
+      ADDR_IRQ_STATUS:      register_read_data[3:0] = irq_status;
       ADDR_SAMPLES:         register_read_data = samples_count;
       ADDR_DROPS:           register_read_data = drops_count;
       ADDR_TAP_ERRORS:      register_read_data = tap_errors_count;
@@ -501,15 +502,15 @@
   assign preset_iter_pairs     = core_pulse & (core_target == CORE_ITER_PAIRS);
 
   // IRQ_STATUS, a new event wins over a clear in the same cycle
-  logic [2:0] irq_events;
-  logic [2:0] irq_clear;
+  logic [3:0] irq_events;
+  logic [3:0] irq_clear;
 
-  assign irq_events = {error_event, sample_done, clear_done};
-  assign irq_clear  = (core_pulse && core_target == CORE_IRQ_STATUS && write_strobe[0]) ? write_data[2:0] : 3'd0;
+  assign irq_events = {miscorrection_event, error_event, sample_done, clear_done};
+  assign irq_clear  = (core_pulse && core_target == CORE_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
     end
