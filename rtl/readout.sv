// Capture readout from the banks through the output buffer.
module readout
  import fmtrig_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       capture_done,
`ifdef FMTRIG_COMPACT
  input  logic [12:0]                start_index,
  output logic                       read_issue,
  output logic [12:0]                read_index,
  input  logic [BANKS-1:0][31:0]     bank_rdata,
  output logic [BANKS-1:0]           bank_load,    // output register loads at the next edge
`else
  input  logic [3:0]                 start_bank,
  input  logic [8:0]                 start_row,
  output logic                       read_issue,
  output logic [3:0]                 read_bank,
  output logic [8:0]                 read_row,
  input  logic [BANKS-1:0][31:0]     bank_rdata,
`endif
  output logic                       readout_done,
  output logic                       rd_valid,
  output logic                       rd_last,
  output logic [31:0]                rd_data,
  input  logic                       rd_ready
);

`ifdef FMTRIG_COMPACT
  localparam int BUFFER_WORDS = 9;
  localparam int COUNT_BITS   = 4;
`else
  localparam int BUFFER_WORDS = 8;
  localparam int COUNT_BITS   = 3;
`endif
  localparam int STORE_WORDS  = BUFFER_WORDS - 1;   // the head register is the last entry

  logic              reading_q;        // readout of this capture has started
  logic [12:0]       remaining_q;      // reads still to issue
`ifdef FMTRIG_COMPACT
  logic [12:0]       read_index_q;
  logic              wait_valid_q;     // SRAM read in its first cycle
  logic              wait_last_q;
  logic [2:0]        wait_bank_q;
  logic [BANKS-1:0]  bank_wait_q;
  logic [2:0]        access_bank_q;
  logic [2:0]        load_bank_q;
  logic [2:0]        pick_bank_q;
`else
  logic [3:0]        read_bank_q;
  logic [8:0]        read_row_q;
  logic [3:0]        access_bank_q;
  logic [3:0]        load_bank_q;
  logic [3:0]        pick_bank_q;
`endif
  logic [3:0]        credit_q;
  logic              pop_q;
  logic              done_q;
  logic              start;
  logic              issue;

  logic              access_valid_q;   // SRAM read at the pins
  logic              access_last_q;
  logic [BANKS-1:0]  bank_load_q;      // bank output register loads
  logic              load_valid_q;
  logic              load_last_q;
  logic              pick_valid_q;     // bank select
  logic              pick_last_q;
  logic              select_valid_q;   // select register
  logic              select_last_q;
  logic [31:0]       select_data_q;
  logic [BANKS-1:0][31:0] read_word;         // bank output registers

  logic              head_valid_q;
  logic              head_last_q;
  logic [31:0]       head_data_q;
  logic [STORE_WORDS-1:0][32:0] store_q;   // {last, data}
  logic [COUNT_BITS-1:0] store_count_q;
  logic [2:0]        store_read_q;
  logic [2:0]        store_write_q;
  logic              store_empty;
  logic [2:0]        store_read_next;
  logic [2:0]        store_write_next;
  logic              head_free;
  logic              pop;
  logic              push_ready;       // select word goes to the store when rd_ready is high
  logic              push_held;        // and when it is low
  logic [COUNT_BITS-1:0] count_ready;
  logic [COUNT_BITS-1:0] count_held;
  logic [32:0]       head_next;

  // READ ISSUE
  assign start = capture_done && !reading_q;
  assign issue = reading_q && (remaining_q != '0) && (credit_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q   <= 1'b0;
      remaining_q <= '0;
`ifdef FMTRIG_COMPACT
      read_index_q <= '0;
`else
      read_bank_q <= '0;
      read_row_q  <= '0;
`endif
      credit_q    <= 4'(BUFFER_WORDS);
    end else begin
      reading_q <= capture_done;
      if (start) begin
        remaining_q <= 13'(CAPTURE_WORDS);
`ifdef FMTRIG_COMPACT
        read_index_q <= start_index;
`else
        read_bank_q <= start_bank;
        read_row_q  <= start_row;
