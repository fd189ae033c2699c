// Second-order carrier tracking loop with residual phase and frequency step.
module track_loop (
  input  logic                     clk,
  input  logic                     rst_n,
  // Only the loop fields of the committed set are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  fmtrig_pkg::global_cfg_t  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]              gain_k1_select,      // one-hot K1 from the committed set
  input  logic [15:0]              gain_k2_select,      // one-hot K2 from the committed set
  input  logic [15:0]              s10_magnitude,
  input  logic                     s10_valid,
  input  logic                     s10_ovr,
  input  logic [15:0]              freq,
  input  logic                     freq_valid,
  output logic [15:0]              error,
  output logic [15:0]              residual,
  output logic [15:0]              step,
  output logic                     hop,
  output logic                     out_valid,
  output logic [23:0]              estimate,
  output logic [23:0]              drift
);

  localparam int GAINS = 16;

  logic        loop_hold_q;
  logic [23:0] estimate_q;            // fe
  logic [23:0] drift_q;               // d
  logic [15:0] freq_previous_q;
  logic [15:0] error_q;
  logic [15:0] residual_q;
  logic [15:0] step_q;
  logic        hop_q;
  logic        out_valid_q;

  // Arithmetic right shift by the one-hot gain, as one AND-OR level per bit
  function automatic logic [23:0] shift_by_gain(input logic [23:0] value, input logic [GAINS-1:0] select);
    logic [23:0] shifted;
    shifted = '0;
    for (int k = 0; k < GAINS; k++) begin
      shifted = shifted | ({24{select[k]}} & 24'($signed(value) >>> k));
    end
    return shifted;
  endfunction

  // Carry vector of a 3:2 compressor, before its shift to the left
  function automatic logic [24:0] majority(input logic [24:0] first, input logic [24:0] second, input logic [24:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  // S11 HOLD DECISION
  logic squelched;
  logic loop_hold;

  assign squelched = s10_magnitude < cfg.squelch;

  // Every hold term enters here, so the estimate multiplexer sees only loop_hold_q
  assign loop_hold = !s10_valid
                   | cfg.loop_hold
                   | (cfg.overrange_hold & s10_ovr)
                   | (cfg.squelch_hold & squelched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_hold_q <= 1'b1;
    end else begin
      loop_hold_q <= loop_hold;
    end
  end

  // GAIN SELECT
  // The gains arrive decoded from the shadow side, so no decode is on the
  // loop path
  logic [GAINS-1:0] k1_select;
  logic [GAINS-1:0] k2_select;

  assign k1_select = gain_k1_select;
  assign k2_select = gain_k2_select;

  // GAIN SHIFT IN CARRY-SAVE FORM
  // E >>> K is formed as (F >>> K) + ~(fe >>> K) + c, where c is the carry of
  // F - fe out of its low K bits. Both shifts come straight from registers, so
  // the loop holds a single carry-propagate adder ahead of the saturation.
  logic [23:0]      reference;                 // F = 256 f
  logic [GAINS-1:0] low_carry;                 // F mod 2^k >= fe mod 2^k
  logic             k1_carry;
  logic             k2_carry;
  logic [23:0]      reference_k1;
  logic [23:0]      reference_k2;
  logic [23:0]      estimate_k1;
  logic [23:0]      estimate_k2;

  assign reference    = {freq, 8'h00};
  assign low_carry[0] = 1'b1;

  for (genvar k = 1; k < GAINS; k++) begin : g_low_carry
    assign low_carry[k] = reference[k-1:0] >= estimate_q[k-1:0];
  end

  assign k1_carry     = |(k1_select & low_carry);
  assign k2_carry     = |(k2_select & low_carry);
  assign reference_k1 = shift_by_gain(reference, k1_select);
  assign reference_k2 = shift_by_gain(reference, k2_select);
  assign estimate_k1  = shift_by_gain(estimate_q, k1_select);
  assign estimate_k2  = shift_by_gain(estimate_q, k2_select);

  // CARRY-SAVE REDUCTION
  logic [25:0] estimate_wide;
  logic [25:0] drift_wide;
  logic [25:0] reference_k1_wide;
  logic [25:0] reference_k2_wide;
  logic [25:0] estimate_k1_inverted;
  logic [25:0] estimate_k2_inverted;
  logic [25:0] estimate_partial_sum;
  logic [25:0] estimate_partial_carry;
  logic [25:0] estimate_final_sum;
  logic [25:0] estimate_final_carry;
  logic [25:0] drift_final_sum;
  logic [25:0] drift_final_carry;
  logic [25:0] estimate_sum;
  logic [25:0] drift_sum;

  assign estimate_wide        = {{2{estimate_q[23]}}, estimate_q};
  assign drift_wide           = {{2{drift_q[23]}}, drift_q};
  assign reference_k1_wide    = {{2{reference_k1[23]}}, reference_k1};
  assign reference_k2_wide    = {{2{reference_k2[23]}}, reference_k2};
  assign estimate_k1_inverted = ~{{2{estimate_k1[23]}}, estimate_k1};
  assign estimate_k2_inverted = ~{{2{estimate_k2[23]}}, estimate_k2};

  // fe + d + (F >>> K1) - (fe >>> K1) - 1 + c1
  assign estimate_partial_sum   = estimate_wide ^ drift_wide ^ reference_k1_wide;
  assign estimate_partial_carry = {majority(estimate_wide[24:0], drift_wide[24:0], reference_k1_wide[24:0]), 1'b0};
  assign estimate_final_sum     = estimate_partial_sum ^ estimate_partial_carry ^ estimate_k1_inverted;
  assign estimate_final_carry   = {majority(estimate_partial_sum[24:0], estimate_partial_carry[24:0], estimate_k1_inverted[24:0]), k1_carry};
  assign estimate_sum           = estimate_final_sum + estimate_final_carry;

  // d + (F >>> K2) - (fe >>> K2) - 1 + c2
  assign drift_final_sum   = drift_wide ^ reference_k2_wide ^ estimate_k2_inverted;
  assign drift_final_carry = {majority(drift_wide[24:0], reference_k2_wide[24:0], estimate_k2_inverted[24:0]), k2_carry};
  assign drift_sum         = drift_final_sum + drift_final_carry;

  // SATURATION MERGED INTO THE HOLD MULTIPLEXER
  logic        estimate_overflow;
  logic        drift_overflow;
  logic        estimate_take_sum;
  logic        estimate_take_limit;
  logic        drift_take_sum;
  logic        drift_take_limit;
  logic [23:0] estimate_limit;
  logic [23:0] drift_limit;
  logic [23:0] estimate_next;
  logic [23:0] drift_next;

  assign estimate_overflow   = (estimate_sum[25] != estimate_sum[24]) | (estimate_sum[24] != estimate_sum[23]);
  assign drift_overflow      = (drift_sum[25] != drift_sum[24]) | (drift_sum[24] != drift_sum[23]);
  assign estimate_limit      = {estimate_sum[25], {23{!estimate_sum[25]}}};
  assign drift_limit         = {drift_sum[25], {23{!drift_sum[25]}}};
  assign estimate_take_sum   = !loop_hold_q & !estimate_overflow;
  assign estimate_take_limit = !loop_hold_q & estimate_overflow;
  assign drift_take_sum      = !loop_hold_q & !drift_overflow;
  assign drift_take_limit    = !loop_hold_q & drift_overflow;

  assign estimate_next = ({24{loop_hold_q}} & estimate_q)
                       | ({24{estimate_take_sum}} & estimate_sum[23:0])
                       | ({24{estimate_take_limit}} & estimate_limit);
  assign drift_next    = ({24{loop_hold_q}} & drift_q)
                       | ({24{drift_take_sum}} & drift_sum[23:0])
                       | ({24{drift_take_limit}} & drift_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_q <= '0;
      drift_q    <= '0;
    end else begin
      estimate_q <= estimate_next;
      drift_q    <= drift_next;
    end
  end

  // ERROR AND RESIDUAL PHASE
  logic [16:0] loop_error;                   // E >> 8
  logic        error_overflow;
  logic [15:0] error_value;

  assign loop_error     = {freq[15], freq} + {~estimate_q[23], ~estimate_q[23:8]} + 17'(low_carry[8]);
  assign error_overflow = loop_error[16] != loop_error[15];
  assign error_value    = error_overflow ? {loop_error[16], {15{!loop_error[16]}}} : loop_error[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= '0;
    end else if (freq_valid) begin
      residual_q <= residual_q + error_value;
    end
  end

  // FREQUENCY STEP
  logic [16:0] step_rise;
  logic [15:0] step_fall;
  logic [15:0] step_value;

  assign step_rise  = {freq[15], freq} - {freq_previous_q[15], freq_previous_q};
  assign step_fall  = freq_previous_q - freq;
  assign step_value = step_rise[16] ? step_fall : step_rise[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_previous_q <= '0;
    end else if (freq_valid) begin
      freq_previous_q <= freq;
    end
  end

  // S12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q     <= '0;
      step_q      <= '0;
      hop_q       <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      error_q     <= error_value;
      step_q      <= step_value;
      hop_q       <= freq_valid & (step_value > cfg.hop_threshold);
      out_valid_q <= freq_valid;
    end
  end

  assign error     = error_q;
  assign residual  = residual_q;
  assign step      = step_q;
  assign hop       = hop_q;
  assign out_valid = out_valid_q;
  assign estimate  = estimate_q;
  assign drift     = drift_q;

endmodule
