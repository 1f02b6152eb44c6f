diff -ru a/rtl/ppi_regs.sv b/rtl/ppi_regs.sv
--- a/rtl/ppi_regs.sv
+++ b/rtl/ppi_regs.sv
@@ -8,6 +8,7 @@
   input  logic                          core_rst_n,
   output logic                          regs_clock_enable,
   output logic                          convert_clock_enable,
+  input  logic                          decay_active,
   output logic                          core_in_reset,
 
   input  logic                          request_toggle,
@@ -392,7 +393,7 @@
   assign handover_change = (spoke_seen != spoke_followed) | (drop_seen != drop_followed) | vid_reset_seen;
 
   // The conversion clock runs for 2^17 cycles after its last activity, past the setup's
-  // standby time, and always while decay is on because the decay timer counts core cycles.
+  // standby time, and while sweep control owes or runs a decay sweep.
   logic [16:0] keep_alive;
   logic        conversion_activity;
 
@@ -410,6 +411,6 @@
     end
   end
 
-  assign convert_clock_enable = (keep_alive != '0) | (decay_interval != '0);
+  assign convert_clock_enable = (keep_alive != '0) | decay_active;
 
 endmodule
diff -ru a/rtl/ppi_sweep_ctrl.sv b/rtl/ppi_sweep_ctrl.sv
--- a/rtl/ppi_sweep_ctrl.sv
+++ b/rtl/ppi_sweep_ctrl.sv
@@ -5,6 +5,7 @@
 (
   // clock and reset
   input  logic                                core_clk,
+  input  logic                                free_clk,
   input  logic                                core_rst_n,
 
   // staged origin and decay settings from the registers
@@ -47,7 +48,10 @@
 
   // status
   output logic                                clear_busy,
-  output logic                                recenter_pending
+  output logic                                recenter_pending,
+
+  // conversion gate
+  output logic                                decay_active
 );
 
   localparam logic [IMAGE_BITS-1:0] HALF_TURN = IMAGE_BITS'(256);
@@ -275,7 +279,9 @@
   assign decay_allowed = (state == SWEEP_IDLE) || (state == SWEEP_FINISH);
 
   // count decay intervals of 65,536 cycles, from the commit that changed the interval
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  // The timer runs on the free root clock ahead of the conversion gate, so that it counts through standby. It
+  // reads the gated state and engines only as register outputs, which hold still while the gate is closed.
+  always_ff @(posedge free_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       interval_seen <= '0;
       prescale <= '0;
@@ -308,6 +314,9 @@
     end
   end
 
+  // hold the conversion gate open from an expiry until the sweep's last credit is home
+  assign decay_active = decay_pending | decay_start | (decay_running != '0) | (credits_home != '1);
+
   // one engine per partition
   for (genvar p = 0; p < BANKS; p++) begin : g_engine
     ppi_sweep_engine #(
diff -ru a/rtl/ppi_top.sv b/rtl/ppi_top.sv
--- a/rtl/ppi_top.sv
+++ b/rtl/ppi_top.sv
@@ -236,6 +236,7 @@
   logic                             recenter_pending;
   logic                             switch_empty;
   logic [BANKS-1:0]                 bank_idle;
+  logic                             decay_active;
 
   ppi_regs u_regs (
     .core_clk              (core_root_clk),
@@ -243,6 +244,7 @@
     .core_rst_n            (core_sync_rst_n),
     .regs_clock_enable     (regs_clock_enable),
     .convert_clock_enable  (convert_clock_enable),
+    .decay_active          (decay_active),
     .core_in_reset         (regs_in_reset),
     .request_toggle        (request_toggle),
     .request_register      (request_register),
@@ -449,6 +451,7 @@
 
   ppi_sweep_ctrl u_sweep_ctrl (
     .core_clk         (convert_gated_clk),
+    .free_clk         (core_root_clk),
     .core_rst_n       (core_sync_rst_n),
     .recenter_request (recenter_request),
     .staged_origin_x  (staged_origin_x),
@@ -475,7 +478,8 @@
     .swp_valid_next   (swp_valid_next),
     .bank_idle        (bank_idle),
     .clear_busy       (clear_busy),
-    .recenter_pending (recenter_pending)
+    .recenter_pending (recenter_pending),
+    .decay_active     (decay_active)
   );
 
   // readout, core side below its gate
@@ -607,6 +611,12 @@
         assert ((rd_valid == '0) && (rd_credit == '0) && (rd_resp_valid == '0))
           else $error("readout gate: the readout drops the edge of a read request, credit or response");
       end
+      // A sweep engine below the conversion gate needs the edge after each word it sends, each word it holds
+      // in its output register and each credit that comes back to it.
+      if (!convert_clock_enable && !scan_en) begin
+        assert ((swp_valid == '0) && (swp_valid_next == '0) && (swp_credit == '0))
+          else $error("conversion gate: sweep control drops the edge of a sweep word or credit");
+      end
     end
   end
 `endif
