// Formal harness of the compact derivative's capture, readout and bank rule.
module bank_rule_harness
  import fmtrig_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            sample_i,
  input  logic [15:0]            sample_q,
  input  logic                   sample_valid,
  input  logic                   trig,
  input  logic                   arm,
  input  logic [12:0]            post_count,
  input  logic [BANKS-1:0][31:0] bank_rdata,
  input  logic                   rd_ready,
  output logic                   rd_valid,
  output logic                   rd_last,
  output logic [31:0]            rd_data
);

  logic test_mode;
  assign test_mode = 1'b0;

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

  // CAPTURE
  logic                      capture_done;
  logic [2:0]                capture_state;
  logic [12:0]               capture_index;
  logic                      read_issue;
  logic [12:0]               read_index;
  logic                      readout_done;
  logic [BANKS-1:0]          bank_enable;
  logic [CHANNELS-1:0]       bank_write;
  logic [CHANNELS-1:0][9:0]  bank_row;
  logic [CHANNELS-1:0][31:0] bank_wdata;
  logic [BANKS-1:0]          bank_load;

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
    .read_index   (read_index),
    .readout_done (readout_done),
    .done         (capture_done),
    .state        (capture_state),
    .index        (capture_index),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata)
  );

  // READOUT
  readout u_readout (
    .clk          (clk),
    .rst_n        (rst_readout_n),
    .test_mode    (test_mode),
    .capture_done (capture_done),
    .start_index  (capture_index),
    .read_issue   (read_issue),
    .read_index   (read_index),
    .bank_rdata   (bank_rdata),
    .bank_load    (bank_load),
    .readout_done (readout_done),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready)
  );

  // BANK ACCESS RULE
  bank_rule u_bank_rule (
    .clk         (clk),
    .rst_n       (rst_readout_n),
    .test_mode   (test_mode),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_load   (bank_load)
  );

  // START IN RESET
  // rst_n is free after the first cycle, so the proof also covers a reset
  // at any point of a capture or a readout.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // UNBROKEN READOUT STREAM
  // A word at the head that is not the last one taken keeps rd_valid high
  // in the next cycle, unless the readout is reset in between.
  logic stream_open_q = 1'b0;

  always_ff @(posedge clk) begin
    stream_open_q <= rst_readout_n && rd_valid && !(rd_ready && rd_last);
  end

  always_comb begin
    if (stream_open_q && rst_readout_n) begin
      assert (rd_valid);
    end
  end

  // INDUCTION HELPERS
  // Invariants of the read pipeline and the buffer, proved with the rest.
  // They let the induction step rule out unreachable states.
  logic [7:0][32:0] store_copy;
  logic [7:0][2:0]  store_age;      // 0 for the oldest stored word
  logic [7:0]       store_live;
  logic [7:0]       store_last;
  logic [7:0]       store_after;    // a live word younger than this live last word
  int               in_flight;
  int               store_words;
  logic             busy;
  logic             head_last;
  logic             store_has_last;
  logic             last_seen;
  logic             word_after_last;

  assign store_copy  = u_readout.store_q;
  assign store_words = int'(u_readout.store_count_q);

  for (genvar k = 0; k < 8; k++) begin : g_store
    assign store_age[k]  = 3'(k) - u_readout.store_read_q;
    assign store_live[k] = int'(store_age[k]) < store_words;
    assign store_last[k] = store_live[k] && store_copy[k][32];

    logic [7:0] younger;
    for (genvar j = 0; j < 8; j++) begin : g_other
      assign younger[j] = store_live[j] && (store_age[j] > store_age[k]);
    end
    assign store_after[k] = store_last[k] && (younger != '0);
  end

  always_comb begin
    in_flight = int'(u_readout.access_valid_q) + int'(u_readout.wait_valid_q)
              + int'(u_readout.load_valid_q) + int'(u_readout.pick_valid_q)
              + int'(u_readout.select_valid_q);
    busy = (u_readout.remaining_q != '0) || (in_flight != 0) || u_readout.head_valid_q
        || (store_words != 0) || u_readout.pop_q || u_readout.done_q;

    // Words from the oldest (head) to the youngest (access stage)
    head_last       = u_readout.head_valid_q && u_readout.head_last_q;
    store_has_last  = store_last != '0;
    word_after_last = (head_last && (store_words != 0)) || (store_after != '0);
    last_seen       = head_last || store_has_last;
    word_after_last = word_after_last || (last_seen && u_readout.select_valid_q);
    last_seen       = last_seen || (u_readout.select_valid_q && u_readout.select_last_q);
    word_after_last = word_after_last || (last_seen && u_readout.pick_valid_q);
    last_seen       = last_seen || (u_readout.pick_valid_q && u_readout.pick_last_q);
    word_after_last = word_after_last || (last_seen && u_readout.load_valid_q);
    last_seen       = last_seen || (u_readout.load_valid_q && u_readout.load_last_q);
    word_after_last = word_after_last || (last_seen && u_readout.wait_valid_q);
    last_seen       = last_seen || (u_readout.wait_valid_q && u_readout.wait_last_q);
    word_after_last = word_after_last || (last_seen && u_readout.access_valid_q);
    last_seen       = last_seen || (u_readout.access_valid_q && u_readout.access_last_q);

    assert (!u_capture_ctrl.write_pin_q[0] || (capture_state == CAP_FILLING)
            || (capture_state == CAP_ARMED) || (capture_state == CAP_POST));
    assert (!busy || ((capture_state == CAP_DONE) && u_readout.reading_q));
    assert (int'(u_readout.credit_q) + in_flight + int'(u_readout.head_valid_q) + store_words
            + int'(u_readout.pop_q) == 9);
    assert (store_words <= 8);
    assert (u_readout.store_write_q == 3'(int'(u_readout.store_read_q) + store_words));
    assert (u_readout.remaining_q <= 13'd6144);
    assert ((u_readout.remaining_q == '0) || !last_seen);
    assert (!word_after_last);
    assert (!u_readout.reading_q || (u_readout.remaining_q != '0) || last_seen || u_readout.done_q
            || !busy);
  end

endmodule
