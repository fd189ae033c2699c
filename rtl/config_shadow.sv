// Sample-side ends of the COMMIT and SNAPSHOT transfers.
module config_shadow
  import fmtrig_pkg::*;
#(
  parameter int NUM_UNITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          ring_rst_n,          // ring reset as seen on clk
  input  logic                          commit_toggle,
  input  global_cfg_t                   cfg_xfer_global,
  input  unit_cfg_t [NUM_UNITS-1:0]     cfg_xfer_unit,
  input  logic                          cfg_xfer_arm,
  output logic                          commit_ack,
  output global_cfg_t                   global_shadow,
  output logic [15:0]                   gain_k1_select,
  output logic [15:0]                   gain_k2_select,
  output unit_cfg_t [NUM_UNITS-1:0]     unit_shadow,
  output logic                          arm,
  input  logic                          snapshot_toggle,
  output logic                          snapshot_ack,
  input  logic [2:0]                    capture_state,
  input  logic [12:0]                   capture_index,
  input  logic [23:0]                   estimate,
  input  logic [23:0]                   drift,
  input  logic [NUM_UNITS-1:0][7:0]     lost_count,
  output logic                          lost_clear,
  output logic [2:0]                    status_xfer_state,
  output logic [12:0]                   status_xfer_index,
  output logic [23:0]                   status_xfer_estimate,
  output logic [23:0]                   status_xfer_drift,
  output logic [NUM_UNITS-1:0][7:0]     status_xfer_lost
);

  // The handshake state on this side has no reset, because the committed
  // set must survive a sample reset. Both ends are brought together by the
  // ring reset instead, which copies the toggles into the acknowledges.
  global_cfg_t                   global_shadow_q;
  logic [15:0]                   gain_k1_select_shadow_q;    // one-hot gain_k1
  logic [15:0]                   gain_k2_select_shadow_q;    // one-hot gain_k2
  logic                          arm_shadow_q;
  logic                          commit_ack_q;
  logic                          snapshot_ack_q;
  logic [2:0]                    status_xfer_state_q;
  logic [12:0]                   status_xfer_index_q;
  logic [23:0]                   status_xfer_estimate_q;
  logic [23:0]                   status_xfer_drift_q;
  logic [NUM_UNITS/2-1:0][7:0]   status_xfer_lost_low_q;     // units 0 to 3
  logic [NUM_UNITS/2-1:0][7:0]   status_xfer_lost_high_q;    // units 4 to 7
  logic                          commit_loaded_q;
  logic                          commit_sync;
  logic                          snapshot_sync;
  logic                          commit_seen_q;
  logic                          snapshot_seen_q;
  logic                          load_allowed;
  logic                          follow_toggles;
  logic                          load_defaults;
  logic                          commit_load;
  logic                          snapshot_load;
  logic                          commit_gate_open;
  logic                          snapshot_gate_open;

  // TOGGLE SYNCHRONIZERS
  sync_2ff u_commit_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_toggle),
    .q     (commit_sync)
  );

  sync_2ff u_snapshot_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_toggle),
    .q     (snapshot_sync)
  );

  // One more stage behind each synchronizer. A ring reset can change a
  // toggle from the ring_clk edge at which it asserts (a start cut by the
  // reset), and the load control must see the reset's copy below no later
  // than that change.
  always_ff @(posedge clk) begin
    commit_seen_q   <= commit_sync;
    snapshot_seen_q <= snapshot_sync;
  end

  // RESET COPIES
  // Both resets assert asynchronously, and the shadows, the acknowledges and
  // the status holding registers are cleared by neither. The load control
  // therefore reads copies of the reset levels that change only at clk
  // edges, two flops each. The transfer registers hold still until the
  // acknowledge returns, so a load in the cycles before a copy shows its
  // reset still takes a whole set.
  logic rst_seen_n;
  logic ring_rst_seen_n;

  sync_2ff u_rst_copy (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_seen_n)
  );

  sync_2ff u_ring_rst_copy (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_seen_n)
  );

  // LOAD CONTROL
  // A sample reset alone holds the acknowledges, so that a transfer met by
  // it is performed once the reset ends.
  assign load_allowed   = rst_seen_n && ring_rst_seen_n;
  assign follow_toggles = rst_seen_n || !ring_rst_seen_n;
  assign load_defaults  = !rst_seen_n && !ring_rst_seen_n;
  assign commit_load    = load_allowed && (commit_seen_q != commit_ack_q);
  assign snapshot_load  = load_allowed && (snapshot_seen_q != snapshot_ack_q);

  always_ff @(posedge clk) begin
    if (follow_toggles) begin
      commit_ack_q   <= commit_seen_q;
      snapshot_ack_q <= snapshot_seen_q;
    end
  end

  // COMMITTED SET
  // The global shadows launch the tightest paths into the loop and the bank
  // enables, so they stay on the free-running clock.
  always_ff @(posedge clk) begin
    if (load_defaults) begin
      global_shadow_q <= GLOBAL_CFG_DEFAULT;
      arm_shadow_q    <= 1'b0;
    end else if (commit_load) begin
      global_shadow_q <= cfg_xfer_global;
      arm_shadow_q    <= cfg_xfer_arm;
    end
  end

  // DECODED LOOP GAINS
  // The loop reads its gains one-hot. They are decoded from the transfer
  // register on the same load as the global shadow, so a COMMIT still takes
  // effect on the next sample and the decode stays off the loop path.
  // Icarus takes no member of a parameter, so the defaults pass through a
  // constant net.
  global_cfg_t global_default;

  assign global_default = GLOBAL_CFG_DEFAULT;

  always_ff @(posedge clk) begin
    if (load_defaults) begin
      gain_k1_select_shadow_q <= 16'(1) << global_default.gain_k1;
      gain_k2_select_shadow_q <= 16'(1) << global_default.gain_k2;
    end else if (commit_load) begin
      gain_k1_select_shadow_q <= 16'(1) << cfg_xfer_global.gain_k1;
      gain_k2_select_shadow_q <= 16'(1) << cfg_xfer_global.gain_k2;
    end
  end

  // UNIT SHADOWS
  // Each unit's set is clocked through two gates. A gate opens while a COMMIT
  // is pending or the ring side is in reset, which covers every load and is
  // formed from registers only. The load condition still selects the next
  // state, because it also depends on the sample reset.
  assign commit_gate_open = !ring_rst_seen_n || (commit_seen_q != commit_ack_q);

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    logic        window_clk;
    logic        qualify_clk;
    logic [37:0] window_shadow_q;       // enable, outside, kind, group, low, high
    logic [31:0] qualify_shadow_q;      // hysteresis, hold

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (commit_gate_open),
      .test_enable (test_mode),
      .gated_clk   (window_clk)
    );

    clock_gate u_qualify_gate (
      .clk         (clk),
      .enable      (commit_gate_open),
      .test_enable (test_mode),
      .gated_clk   (qualify_clk)
    );

    always_ff @(posedge window_clk) begin
      if (load_defaults) begin
        window_shadow_q <= UNIT_CFG_DEFAULT[69:32];
      end else if (commit_load) begin
        window_shadow_q <= cfg_xfer_unit[u][69:32];
      end
    end

    always_ff @(posedge qualify_clk) begin
      if (load_defaults) begin
        qualify_shadow_q <= UNIT_CFG_DEFAULT[31:0];
      end else if (commit_load) begin
        qualify_shadow_q <= cfg_xfer_unit[u][31:0];
      end
    end

    assign unit_shadow[u] = {window_shadow_q, qualify_shadow_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_loaded_q <= 1'b0;
    end else begin
      commit_loaded_q <= commit_load;
    end
  end

  // STATUS HOLDING REGISTERS
  // Five gates of at most 32 registers, open while a SNAPSHOT is pending.
  // As for the shadows, the load condition selects the next state.
  logic [4:0] status_clk;

  assign snapshot_gate_open = snapshot_seen_q != snapshot_ack_q;

  for (genvar g = 0; g < 5; g++) begin : g_status_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (snapshot_gate_open),
      .test_enable (test_mode),
      .gated_clk   (status_clk[g])
    );
  end

  always_ff @(posedge status_clk[0]) begin
    if (snapshot_load) begin
      status_xfer_state_q <= capture_state;
      status_xfer_index_q <= capture_index;
    end
  end

  always_ff @(posedge status_clk[1]) begin
    if (snapshot_load) begin
      status_xfer_estimate_q <= estimate;
    end
  end

  always_ff @(posedge status_clk[2]) begin
    if (snapshot_load) begin
      status_xfer_drift_q <= drift;
    end
  end

  always_ff @(posedge status_clk[3]) begin
    if (snapshot_load) begin
      status_xfer_lost_low_q <= lost_count[NUM_UNITS/2-1:0];
    end
  end

  always_ff @(posedge status_clk[4]) begin
    if (snapshot_load) begin
      status_xfer_lost_high_q <= lost_count[NUM_UNITS-1:NUM_UNITS/2];
    end
  end

  // OUTPUTS
  assign commit_ack           = commit_ack_q;
  assign snapshot_ack         = snapshot_ack_q;
  assign global_shadow        = global_shadow_q;
  assign gain_k1_select       = gain_k1_select_shadow_q;
  assign gain_k2_select       = gain_k2_select_shadow_q;
  assign arm                  = commit_loaded_q && arm_shadow_q;
  assign lost_clear           = snapshot_load;
  assign status_xfer_state    = status_xfer_state_q;
  assign status_xfer_index    = status_xfer_index_q;
  assign status_xfer_estimate = status_xfer_estimate_q;
  assign status_xfer_drift    = status_xfer_drift_q;
  assign status_xfer_lost     = {status_xfer_lost_high_q, status_xfer_lost_low_q};

endmodule
