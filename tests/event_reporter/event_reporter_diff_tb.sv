`timescale 1ns/1ps

// Runs the event reporter beside its release 1.2 copy and stops on the first output mismatch.
module event_reporter_diff_tb;

  localparam int NUM_UNITS = 8;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [NUM_UNITS-1:0]      fire = '0;
  logic [NUM_UNITS-1:0]      hop_seen = '0;
  logic [NUM_UNITS-1:0]      enable = '1;
  logic [NUM_UNITS-1:0][1:0] kind = '0;
  logic [NUM_UNITS-1:0][1:0] group = '0;
  logic                      evt_ready = 1'b0;
  logic                      lost_clear = 1'b0;

  logic                      ref_valid;
  logic [63:0]               ref_data;
  logic [NUM_UNITS-1:0][7:0] ref_lost;
  logic                      new_valid;
  logic [63:0]               new_data;
  logic [NUM_UNITS-1:0][7:0] new_lost;

  event_reporter_ref #(.NUM_UNITS(NUM_UNITS)) u_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .fire       (fire),
    .hop_seen   (hop_seen),
    .enable     (enable),
    .kind       (kind),
    .group      (group),
    .evt_valid  (ref_valid),
    .evt_data   (ref_data),
    .evt_ready  (evt_ready),
    .lost_count (ref_lost),
    .lost_clear (lost_clear)
  );

  event_reporter #(.NUM_UNITS(NUM_UNITS)) u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .fire       (fire),
    .hop_seen   (hop_seen),
    .enable     (enable),
    .kind       (kind),
    .group      (group),
    .evt_valid  (new_valid),
    .evt_data   (new_data),
    .evt_ready  (evt_ready),
    .lost_count (new_lost),
    .lost_clear (lost_clear)
  );

  always #4 clk = ~clk;

  // RANDOM SOURCE
  logic [63:0] state;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  // Percent chance
  function automatic logic chance(int percent);
    return (next_random() % 100) < 32'(percent);
  endfunction

  // STIMULUS
  // The traffic changes its character every few hundred cycles, so that long
  // stretches of a full buffer, of losses and of an idle reporter all occur.
  // Groups are mostly held like a committed setting, but can also change on
  // any cycle, which moves a refilled slot between groups.
  int unsigned cycles = 1000000;
  longint unsigned seed = 1;
  int unsigned fire_rate;
  int unsigned ready_rate;
  int unsigned group_rate;
  int unsigned phase_left;
  int unsigned records;
  int unsigned full_cycles;
  int unsigned lost_cycles;
  int unsigned resets;

  task automatic new_phase();
    fire_rate  = next_random() % 4 == 0 ? 60 + next_random() % 41 : next_random() % 40;
    ready_rate = next_random() % 4 == 0 ? 0 : (next_random() % 3 == 0 ? 100 : next_random() % 100);
    group_rate = next_random() % 3 == 0 ? 30 : (next_random() % 2 == 0 ? 1 : 0);
    phase_left = 50 + next_random() % 800;
    enable     = next_random() % 3 == 0 ? NUM_UNITS'(next_random()) : '1;
    if (next_random() % 2 == 0) begin
      group = (2 * NUM_UNITS)'(next_random());
    end
  endtask

  task automatic drive();
    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;

    for (int u = 0; u < NUM_UNITS; u++) begin
      fire[u]     = chance(int'(fire_rate));
      hop_seen[u] = chance(20);
      kind[u]     = 2'(next_random());
      if (chance(int'(group_rate))) begin
        group[u] = 2'(next_random());
      end
    end
    if (chance(2)) begin
      enable = NUM_UNITS'(next_random()) | NUM_UNITS'(next_random());
    end
    evt_ready  = chance(int'(ready_rate));
    lost_clear = chance(1);
  endtask

  // CHECK
  task automatic compare(int unsigned cycle);
    if (ref_valid !== new_valid || ref_data !== new_data || ref_lost !== new_lost) begin
      $display("MISMATCH seed %0d cycle %0d", seed, cycle);
      $display("  evt_valid  ref %b new %b", ref_valid, new_valid);
      $display("  evt_data   ref %h new %h", ref_data, new_data);
      $display("  lost_count ref %h new %h", ref_lost, new_lost);
      $display("DIFF FAIL");
      $fatal(1);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    void'(next_random());
    phase_left = 0;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare(cycle);
      if (u_ref.buffer_count_q == 3'd4) begin
        full_cycles++;
      end
      if (ref_valid && evt_ready) begin
        records++;
      end
      if (u_ref.loss != '0) begin
        lost_cycles++;
      end

      // Reset pulses, asserted and released away from the clock edges
      if (next_random() % 200000 == 0) begin
        #1 rst_n = 1'b0;
        resets++;
        repeat (1 + next_random() % 3) @(negedge clk);
        #1 rst_n = 1'b1;
      end

      drive();
    end

    $display("seed %0d: %0d cycles, %0d records, %0d cycles with a loss, %0d cycles with a full buffer, %0d resets",
             seed, cycles, records, lost_cycles, full_cycles, resets);
    $display("DIFF PASS");
    $finish;
  end

endmodule
