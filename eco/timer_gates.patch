diff -ru a/rtl/ppi_sweep_ctrl.sv b/rtl/ppi_sweep_ctrl.sv
--- a/rtl/ppi_sweep_ctrl.sv
+++ b/rtl/ppi_sweep_ctrl.sv
@@ -7,6 +7,7 @@
   input  logic                                core_clk,
   input  logic                                free_clk,
   input  logic                                core_rst_n,
+  input  logic                                test_enable,
 
   // staged origin and decay settings from the registers
   input  logic                                recenter_request,
@@ -103,6 +104,15 @@
   logic                  decay_pending;
   logic                  decay_start;
   logic [3:0]            decay_amount;
+  logic [15:0]           prescale_next;
+  logic                  timer_on;
+  logic                  interval_change;
+  logic                  prescale_low_enable;
+  logic                  prescale_high_enable;
+  logic                  timer_enable;
+  logic                  prescale_low_clk;
+  logic                  prescale_high_clk;
+  logic                  timer_clk;
   logic                  decay_allowed;
   logic [BANKS-1:0]      decay_running;
   logic [BANKS-1:0]      clear_running;
@@ -281,10 +291,65 @@
   // count decay intervals of 65,536 cycles, from the commit that changed the interval
   // The timer runs on the free root clock ahead of the conversion gate, so that it counts through standby. It
   // reads the gated state and engines only as register outputs, which hold still while the gate is closed.
-  always_ff @(posedge free_clk or negedge core_rst_n) begin
+  // Three gates below the free root clock give each part of the timer only the edges at which it can change:
+  // the prescaler's low nibble every cycle while an interval is set, its upper twelve bits when the nibble
+  // wraps or the interval changes, and the rest at a wrap of the whole prescaler, a change of the interval,
+  // and while an expiry waits or starts its sweep. The registers take the same next state as on the free
+  // clock at every edge that they see, and hold the same value through the edges that a gate stops.
+  // While the interval is 0 the low nibble may hold its last count, which no register reads until a commit
+  // sets an interval and so clears it.
+  assign timer_on = (decay_interval != '0);
+  assign interval_change = (decay_interval != interval_seen);
+  assign prescale_low_enable = timer_on;
+  assign prescale_high_enable = interval_change | (timer_on & (prescale[3:0] == 4'hF));
+  assign timer_enable = interval_change | (timer_on & (prescale == 16'hFFFF)) | decay_pending | decay_start;
+
+  ppi_clock_gate u_prescale_low_gate (
+    .clk         (free_clk),
+    .enable      (prescale_low_enable),
+    .test_enable (test_enable),
+    .gated_clk   (prescale_low_clk)
+  );
+
+  ppi_clock_gate u_prescale_high_gate (
+    .clk         (free_clk),
+    .enable      (prescale_high_enable),
+    .test_enable (test_enable),
+    .gated_clk   (prescale_high_clk)
+  );
+
+  ppi_clock_gate u_timer_gate (
+    .clk         (free_clk),
+    .enable      (timer_enable),
+    .test_enable (test_enable),
+    .gated_clk   (timer_clk)
+  );
+
+  assign prescale_next = prescale + 16'd1;
+
+  always_ff @(posedge prescale_low_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      prescale[3:0] <= '0;
+    end else if ((decay_interval == '0) || (decay_interval != interval_seen)) begin
+      prescale[3:0] <= '0;
+    end else begin
+      prescale[3:0] <= prescale_next[3:0];
+    end
+  end
+
+  always_ff @(posedge prescale_high_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      prescale[15:4] <= '0;
+    end else if ((decay_interval == '0) || (decay_interval != interval_seen)) begin
+      prescale[15:4] <= '0;
+    end else begin
+      prescale[15:4] <= prescale_next[15:4];
+    end
+  end
+
+  always_ff @(posedge timer_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       interval_seen <= '0;
-      prescale <= '0;
       interval_count <= '0;
       decay_pending <= 1'b0;
       decay_start <= 1'b0;
@@ -293,10 +358,7 @@
       decay_start <= 1'b0;
       interval_seen <= decay_interval;
       if ((decay_interval == '0) || (decay_interval != interval_seen)) begin
-        prescale <= '0;
         interval_count <= '0;
-      end else begin
-        prescale <= prescale + 16'd1;
       end
       if ((decay_interval != '0) && (decay_interval == interval_seen) && (prescale == 16'hFFFF)) begin
         if ((interval_count + 16'd1) >= decay_interval) begin
diff -ru a/rtl/ppi_top.sv b/rtl/ppi_top.sv
--- a/rtl/ppi_top.sv
+++ b/rtl/ppi_top.sv
@@ -453,6 +453,7 @@
     .core_clk         (convert_gated_clk),
     .free_clk         (core_root_clk),
     .core_rst_n       (core_sync_rst_n),
+    .test_enable      (scan_en),
     .recenter_request (recenter_request),
     .staged_origin_x  (staged_origin_x),
     .staged_origin_y  (staged_origin_y),
