// Directed testbench of the capture path: capture control, banks and readout.
`timescale 1ns/1ps
module capture_path_tb;
  import fmtrig_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] sample_i = '0;
  logic [15:0] sample_q = '0;
  logic        sample_valid = 1'b0;
  logic        trig = 1'b0;
  logic        arm = 1'b0;
  logic [12:0] post_count = '0;
  logic        rd_ready = 1'b0;
  logic        rd_valid;
  logic        rd_last;
  logic [31:0] rd_data;
  logic        test_mode = 1'b0;

  always #5 clk = ~clk;

  // RESETS
  logic rst_capture_n;
  logic rst_readout_n;

  reset_sync u_rst_sync_capture (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_capture_n)
  );

  reset_sync u_rst_sync_readout (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_readout_n)
  );

  // CAPTURE, BANKS AND READOUT AS IN FMTRIG
  logic                          capture_done;
  logic [2:0]                    capture_state;
  logic                          read_issue;
  logic                          readout_done;
  logic [BANKS-1:0]              bank_enable;
  logic [CHANNELS-1:0]           bank_write;
  logic [CHANNELS-1:0][31:0]     bank_wdata;
  logic [BANKS-1:0][31:0]        bank_rdata;
`ifdef FMTRIG_COMPACT
  logic [12:0]                   capture_index;
  logic [12:0]                   read_index;
  logic [CHANNELS-1:0][9:0]      bank_row;
  logic [BANKS-1:0]              bank_load;
`else
  logic [3:0]                    index_bank;
  logic [8:0]                    index_row;
  logic [3:0]                    read_bank;
  logic [8:0]                    read_row;
  logic [CHANNELS-1:0][8:0]      bank_row;
`endif

  capture_ctrl u_capture_ctrl (
    .clk          (clk),
    .rst_n        (rst_capture_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .trig         (trig),
    .arm          (arm),
    .post_count   (post_count),
    .read_issue   (read_issue),
`ifdef FMTRIG_COMPACT
    .read_index   (read_index),
`else
    .read_bank    (read_bank),
    .read_row     (read_row),
`endif
    .readout_done (readout_done),
    .done         (capture_done),
    .state        (capture_state),
`ifdef FMTRIG_COMPACT
    .index        (capture_index),
`else
    .index_bank   (index_bank),
    .index_row    (index_row),
`endif
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata)
  );

`ifdef FMTRIG_COMPACT
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_1024x32 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (bank_enable[b]),
      .write     (bank_write[b / CHANNEL_BANKS]),
      .addr      (bank_row[b / CHANNEL_BANKS]),
      .wdata     (bank_wdata[b / CHANNEL_BANKS]),
      .rdata     (bank_rdata[b])
    );
  end
`else
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_512x32 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (bank_enable[b]),
      .write     (bank_write[b / CHANNEL_BANKS]),
      .addr      (bank_row[b / CHANNEL_BANKS]),
      .wdata     (bank_wdata[b / CHANNEL_BANKS]),
      .rdata     (bank_rdata[b])
    );
  end
`endif

  readout u_readout (
    .clk          (clk),
    .rst_n        (rst_readout_n),
    .test_mode    (test_mode),
    .capture_done (capture_done),
`ifdef FMTRIG_COMPACT
    .start_index  (capture_index),
    .read_issue   (read_issue),
    .read_index   (read_index),
    .bank_rdata   (bank_rdata),
    .bank_load    (bank_load),
`else
    .start_bank   (index_bank),
    .start_row    (index_row),
    .read_issue   (read_issue),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .bank_rdata   (bank_rdata),
`endif
    .readout_done (readout_done),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready)
  );

