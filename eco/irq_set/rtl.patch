diff -ruN a/rtl/imm_regs.sv b/rtl/imm_regs.sv
--- a/rtl/imm_regs.sv
+++ b/rtl/imm_regs.sv
@@ -98,10 +98,11 @@
     CORE_MISCORRECTIONS,
     CORE_ITER_CYCLES,
     CORE_ITER_PAIRS,
-    CORE_IRQ_STATUS
+    CORE_IRQ_STATUS,
+    CORE_IRQ_SET
   } core_target_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h494D_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h494D_4D03;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -115,6 +116,7 @@
   localparam logic [7:0] ADDR_SETTING_ENABLE  = 8'h18;
   localparam logic [7:0] ADDR_IRQ_ENABLE      = 8'h1C;
   localparam logic [7:0] ADDR_IRQ_STATUS      = 8'h20;
+  localparam logic [7:0] ADDR_IRQ_SET         = 8'h24;
   localparam logic [7:0] ADDR_SAMPLES         = 8'h80;
   localparam logic [7:0] ADDR_DROPS           = 8'h84;
   localparam logic [7:0] ADDR_TAP_ERRORS      = 8'h88;
@@ -162,6 +164,7 @@
   logic       mapped;
   logic       core_side;
   logic       histogram_strobe_error;
+  logic       irq_set_address;
 
   assign region_registers = address[15:8] == 8'h00;
   assign region_iter      = address[15:10] == 6'b000100;
@@ -183,6 +186,7 @@
       end
       ADDR_STATUS,
       ADDR_IRQ_STATUS,
+      ADDR_IRQ_SET,
       ADDR_SAMPLES,
       ADDR_DROPS,
       ADDR_TAP_ERRORS,
@@ -203,6 +207,7 @@
   assign mapped                 = (region_registers & register_mapped) | histogram_access;
   assign core_side              = (region_registers & register_core_side) | histogram_access;
   assign histogram_strobe_error = histogram_access & access_write & (write_strobe != 4'hF);
+  assign irq_set_address        = region_registers & ({address[7:2], 2'b00} == ADDR_IRQ_SET);
 
   // Phase sequence
   always_comb begin
@@ -369,6 +374,7 @@
         ADDR_ITER_CYCLES:    core_target <= CORE_ITER_CYCLES;
         ADDR_ITER_PAIRS:     core_target <= CORE_ITER_PAIRS;
         ADDR_IRQ_STATUS:     core_target <= CORE_IRQ_STATUS;
+        ADDR_IRQ_SET:        core_target <= CORE_IRQ_SET;
         default:             core_target <= CORE_SAMPLES;
       endcase
     end
@@ -466,6 +472,12 @@
           s_axi_bresp <= RESP_SLVERR;
           s_axi_rresp <= RESP_SLVERR;
           s_axi_rdata <= 32'd0;
+        end else if (access && irq_set_address) begin
+          // IRQ_SET reads 0, and a write to it clears the read data as an
+          // error response does
+          s_axi_bresp <= RESP_OKAY;
+          s_axi_rresp <= RESP_OKAY;
+          s_axi_rdata <= 32'd0;
         end else if (phase == PHASE_HISTOGRAM && !hist_ack) begin
           s_axi_bresp <= RESP_SLVERR;
           s_axi_rresp <= RESP_SLVERR;
@@ -504,15 +516,17 @@
   // IRQ_STATUS, a new event wins over a clear in the same cycle
   logic [3:0] irq_events;
   logic [3:0] irq_clear;
+  logic [3:0] irq_set;
 
   assign irq_events = {miscorrection_event, error_event, sample_done, clear_done};
   assign irq_clear  = (core_pulse && core_target == CORE_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'd0;
+  assign irq_set    = (core_pulse && core_target == CORE_IRQ_SET && write_strobe[0]) ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       irq_status <= 4'd0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | irq_events;
+      irq_status <= (irq_status & ~irq_clear) | irq_events | irq_set;
     end
   end
 
