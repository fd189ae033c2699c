diff --git a/rtl/fmtrig.sv b/rtl/fmtrig.sv
index 2933ee3..c575ac2 100644
--- a/rtl/fmtrig.sv
+++ b/rtl/fmtrig.sv
@@ -173,6 +173,7 @@ module fmtrig
   logic        loop_valid;
   logic [23:0] estimate;
   logic [23:0] drift;
+  logic        hop_hold_active;
 
   freq_diff u_freq_diff (
     .clk       (clk),
@@ -192,6 +193,7 @@ module fmtrig
     .s10_magnitude (magnitude),
     .s10_valid     (cordic_valid),
     .s10_ovr       (cordic_ovr),
+    .hop_hold      (hop_hold_active),
     .freq          (freq),
     .freq_valid    (freq_valid),
     .error         (error),
@@ -259,6 +261,20 @@ module fmtrig
 
   assign trig_out = trig;
 
+  // HOP HOLD
+  hop_hold #(
+    .NUM_UNITS (NUM_UNITS)
+  ) u_hop_hold (
+    .clk          (clk),
+    .rst_n        (rst_loop_n),
+    .hold_count   (global_shadow.hop_hold),
+    .fire         (fire),
+    .enable       (unit_enable),
+    .hop_seen     (hop_seen),
+    .sample_valid (cordic_valid),
+    .hold         (hop_hold_active)
+  );
+
   // EVENT REPORTER
   logic [NUM_UNITS-1:0][7:0] lost_count;
   logic                      lost_clear;
diff --git a/rtl/fmtrig_pkg.sv b/rtl/fmtrig_pkg.sv
index 3a35865..66a2dea 100644
--- a/rtl/fmtrig_pkg.sv
+++ b/rtl/fmtrig_pkg.sv
@@ -46,7 +46,9 @@ package fmtrig_pkg;
   } unit_cfg_t;
 
   // COMMITTED GLOBAL SETTINGS
+  // HOP_HOLD leads the record, so every older field keeps its bit positions.
   typedef struct packed {
+    logic [4:0]  hop_hold;
     logic        loop_hold;
     logic        overrange_hold;
     logic        squelch_hold;
@@ -73,6 +75,7 @@ package fmtrig_pkg;
   };
 
   localparam global_cfg_t GLOBAL_CFG_DEFAULT = {
+    5'd0,          // hop_hold
     1'b0,          // loop_hold
     1'b0,          // overrange_hold
     1'b0,          // squelch_hold
diff --git a/rtl/hop_hold.sv b/rtl/hop_hold.sv
new file mode 100644
index 0000000..8b512ea
--- /dev/null
+++ b/rtl/hop_hold.sv
@@ -0,0 +1,42 @@
+// Loop hold for a programmed number of samples after a frequency-edge fire that saw a hop.
+module hop_hold #(
+  parameter int NUM_UNITS = 8
+) (
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic [4:0]           hold_count,       // committed HOP_HOLD
+  input  logic [NUM_UNITS-1:0] fire,
+  input  logic [NUM_UNITS-1:0] enable,
+  input  logic [NUM_UNITS-1:0] hop_seen,
+  input  logic                 sample_valid,     // S10
+  output logic                 hold
+);
+
+  logic       hop_start_q;
+  logic [4:0] hop_count_q;
+
+  // START
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hop_start_q <= 1'b0;
+    end else begin
+      hop_start_q <= |(fire & enable & hop_seen);
+    end
+  end
+
+  // COUNTER
+  // The count steps with the sample whose hold bit is formed in the same
+  // cycle, so exactly hold_count valid samples are held after the load.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hop_count_q <= '0;
+    end else if (hop_start_q) begin
+      hop_count_q <= hold_count;
+    end else if (hold && sample_valid) begin
+      hop_count_q <= hop_count_q - 5'd1;
+    end
+  end
+
+  assign hold = hop_count_q != '0;
+
+endmodule
diff --git a/rtl/ring_regs.sv b/rtl/ring_regs.sv
index 950ac16..4b72dca 100644
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -131,6 +131,7 @@ module ring_regs
           global_work_q.loop_hold      <= write_data[0];
           global_work_q.overrange_hold <= write_data[1];
           global_work_q.squelch_hold   <= write_data[2];
+          global_work_q.hop_hold       <= write_data[7:3];
         end
         ADDR_LOOP_GAIN: begin
           global_work_q.gain_k1 <= write_data[3:0];
@@ -432,8 +433,8 @@ module ring_regs
       ADDR_UNITS:        read_data = 8'(NUM_UNITS);
       ADDR_SNAPSHOT:     read_data = {5'd0, !sample_rst_seen_n, snapshot_busy || snapshot_queued_q,
                                       commit_busy || commit_queued_q};
-      ADDR_LOOP_CTRL:    read_data = {5'd0, global_work_q.squelch_hold, global_work_q.overrange_hold,
-                                      global_work_q.loop_hold};
+      ADDR_LOOP_CTRL:    read_data = {global_work_q.hop_hold, global_work_q.squelch_hold,
+                                      global_work_q.overrange_hold, global_work_q.loop_hold};
       ADDR_LOOP_GAIN:    read_data = {global_work_q.gain_k2, global_work_q.gain_k1};
       ADDR_HOP_LOW:      read_data = global_work_q.hop_threshold[7:0];
       ADDR_HOP_HIGH:     read_data = global_work_q.hop_threshold[15:8];
diff --git a/rtl/track_loop.sv b/rtl/track_loop.sv
index f9caa03..95e4a9d 100644
--- a/rtl/track_loop.sv
+++ b/rtl/track_loop.sv
@@ -11,6 +11,7 @@ module track_loop (
   input  logic [15:0]              s10_magnitude,
   input  logic                     s10_valid,
   input  logic                     s10_ovr,
+  input  logic                     hop_hold,
   input  logic [15:0]              freq,
   input  logic                     freq_valid,
   output logic [15:0]              error,
@@ -59,7 +60,8 @@ module track_loop (
   assign loop_hold = !s10_valid
                    | cfg.loop_hold
                    | (cfg.overrange_hold & s10_ovr)
-                   | (cfg.squelch_hold & squelched);
+                   | (cfg.squelch_hold & squelched)
+                   | hop_hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
