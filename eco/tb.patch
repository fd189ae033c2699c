diff --git a/tb/fmtrig_tb.sv b/tb/fmtrig_tb.sv
index 278a10b..0ff7af6 100644
--- a/tb/fmtrig_tb.sv
+++ b/tb/fmtrig_tb.sv
@@ -915,10 +915,12 @@ module fmtrig_tb;
     end
   endtask
 
+  int run_accepted = 0;                   // throughput over every case of the run
+  int run_full_rate_lines = 0;
+
   task automatic run_case(input bit with_ring_reset);
-    real msps;
     load_case();
-    edge_limit = stim.size() + 40000;
+    edge_limit = edge_no + stim.size() + 40000;
     if (with_ring_reset) begin
       ring_reset_line = find_ring_reset_line();
       if (ring_reset_line < 0) begin
@@ -948,11 +950,55 @@ module fmtrig_tb;
       fail("the ring reset was never applied");
 
     if (case_throughput) begin
-      msps = 1000.0 * accepted_samples / ((full_rate_last - full_rate_first + 1) * period_ns);
-      $display("FIGURE throughput_msps %.3f", msps);
+      run_accepted += accepted_samples;
+      run_full_rate_lines += full_rate_last - full_rate_first + 1;
     end
   endtask
 
+  // CASE LISTS
+  // Cases named together share a run. Each starts from a power-up, and
+  // only the throughput counts carry over.
+  task automatic clear_case();
+    stim.delete();
+    evt_expected.delete();
+    rd_expected.delete();
+    op_line.delete();
+    op_kind.delete();
+    op_addr.delete();
+    op_data.delete();
+    group_first.delete();
+    group_size.delete();
+    group_line.delete();
+    group_done.delete();
+    working_shadow.delete();
+    case_lines       = 0;
+    case_throughput  = 1'b0;
+    full_rate_first  = 0;
+    full_rate_last   = -1;
+    accepted_samples = 0;
+    stream_done      = 1'b0;
+    stream_line      = -1;
+  endtask
+
+  task automatic run_cases(input string names[$], input bit with_ring_reset);
+    foreach (names[c]) begin
+      case_name = names[c];
+      clear_case();
+      run_case(with_ring_reset);
+    end
+  endtask
+
+  function automatic void split_names(input string text, output string names[$]);
+    int start;
+    names.delete();
+    start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text.getc(i) == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   // RANDOM TRAFFIC
   localparam int READY_HIGH   = 0;
   localparam int READY_RANDOM = 1;
