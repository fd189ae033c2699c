// Directed testbench of the reset synchronizer with resets at random times.
`timescale 1ns/1ps
module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;

  always #5 clk = ~clk;

  reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  // EXPECTED OUTPUT
  // Edges seen since the release, saturating at 2: the output is high only
  // from the second edge after rst_in_n rises.
  int   edges = 0;
  int   errors = 0;
  int   pulses = 0;
  logic expected;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      edges <= 0;
    end else if (edges < 2) begin
      edges <= edges + 1;
    end
  end

  assign expected = test_mode ? rst_in_n : (rst_in_n && (edges == 2));

  // Sampled between every pair of events, away from the clock edges
  always @(clk or rst_in_n or test_mode) begin
    #1;
    if (rst_out_n !== expected) begin
      $display("BENCH FAIL at %0t: rst_out_n %b, expected %b (%0d edges since release, test_mode %b)",
               $time, rst_out_n, expected, edges, test_mode);
      errors++;
    end
  end

  // STIMULUS
  // Reset edges fall 1 to 3 ns after either clock edge, so that the check
  // 1 ns later never meets a rising edge.
  int seed;

  task automatic wait_random();
    repeat ($urandom % 6) @(posedge clk);
    if ($urandom % 2) @(negedge clk);
    else @(posedge clk);
    #(1 + ($urandom % 3));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    wait_random();
    rst_in_n = 1'b1;
    repeat (4) @(posedge clk);

    // Functional mode: pulses from part of a cycle to six cycles long
    for (int k = 0; k < 2000; k++) begin
      wait_random();
      rst_in_n = 1'b0;
      pulses++;
      wait_random();
      rst_in_n = 1'b1;
    end

    // Test mode bypasses the synchronizer
    repeat (4) @(posedge clk);
    test_mode = 1'b1;
    for (int k = 0; k < 200; k++) begin
      wait_random();
      rst_in_n = ~rst_in_n;
    end
    wait_random();
    rst_in_n = 1'b1;
    repeat (4) @(posedge clk);

    if (errors == 0) $display("BENCH PASS after %0d reset pulses", pulses);
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