`ifdef FMTRIG_COMPACT
  bank_rule u_bank_rule (
    .clk         (clk),
    .rst_n       (rst_readout_n),
    .test_mode   (test_mode),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_load   (bank_load)
  );
`endif

  // SAMPLE STREAM
  // Every sample carries its own number, so a readout must count up by one.
  logic [31:0] sample_count = '0;
  int          cycle = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sample_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  always_comb begin
    {sample_i, sample_q} = sample_count;
  end

  // READOUT MONITOR
  logic        random_ready = 1'b0;
  int          words = 0;
  int          done_cycle = -1;
  int          first_cycle = -1;
  int          last_cycle = -1;
  int          gaps = 0;
  logic [31:0] previous_word = '0;
  logic        done_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_readout_n) begin
      done_seen <= 1'b0;
    end else begin
      if (capture_done && !done_seen) begin
        done_seen  <= 1'b1;
        done_cycle <= cycle;
      end
      if (rd_valid && (first_cycle < 0)) begin
        first_cycle <= cycle;
      end
      if ((first_cycle >= 0) && !rd_valid && (last_cycle < 0)) begin
        gaps <= gaps + 1;
      end
      if (rd_valid && rd_ready) begin
        if ((words > 0) && (rd_data != previous_word + 32'd1)) begin
          $display("BENCH FAIL word %0d is %h after %h", words, rd_data, previous_word);
          errors <= errors + 1;
        end
        if (rd_last != (words == CAPTURE_WORDS - 1)) begin
          $display("BENCH FAIL rd_last is %b at word %0d", rd_last, words);
          errors <= errors + 1;
        end
        if (rd_last) begin
          last_cycle <= cycle;
        end
        previous_word <= rd_data;
        words <= words + 1;
      end
    end
  end

  always @(negedge clk) begin
    if (random_ready) begin
      rd_ready <= ($urandom % 4) != 0;
    end
  end

  task automatic clear_monitor();
    words       = 0;
    done_cycle  = -1;
    first_cycle = -1;
    last_cycle  = -1;
    gaps        = 0;
  endtask

  task automatic capture(input int post);
    @(negedge clk);
    post_count = 13'(post);
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    wait (capture_state == CAP_ARMED);
    repeat (100) @(negedge clk);
    trig = 1'b1;
    @(negedge clk);
    trig = 1'b0;
  endtask

  task automatic reset_block(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // TESTS
  int seed;
  int limit;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    sample_valid = 1'b1;

    // Readout with rd_ready held high
    rd_ready = 1'b1;
    clear_monitor();
    capture(100);
    wait (readout_done);
    repeat (4) @(negedge clk);
    if ((words != CAPTURE_WORDS) || (gaps != 0)) begin
      $display("BENCH FAIL %0d words and %0d gaps with rd_ready high", words, gaps);
      errors++;
    end
    $display("FIGURE done_to_first_valid_cycles %0d", first_cycle - done_cycle);
    $display("FIGURE first_to_last_word_cycles %0d", last_cycle - first_cycle + 1);
    $display("FIGURE words %0d", words);

    // Reset in mid-readout with a random rd_ready
    random_ready = 1'b1;
    clear_monitor();
    capture(0);
    wait (words == 5000);
    reset_block(4);
    repeat (2) @(negedge clk);
    for (int b = 0; b < BANKS; b++) begin
      if (u_readout.read_word[b] != '0) begin
        $display("BENCH FAIL bank %0d output register holds %h after reset", b, u_readout.read_word[b]);
        errors++;
      end
    end
    if (rd_valid || (capture_state != CAP_IDLE)) begin
      $display("BENCH FAIL rd_valid %b and capture state %0d after reset", rd_valid, capture_state);
      errors++;
    end

    // Full readout after the reset
    repeat (4) @(negedge clk);
    clear_monitor();
    capture(7);
    wait (readout_done);
    repeat (4) @(negedge clk);
    if (words != CAPTURE_WORDS) begin
      $display("BENCH FAIL %0d words after the reset", words);
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    limit = 200000;
    repeat (limit) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", limit);
    $finish;
  end

endmodule