@@ -1009,7 +1055,7 @@ module fmtrig_tb;
         ring_expect(0, 8'(a), (reset_value(a, units) & ~write_mask(a, units)) | ((8'(a) ^ 8'h5A) & write_mask(a, units)),
                     "after writing a pattern");
     ring_write(0, ADDR_LOOP_CTRL, 8'hFF);
-    ring_expect(0, ADDR_LOOP_CTRL, 8'h07, "LOOP_CTRL reserved bits");
+    ring_expect(0, ADDR_LOOP_CTRL, 8'hFF, "LOOP_CTRL with HOP_HOLD");
 
     // the two nodes configured apart
     for (int a = 8'h04; a < 8'h0E; a++)
@@ -1017,7 +1063,7 @@ module fmtrig_tb;
     for (int a = 8'h40; a < 8'h49; a++)
       ring_write(1, 8'(a), 8'(a) ^ 8'hC3);
     for (int a = 8'h04; a < 8'h0E; a++) begin
-      ring_expect(0, 8'(a), (a == ADDR_LOOP_CTRL) ? 8'h07 : ((8'(a) ^ 8'h5A) & write_mask(a, units)),
+      ring_expect(0, 8'(a), (a == ADDR_LOOP_CTRL) ? 8'hFF : ((8'(a) ^ 8'h5A) & write_mask(a, units)),
                   "first node beside the second");
       ring_expect(1, 8'(a), (8'(a) ^ 8'hC3) & write_mask(a, units), "second node beside the first");
     end
@@ -1603,8 +1649,197 @@ module fmtrig_tb;
                kind_name(kind), sweep_count[kind][1], sweep_count[kind][0]);
   endtask
 
+  // TEST: HOP HOLD
+  // The loop is observed through SNAPSHOT: fe and d stay put across every
+  // held sample and move with the first sample after the hold. Each start
+  // and each group of samples is followed by idle lines, so the counter
+  // has loaded before the next sample reaches the hold decision.
+  localparam logic [15:0] HOP_THRESHOLD = 16'd10000;
+
+  int hop_phase = 0;                      // phase of the last sample in 45 degree steps
+
+  task automatic read_loop(output logic [47:0] state);
+    logic [7:0] data;
+    ring_snapshot();
+    for (int b = 0; b < 6; b++) begin
+      ring_read(0, 8'(ADDR_LOOP_FE + b), data);
+      state[8 * b +: 8] = data;
+    end
+  endtask
+
+  task automatic expect_loop(input logic [47:0] reference, input bit held, input string what);
+    logic [47:0] state;
+    read_loop(state);
+    if (held && state != reference)
+      fail($sformatf("%s: fe %h d %h, expected held at fe %h d %h",
+                     what, state[23:0], state[47:24], reference[23:0], reference[47:24]));
+    if (!held && state == reference)
+      fail($sformatf("%s: fe %h d %h did not move", what, state[23:0], state[47:24]));
+  endtask
+
+  // Samples that turn by step x 45 degrees each, back to back
+  task automatic turn(input int step, input int count);
+    int line;
+    repeat (count) begin
+      hop_phase += step;
+      drive_phase(hop_phase, line);
+    end
+    drive_idle(24);
+  endtask
+
+  // Unit 0 takes e from 12000 to 20000 and unit 1 from -20000 to -12000,
+  // both frequency-edge units with HOLD 1 in group 0.
+  task automatic write_hop_units();
+    ring_write(0, ADDR_HOP_THR, HOP_THRESHOLD[7:0]);
+    ring_write(0, ADDR_HOP_THR + 1, HOP_THRESHOLD[15:8]);
+    ring_write(0, unit_addr(0, 1), 8'hE0);
+    ring_write(0, unit_addr(0, 2), 8'h2E);
+    ring_write(0, unit_addr(0, 3), 8'h20);
+    ring_write(0, unit_addr(0, 4), 8'h4E);
+    ring_write(0, unit_addr(0, 0), 8'h01);
+    ring_write(0, unit_addr(1, 1), 8'hE0);
+    ring_write(0, unit_addr(1, 2), 8'hB1);
+    ring_write(0, unit_addr(1, 3), 8'h20);
+    ring_write(0, unit_addr(1, 4), 8'hD1);
+    ring_write(0, unit_addr(1, 0), 8'h01);
+  endtask
+
+  task automatic commit_hop_hold(input int count);
+    ring_write(0, ADDR_LOOP_CTRL, 8'(count << 3));
+    ring_expect(0, ADDR_LOOP_CTRL, 8'(count << 3), "LOOP_CTRL with HOP_HOLD");
+    ring_commit(8'h00);
+  endtask
+
+  // After a sample reset, two samples at 0 degrees and a 90 degree step.
+  // The step is a hop, and unit 0 qualifies on it with its hop flag set.
+  task automatic start_hold(input string what);
+    int line;
+    int expected_trig[$];
+    logic [63:0] expected_evt[$];
+    pulse_rst_n(4);
+    drive_idle(2);
+    hop_phase = 0;
+    turn(0, 2);
+    log_clear();
+    log_on = 1'b1;
+    hop_phase = 2;
+    drive_phase(hop_phase, line);
+    drive_idle(24);
+    log_on = 1'b0;
+    expected_trig = '{line + DECISION_LINES};
+    expected_evt  = '{event_record(0, 0, 0, 1, 0, line + DECISION_LINES)};
+    expect_logs(expected_trig, expected_evt, what);
+  endtask
+
+  task automatic test_hop_hold();
+    logic [47:0] held;
+    logic [47:0] state;
+    int          line;
+    int          expected_trig[$];
+    logic [63:0] expected_evt[$];
+    int          counts[4] = '{0, 1, 17, 31};
+
+    edge_limit = edge_no + 400000;
+    power_up();
+    evt_ready <= 1'b1;
+    rd_ready  <= 1'b1;
+    write_hop_units();
+
+    // exactly HOP_HOLD valid samples held, split by idle lines
+    foreach (counts[i]) begin
+      commit_hop_hold(counts[i]);
+      start_hold($sformatf("start with HOP_HOLD %0d", counts[i]));
+      read_loop(held);
+      turn(2, counts[i] / 2);
+      expect_loop(held, 1'b1, $sformatf("first half of a hold of %0d", counts[i]));
+      turn(2, counts[i] - counts[i] / 2);
+      expect_loop(held, 1'b1, $sformatf("hold of %0d", counts[i]));
+      turn(2, 1);
+      expect_loop(held, 1'b0, $sformatf("sample after a hold of %0d", counts[i]));
+    end
+
+    // restart: a hop at -90 degrees qualifies unit 1 during the hold, and
+    // the count starts again after that sample, which is itself held
+    commit_hop_hold(17);
+    start_hold("start before a restart");
+    read_loop(held);
+    turn(2, 5);
+    log_clear();
+    log_on = 1'b1;
+    hop_phase -= 2;
+    drive_phase(hop_phase, line);
+    drive_idle(24);
+    log_on = 1'b0;
+    expected_trig = '{line + DECISION_LINES};
+    expected_evt  = '{event_record(1, 0, 0, 1, 0, line + DECISION_LINES)};
+    expect_logs(expected_trig, expected_evt, "restart during a hold");
+    turn(-2, 17);
+    expect_loop(held, 1'b1, "hold of 17 after a restart");
+    turn(-2, 1);
+    expect_loop(held, 1'b0, "sample after a restarted hold");
+
+    // COMMIT of another count during a hold: the running count goes on,
+    // and the next start takes the new one
+    commit_hop_hold(31);
+    start_hold("start before a COMMIT");
+    read_loop(held);
+    turn(2, 10);
+    commit_hop_hold(5);
+    turn(2, 21);
+    expect_loop(held, 1'b1, "hold of 31 across a COMMIT of 5");
+    turn(2, 1);
+    expect_loop(held, 1'b0, "sample after a hold across a COMMIT");
+    start_hold("start after a COMMIT");
+    read_loop(held);
+    turn(2, 5);
+    expect_loop(held, 1'b1, "hold of 5 after a COMMIT");
+    turn(2, 1);
+    expect_loop(held, 1'b0, "sample after a hold of 5 after a COMMIT");
+
+    // rst_n alone ends a hold; the 45 degree step after it is no hop
+    commit_hop_hold(31);
+    start_hold("start before rst_n");
+    read_loop(held);
+    turn(2, 5);
+    expect_loop(held, 1'b1, "hold before rst_n");
+    pulse_rst_n(4);
+    drive_idle(2);
+    read_loop(state);
+    if (state !== 48'h0)
+      fail($sformatf("loop state after rst_n during a hold: fe %h d %h", state[23:0], state[47:24]));
+    hop_phase = 0;
+    turn(0, 1);
+    read_loop(held);
+    turn(1, 1);
+    expect_loop(held, 1'b0, "first sample after rst_n during a hold");
+
+    // ring_rst_n alone keeps the running hold and the committed count, and
+    // leaves the working LOOP_CTRL at its default
+    start_hold("start before ring_rst_n");
+    read_loop(held);
+    turn(2, 10);
+    @(negedge ring_clk);
+    ring_rst_n <= 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n <= 1'b1;
+    skip_ring_release();
+    ring_expect(0, ADDR_LOOP_CTRL, 8'h00, "LOOP_CTRL after ring_rst_n during a hold");
+    turn(2, 21);
+    expect_loop(held, 1'b1, "hold of 31 across ring_rst_n");
+    turn(2, 1);
+    expect_loop(held, 1'b0, "sample after a hold across ring_rst_n");
+    start_hold("start after ring_rst_n");
+    read_loop(held);
+    turn(2, 31);
+    expect_loop(held, 1'b1, "committed HOP_HOLD of 31 after ring_rst_n");
+    turn(2, 1);
+    expect_loop(held, 1'b0, "sample after a hold of 31 after ring_rst_n");
+  endtask
+
   // MAIN
   initial begin
+    string tests[$];
+    string cases[$];
     $timeformat(-9, 1, "", 0);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_name));
@@ -1613,15 +1848,21 @@ module fmtrig_tb;
       finish_run();
     end
 
-    case (test_name)
-      "":           run_case(1'b0);
-      "reset_ring": run_case(1'b1);
-      "ring":       test_ring();
-      "latency":    test_latency();
-      "reset_both": test_reset_both();
-      "reset_sweep": test_reset_sweep();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    split_names(test_name, tests);
+    split_names(case_name, cases);
+    foreach (tests[t])
+      case (tests[t])
+        "":            run_cases(cases, 1'b0);
+        "reset_ring":  run_cases(cases, 1'b1);
+        "ring":        test_ring();
+        "latency":     test_latency();
+        "reset_both":  test_reset_both();
+        "reset_sweep": test_reset_sweep();
+        "hop_hold":    test_hop_hold();
+        default: fail($sformatf("unknown test %s", tests[t]));
+      endcase
+    if (run_full_rate_lines > 0)
+      $display("FIGURE throughput_msps %.3f", 1000.0 * run_accepted / (run_full_rate_lines * period_ns));
     repeat (4) @(negedge clk);
     finish_run();
   end
diff --git a/tb/fmtrig_tb_pkg.sv b/tb/fmtrig_tb_pkg.sv
index 5440132..1b9e91d 100644
--- a/tb/fmtrig_tb_pkg.sv
+++ b/tb/fmtrig_tb_pkg.sv
@@ -13,6 +13,7 @@ package fmtrig_tb_pkg;
   localparam logic [7:0] ADDR_POST        = 8'h0C;
   localparam logic [7:0] ADDR_CAP_STATE   = 8'h10;
   localparam logic [7:0] ADDR_CAP_INDEX   = 8'h11;
+  localparam logic [7:0] ADDR_LOOP_FE     = 8'h13;
   localparam logic [7:0] ADDR_LOST        = 8'h20;
 
   function automatic logic [7:0] unit_addr(input int unit, input int offset);
@@ -54,8 +55,7 @@ package fmtrig_tb_pkg;
     int unit;
     int offset;
     case (addr)
-      8'h04:   return 8'h07;
-      8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0C: return 8'hFF;
+      8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0C: return 8'hFF;
       8'h0B:   return 8'h0F;
       8'h0D:   return 8'h1F;
       default: ;