`endif
      end else if (issue) begin
        remaining_q <= remaining_q - 13'd1;
`ifdef FMTRIG_COMPACT
        read_index_q <= (read_index_q == 13'(CAPTURE_WORDS - 1)) ? 13'd0 : read_index_q + 13'd1;
`else
        read_row_q  <= read_row_q + 9'd1;
        if (read_row_q == 9'(BANK_ROWS - 1)) begin
          read_bank_q <= (read_bank_q == 4'(BANKS - 1)) ? 4'd0 : read_bank_q + 4'd1;
        end
`endif
      end
      credit_q <= credit_q - 4'(issue) + 4'(pop_q);
    end
  end

  assign read_issue = issue;
`ifdef FMTRIG_COMPACT
  assign read_index = read_index_q;
`else
  assign read_bank  = read_bank_q;
  assign read_row   = read_row_q;
`endif

  // READ PIPELINE TAGS
`ifdef FMTRIG_COMPACT
  // A compact bank read takes two cycles (wait, then load), which the bank
  // map allows because consecutive reads never go to one bank. The buffer is
  // one word deeper for the longer credit loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_last_q  <= 1'b0;
      access_bank_q  <= '0;
      wait_valid_q   <= 1'b0;
      wait_last_q    <= 1'b0;
      wait_bank_q    <= '0;
      bank_wait_q    <= '0;
      bank_load_q    <= '0;
      load_valid_q   <= 1'b0;
      load_last_q    <= 1'b0;
      load_bank_q    <= '0;
      pick_valid_q   <= 1'b0;
      pick_last_q    <= 1'b0;
      pick_bank_q    <= '0;
    end else begin
      access_valid_q <= issue;
      access_last_q  <= (remaining_q == 13'd1);
      access_bank_q  <= bank_of(read_index_q);
      for (int b = 0; b < BANKS; b++) begin
        bank_wait_q[b] <= access_valid_q && (access_bank_q == 3'(b));
      end
      wait_valid_q <= access_valid_q;
      wait_last_q  <= access_last_q;
      wait_bank_q  <= access_bank_q;
      bank_load_q  <= bank_wait_q;
      load_valid_q <= wait_valid_q;
      load_last_q  <= wait_last_q;
      load_bank_q  <= wait_bank_q;
      pick_valid_q <= load_valid_q;
      pick_last_q  <= load_last_q;
      pick_bank_q  <= load_bank_q;
    end
  end

  assign bank_load = bank_load_q;
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_last_q  <= 1'b0;
      access_bank_q  <= '0;
      bank_load_q    <= '0;
      load_valid_q   <= 1'b0;
      load_last_q    <= 1'b0;
      load_bank_q    <= '0;
      pick_valid_q   <= 1'b0;
      pick_last_q    <= 1'b0;
      pick_bank_q    <= '0;
    end else begin
      access_valid_q <= issue;
      access_last_q  <= (remaining_q == 13'd1);
      access_bank_q  <= read_bank_q;
      for (int b = 0; b < BANKS; b++) begin
        bank_load_q[b] <= access_valid_q && (access_bank_q == 4'(b));
      end
      load_valid_q <= access_valid_q;
      load_last_q  <= access_last_q;
      load_bank_q  <= access_bank_q;
      pick_valid_q <= load_valid_q;
      pick_last_q  <= load_last_q;
      pick_bank_q  <= load_bank_q;
    end
  end
`endif

  // BANK OUTPUT REGISTERS
  // Nothing but this register may follow A_DOUT, because the read access
  // leaves little of the cycle (in the compact derivative, of the two
  // cycles). Each one sits at its bank's pin edge.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        gated_clk;
    logic [31:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_load_q[b]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= bank_rdata[b];
      end
    end

    assign read_word[b] = data_q;
  end

  // BANK SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_last_q  <= 1'b0;
      select_data_q  <= '0;
    end else begin
      select_valid_q <= pick_valid_q;
      select_last_q  <= pick_last_q;
      select_data_q  <= read_word[pick_bank_q];
    end
  end

  // OUTPUT BUFFER
  // Every next value is prepared for both levels of rd_ready, which then
  // only selects, to keep the port's input path short. An incoming word is
  // always written at the store's write pointer, which the credits keep
  // free, and rd_ready decides only whether the pointer moves on.
  assign store_empty      = (store_count_q == '0);
  assign store_read_next  = (store_read_q == 3'(STORE_WORDS - 1)) ? 3'd0 : store_read_q + 3'd1;
  assign store_write_next = (store_write_q == 3'(STORE_WORDS - 1)) ? 3'd0 : store_write_q + 3'd1;
  assign head_free        = !head_valid_q || rd_ready;
  assign pop              = head_valid_q && rd_ready;
  assign push_ready       = select_valid_q && !store_empty;
  assign push_held        = select_valid_q && (head_valid_q || !store_empty);
  assign head_next        = store_empty ? {select_last_q, select_data_q} : store_q[store_read_q];

  assign count_ready = store_count_q + COUNT_BITS'(push_ready) - COUNT_BITS'(!store_empty);
  assign count_held  = store_count_q + COUNT_BITS'(push_held) - COUNT_BITS'(!head_valid_q && !store_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      head_last_q   <= 1'b0;
      head_data_q   <= '0;
      store_q       <= '0;
      store_count_q <= '0;
      store_read_q  <= '0;
      store_write_q <= '0;
      pop_q         <= 1'b0;
      done_q        <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= select_valid_q || !store_empty;
        {head_last_q, head_data_q} <= head_next;
      end
      if (select_valid_q) begin
        store_q[store_write_q] <= {select_last_q, select_data_q};
      end
      if (rd_ready ? push_ready : push_held) begin
        store_write_q <= store_write_next;
      end
      if (head_free && !store_empty) begin
        store_read_q <= store_read_next;
      end
      store_count_q <= rd_ready ? count_ready : count_held;
      pop_q         <= pop;
      done_q        <= pop && head_last_q;
    end
  end

  assign readout_done = done_q;
  assign rd_valid     = head_valid_q;
  assign rd_last      = head_last_q;
  assign rd_data      = head_data_q;

endmodule
