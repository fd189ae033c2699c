// Capture write control with the sample delay and the bank pin registers.
module capture_ctrl
  import fmtrig_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [15:0]                   sample_i,
  input  logic [15:0]                   sample_q,
  input  logic                          sample_valid,
  input  logic                          trig,
  input  logic                          arm,
  input  logic [12:0]                   post_count,
  input  logic                          read_issue,
`ifdef FMTRIG_COMPACT
  input  logic [12:0]                   read_index,
`else
  input  logic [3:0]                    read_bank,
  input  logic [8:0]                    read_row,
`endif
  input  logic                          readout_done,
  output logic                          done,
  output logic [2:0]                    state,
`ifdef FMTRIG_COMPACT
  output logic [12:0]                   index,
  output logic [BANKS-1:0]              bank_enable,
  output logic [CHANNELS-1:0]           bank_write,
  output logic [CHANNELS-1:0][9:0]      bank_row,
`else
  output logic [3:0]                    index_bank,
  output logic [8:0]                    index_row,
  output logic [BANKS-1:0]              bank_enable,
  output logic [CHANNELS-1:0]           bank_write,
  output logic [CHANNELS-1:0][8:0]      bank_row,
`endif
  output logic [CHANNELS-1:0][31:0]     bank_wdata
);

  // The last delay stage is the pin register pair of the two channels.
  localparam int SHARED_STAGES = TRIG_LATENCY - 1;

  logic [SHARED_STAGES-1:0][32:0] delay_q;         // {valid, I, Q}
  logic                           write_valid_q;   // sample at the write stage is valid
  logic [2:0]                     state_q;
  logic [2:0]                     state_d;
`ifdef FMTRIG_COMPACT
  logic [12:0]                    index_q;         // write index
  logic [12:0]                    index_d;
`else
  logic [3:0]                     bank_q;          // write index, bank part
  logic [3:0]                     bank_d;
  logic [8:0]                     row_q;           // write index, row part
  logic [8:0]                     row_d;
`endif
  logic [12:0]                    post_left_q;
  logic [12:0]                    post_left_d;
  logic                           writing;
  logic                           written;
  logic                           index_last;
  logic                           write_next;
  logic [BANKS-1:0]               enable_d;

  logic [CHANNELS-1:0][31:0]      wdata_q;         // one copy per channel
`ifdef FMTRIG_COMPACT
  logic [CHANNELS-1:0][9:0]       row_pin_q;
`else
  logic [CHANNELS-1:0][8:0]       row_pin_q;
`endif
  logic [CHANNELS-1:0]            write_pin_q;
  logic [BANKS-1:0]               enable_pin_q;

  // CAPTURE DELAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else begin
      delay_q[0] <= {sample_valid, sample_i, sample_q};
      for (int k = 1; k < SHARED_STAGES; k++) begin
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  // STATE MACHINE
  assign writing    = (state_q == CAP_FILLING) || (state_q == CAP_ARMED) || (state_q == CAP_POST);
  assign written    = writing && write_valid_q;
`ifdef FMTRIG_COMPACT
  assign index_last = (index_q == 13'(CAPTURE_WORDS - 1));
`else
  assign index_last = (bank_q == 4'(BANKS - 1)) && (row_q == 9'(BANK_ROWS - 1));
`endif

  always_comb begin
    state_d     = state_q;
    post_left_d = post_left_q;
    case (state_q)
      CAP_IDLE: begin
        if (arm) begin
          state_d = CAP_FILLING;
        end
      end
      CAP_FILLING: begin
        if (written && index_last) begin
          state_d = CAP_ARMED;
        end
      end
      CAP_ARMED: begin
        if (written && trig) begin
          post_left_d = post_count;
          if (post_count == '0) begin
            state_d = CAP_DONE;
          end else begin
            state_d = CAP_POST;
          end
        end
      end
      CAP_POST: begin
        if (written) begin
          post_left_d = post_left_q - 13'd1;
          if (post_left_q == 13'd1) begin
            state_d = CAP_DONE;
          end
        end
      end
      CAP_DONE: begin
        if (readout_done) begin
          state_d = CAP_IDLE;
        end
      end
      default: begin
        state_d = CAP_IDLE;
      end
    endcase
  end

  // WRITE INDEX
  // The compact derivative keeps one capture index and takes the bank and
  // row from it by the bank map.
`ifdef FMTRIG_COMPACT
  always_comb begin
    index_d = index_q;
    if ((state_q == CAP_IDLE) && arm) begin
      index_d = '0;
    end else if (written) begin
      index_d = index_last ? 13'd0 : index_q + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= CAP_IDLE;
      index_q       <= '0;
      post_left_q   <= '0;
      write_valid_q <= 1'b0;
    end else begin
      state_q       <= state_d;
      index_q       <= index_d;
      post_left_q   <= post_left_d;
      write_valid_q <= delay_q[SHARED_STAGES-1][32];
    end
  end
`else
  always_comb begin
    bank_d = bank_q;
    row_d  = row_q;
    if ((state_q == CAP_IDLE) && arm) begin
      bank_d = '0;
      row_d  = '0;
    end else if (written) begin
      row_d = row_q + 9'd1;
      if (row_q == 9'(BANK_ROWS - 1)) begin
        bank_d = (bank_q == 4'(BANKS - 1)) ? 4'd0 : bank_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= CAP_IDLE;
      bank_q        <= '0;
      row_q         <= '0;
      post_left_q   <= '0;
      write_valid_q <= 1'b0;
    end else begin
      state_q       <= state_d;
      bank_q        <= bank_d;
      row_q         <= row_d;
      post_left_q   <= post_left_d;
      write_valid_q <= delay_q[SHARED_STAGES-1][32];
    end
  end
`endif

  // BANK PIN REGISTERS
  // The write decision for the next sample already includes the trigger of
  // the sample at the write stage now, so a trigger that ends the capture
  // stops the very next write.
  assign write_next = delay_q[SHARED_STAGES-1][32]
                   && ((state_d == CAP_FILLING) || (state_d == CAP_ARMED) || (state_d == CAP_POST));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
`ifdef FMTRIG_COMPACT
      enable_d[b] = (write_next && (bank_of(index_d) == 3'(b))) || (read_issue && (bank_of(read_index) == 3'(b)));
`else
      enable_d[b] = (write_next && (bank_d == 4'(b))) || (read_issue && (read_bank == 4'(b)));
`endif
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin_q <= '0;
    end else begin
      enable_pin_q <= enable_d;
    end
  end

  // Each channel gets its own copy at its mouth. The attribute sits on the
  // process because synthesis would otherwise merge the equal registers.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pin_q <= '0;
      row_pin_q   <= '0;
      wdata_q     <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_pin_q[c] <= write_next;
`ifdef FMTRIG_COMPACT
        row_pin_q[c]   <= read_issue ? row_of(read_index) : row_of(index_d);
`else
        row_pin_q[c]   <= read_issue ? read_row : row_d;
`endif
        wdata_q[c]     <= delay_q[SHARED_STAGES-1][31:0];
      end
    end
  end

  // OUTPUTS
  assign bank_enable = enable_pin_q;
  assign bank_write  = write_pin_q;
  assign bank_row    = row_pin_q;
  assign bank_wdata  = wdata_q;
  assign done        = (state_q == CAP_DONE);
  assign state       = state_q;
`ifdef FMTRIG_COMPACT
  assign index       = index_q;
`else
  assign index_bank  = bank_q;
  assign index_row   = row_q;
`endif

endmodule
