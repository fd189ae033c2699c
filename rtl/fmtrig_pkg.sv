// Shared widths, register fields and configuration records of the trigger block.
package fmtrig_pkg;

  // SIZES
  localparam int MAX_UNITS     = 12;
  localparam int UNITS_PER_COPY = 4;
  localparam int CAPTURE_WORDS = 6144;
`ifdef FMTRIG_COMPACT
  // Compact derivative: six 1024x32 banks around one channel. Each bank read
  // takes two cycles, so consecutive capture indices go to different banks
  // (bank_of and row_of below).
  localparam int BANKS         = 6;
  localparam int BANK_ROWS     = 1024;
  localparam int CHANNELS      = 1;
  localparam int CHANNEL_BANKS = 6;
`else
  localparam int BANKS         = 12;
  localparam int BANK_ROWS     = 512;
  localparam int CHANNELS      = 2;
  localparam int CHANNEL_BANKS = 6;
`endif
  localparam int TRIG_LATENCY  = 16;

  // CAPTURE STATES
  localparam logic [2:0] CAP_IDLE    = 3'd0;
  localparam logic [2:0] CAP_FILLING = 3'd1;
  localparam logic [2:0] CAP_ARMED   = 3'd2;
  localparam logic [2:0] CAP_POST    = 3'd3;
  localparam logic [2:0] CAP_DONE    = 3'd4;

  // UNIT TYPES
  localparam logic [1:0] TYPE_FREQ_EDGE   = 2'd0;
  localparam logic [1:0] TYPE_HOP_SETTLE  = 2'd1;
  localparam logic [1:0] TYPE_PHASE_HIT   = 2'd2;

  // COMMITTED SETTINGS OF ONE UNIT
  typedef struct packed {
    logic        enable;
    logic        outside;       // DIR
    logic [1:0]  kind;          // TYPE
    logic [1:0]  group;
    logic [15:0] low;           // signed
    logic [15:0] high;          // signed
    logic [15:0] hysteresis;
    logic [15:0] hold;
  } unit_cfg_t;

  // COMMITTED GLOBAL SETTINGS
  typedef struct packed {
    logic        loop_hold;
    logic        overrange_hold;
    logic        squelch_hold;
    logic [3:0]  gain_k1;
    logic [3:0]  gain_k2;
    logic [15:0] hop_threshold;
    logic [15:0] squelch;
    logic [11:0] trig_mask;
    logic [12:0] post_count;    // already clamped to 6143
  } global_cfg_t;

  // RESET VALUES OF THE COMMITTED SET
  // Concatenations in field order, because Icarus does not accept
  // assignment patterns with member names.
  localparam unit_cfg_t UNIT_CFG_DEFAULT = {
    1'b0,          // enable
    1'b0,          // outside
    2'd0,          // kind
    2'd0,          // group
    16'h8000,      // low
    16'h7FFF,      // high
    16'h0000,      // hysteresis
    16'h0001       // hold
  };

  localparam global_cfg_t GLOBAL_CFG_DEFAULT = {
    1'b0,          // loop_hold
    1'b0,          // overrange_hold
    1'b0,          // squelch_hold
    4'd4,          // gain_k1
    4'd10,         // gain_k2
    16'hFFFF,      // hop_threshold
    16'h0000,      // squelch
    12'hFFF,       // trig_mask
    13'd0          // post_count
  };

`ifdef FMTRIG_COMPACT
  // BANK MAP OF THE COMPACT DERIVATIVE
  // Capture index i (0 to 6,143) lies in pair p = i / 2048, in bank
  // 2p + (i mod 2) at row (i mod 2048) / 2. Consecutive indices, including
  // 2,047 to 2,048 and the wrap from 6,143 to 0, are in different banks.
  function automatic logic [2:0] bank_of(input logic [12:0] index);
    return {index[12:11], index[0]};
  endfunction

  function automatic logic [9:0] row_of(input logic [12:0] index);
    return index[10:1];
  endfunction
`endif

endpackage
