// Ring-side register file and the ring ends of the COMMIT and SNAPSHOT transfers.
module ring_regs
  import fmtrig_pkg::*;
#(
  parameter int NUM_UNITS = 8
) (
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          sample_rst_n,        // sample reset as seen on ring_clk
  input  logic                          test_mode,
  input  logic                          write,
  input  logic                          write_armed,         // write without the frame term
  input  logic [7:0]                    address,
  input  logic [7:0]                    write_data,
  output logic [7:0]                    read_data,
  output logic                          commit_toggle,
  input  logic                          commit_ack,
  output global_cfg_t                   cfg_xfer_global,
  output unit_cfg_t [NUM_UNITS-1:0]     cfg_xfer_unit,
  output logic                          cfg_xfer_arm,
  output logic                          snapshot_toggle,
  input  logic                          snapshot_ack,
  input  logic [2:0]                    status_xfer_state,
  input  logic [12:0]                   status_xfer_index,
  input  logic [23:0]                   status_xfer_estimate,
  input  logic [23:0]                   status_xfer_drift,
  input  logic [NUM_UNITS-1:0][7:0]     status_xfer_lost
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_UNITS       = 8'h01;
  localparam logic [7:0] ADDR_COMMIT      = 8'h02;
  localparam logic [7:0] ADDR_SNAPSHOT    = 8'h03;
  localparam logic [7:0] ADDR_LOOP_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_LOOP_GAIN   = 8'h05;
  localparam logic [7:0] ADDR_HOP_LOW     = 8'h06;
  localparam logic [7:0] ADDR_HOP_HIGH    = 8'h07;
  localparam logic [7:0] ADDR_SQUELCH_LOW = 8'h08;
  localparam logic [7:0] ADDR_SQUELCH_HIGH = 8'h09;
  localparam logic [7:0] ADDR_MASK_LOW    = 8'h0A;
  localparam logic [7:0] ADDR_MASK_HIGH   = 8'h0B;
  localparam logic [7:0] ADDR_POST_LOW    = 8'h0C;
  localparam logic [7:0] ADDR_POST_HIGH   = 8'h0D;
  localparam logic [7:0] ADDR_CAP_STATE   = 8'h10;
  localparam logic [7:0] ADDR_INDEX_LOW   = 8'h11;
  localparam logic [7:0] ADDR_INDEX_HIGH  = 8'h12;
  localparam logic [7:0] ADDR_FE_0        = 8'h13;
  localparam logic [7:0] ADDR_FE_1        = 8'h14;
  localparam logic [7:0] ADDR_FE_2        = 8'h15;
  localparam logic [7:0] ADDR_DRIFT_0     = 8'h16;
  localparam logic [7:0] ADDR_DRIFT_1     = 8'h17;
  localparam logic [7:0] ADDR_DRIFT_2     = 8'h18;
  localparam logic [3:0] PAGE_LOST        = 4'h2;    // 0x20 + u
  localparam logic [3:0] PAGE_FIRST_UNIT  = 4'h4;    // 0x40 + 16u

  localparam logic [7:0]  BLOCK_ID = 8'h46;
  localparam logic [12:0] POST_MAX = 13'(CAPTURE_WORDS - 1);

  global_cfg_t                   global_work_q;
  unit_cfg_t [NUM_UNITS-1:0]     unit_work;
  global_cfg_t                   cfg_xfer_global_q;
  logic                          cfg_xfer_arm_q;
  logic                          commit_toggle_q;
  logic                          commit_queued_q;
  logic                          commit_queued_arm_q;
  logic                          snapshot_toggle_q;
  logic                          snapshot_queued_q;
  logic                          snapshot_pending_q;    // a snapshot was started and not yet copied
  logic [2:0]                    status_ring_state_q;
  logic [12:0]                   status_ring_index_q;
  logic [23:0]                   status_ring_estimate_q;
  logic [23:0]                   status_ring_drift_q;
  logic [NUM_UNITS/2-1:0][7:0]   status_ring_lost_low_q;     // units 0 to 3
  logic [NUM_UNITS/2-1:0][7:0]   status_ring_lost_high_q;    // units 4 to 7
  logic [NUM_UNITS-1:0][7:0]     status_ring_lost;
  logic                          commit_ack_sync;
  logic                          snapshot_ack_sync;
  logic                          commit_write;
  logic                          commit_busy;
  logic                          commit_start;
  logic                          commit_gate_open;
  logic                          snapshot_write;
  logic                          snapshot_busy;
  logic                          snapshot_start;
  logic                          snapshot_end;
  logic [NUM_UNITS-1:0]          unit_window_open;
  logic [NUM_UNITS-1:0]          unit_qualify_open;
  logic [3:0]                    unit_page;
  logic                          unit_space;
  logic [NUM_UNITS-1:0][7:0]     unit_read;
  logic [12:0]                   post_clamped;

  // RESET COPIES
  // Both resets assert asynchronously. The clock gate enables and the
  // SAMPLE_RESET readback take them through copies on ring_clk, so that
  // neither changes inside a cycle. The transfer handshake is reset by the
  // ring reset's copy for the same reason: a busy flag that fell inside a
  // cycle could start a transfer and load the transfer register in part
  // while the sample side loads it.
  logic ring_rst_seen_n;
  logic sample_rst_seen_n;
  logic handshake_rst_n;

  sync_2ff u_ring_rst_copy (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_seen_n)
  );

  sync_2ff u_sample_rst_copy (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (sample_rst_n),
    .q     (sample_rst_seen_n)
  );

  assign handshake_rst_n = test_mode ? ring_rst_n : ring_rst_seen_n;

  // WORKING REGISTERS
  assign unit_page  = address[7:4] - PAGE_FIRST_UNIT;
  assign unit_space = (address[7:4] >= PAGE_FIRST_UNIT);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      global_work_q <= GLOBAL_CFG_DEFAULT;
    end else if (write) begin
      case (address)
        ADDR_LOOP_CTRL: begin
          global_work_q.loop_hold      <= write_data[0];
          global_work_q.overrange_hold <= write_data[1];
          global_work_q.squelch_hold   <= write_data[2];
        end
        ADDR_LOOP_GAIN: begin
          global_work_q.gain_k1 <= write_data[3:0];
          global_work_q.gain_k2 <= write_data[7:4];
        end
        ADDR_HOP_LOW:      global_work_q.hop_threshold[7:0]  <= write_data;
        ADDR_HOP_HIGH:     global_work_q.hop_threshold[15:8] <= write_data;
        ADDR_SQUELCH_LOW:  global_work_q.squelch[7:0]        <= write_data;
        ADDR_SQUELCH_HIGH: global_work_q.squelch[15:8]       <= write_data;
        ADDR_MASK_LOW:     global_work_q.trig_mask[7:0]      <= write_data;
        ADDR_MASK_HIGH:    global_work_q.trig_mask[11:8]     <= write_data[3:0];
        ADDR_POST_LOW:     global_work_q.post_count[7:0]     <= write_data;
        ADDR_POST_HIGH:    global_work_q.post_count[12:8]    <= write_data[4:0];
        default: ;
      endcase
    end
  end

  // Each unit's working set is clocked through two gates, one for the bytes
  // at offsets 0 to 4 and one for 5 to 8. A gate opens on a write to its
  // bytes without the frame term of write, which comes from a port, and the
  // write itself still selects the next state. Gates in front of registers
  // with a reset also open during reset, so that a simulation that starts in
  // reset without a falling reset edge clears them.
  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    logic        enable_q;
    logic        outside_q;
    logic [1:0]  kind_q;
    logic [1:0]  group_q;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic [15:0] hysteresis_q;
    logic [15:0] hold_q;
    logic        unit_write;
    logic        unit_armed;
    logic        window_clk;
    logic        qualify_clk;

    assign unit_write           = write && unit_space && (unit_page == 4'(u));
    assign unit_armed           = write_armed && unit_space && (unit_page == 4'(u));
    assign unit_window_open[u]  = (unit_armed && (address[3:0] <= 4'h4)) || !ring_rst_seen_n;
    assign unit_qualify_open[u] = (unit_armed && (address[3:0] >= 4'h5) && (address[3:0] <= 4'h8)) || !ring_rst_seen_n;

    clock_gate u_window_gate (
      .clk         (ring_clk),
      .enable      (unit_window_open[u]),
      .test_enable (test_mode),
      .gated_clk   (window_clk)
    );

    clock_gate u_qualify_gate (
      .clk         (ring_clk),
      .enable      (unit_qualify_open[u]),
      .test_enable (test_mode),
      .gated_clk   (qualify_clk)
    );

    // The reset values are bit selects of the default set, since Icarus takes
    // no member select on a parameter.
    always_ff @(posedge window_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        enable_q  <= UNIT_CFG_DEFAULT[69];
        outside_q <= UNIT_CFG_DEFAULT[68];
        kind_q    <= UNIT_CFG_DEFAULT[67:66];
        group_q   <= UNIT_CFG_DEFAULT[65:64];
        low_q     <= UNIT_CFG_DEFAULT[63:48];
        high_q    <= UNIT_CFG_DEFAULT[47:32];
      end else if (unit_write) begin
        case (address[3:0])
          4'h0: begin
            enable_q  <= write_data[0];
            outside_q <= write_data[1];
            kind_q    <= write_data[3:2];
            group_q   <= write_data[5:4];
          end
          4'h1: low_q[7:0]   <= write_data;
          4'h2: low_q[15:8]  <= write_data;
          4'h3: high_q[7:0]  <= write_data;
          4'h4: high_q[15:8] <= write_data;
          default: ;
        endcase
      end
    end

    always_ff @(posedge qualify_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        hysteresis_q <= UNIT_CFG_DEFAULT[31:16];
        hold_q       <= UNIT_CFG_DEFAULT[15:0];
      end else if (unit_write) begin
        case (address[3:0])
          4'h5: hysteresis_q[7:0]  <= write_data;
          4'h6: hysteresis_q[15:8] <= write_data;
          4'h7: hold_q[7:0]        <= write_data;
          4'h8: hold_q[15:8]       <= write_data;
          default: ;
        endcase
      end
    end

    always_comb begin
      case (address[3:0])
        4'h0:    unit_read[u] = {2'd0, group_q, kind_q, outside_q, enable_q};
        4'h1:    unit_read[u] = low_q[7:0];
        4'h2:    unit_read[u] = low_q[15:8];
        4'h3:    unit_read[u] = high_q[7:0];
        4'h4:    unit_read[u] = high_q[15:8];
        4'h5:    unit_read[u] = hysteresis_q[7:0];
        4'h6:    unit_read[u] = hysteresis_q[15:8];
        4'h7:    unit_read[u] = hold_q[7:0];
        4'h8:    unit_read[u] = hold_q[15:8];
        default: unit_read[u] = '0;
      endcase
    end

    assign unit_work[u] = {enable_q, outside_q, kind_q, group_q, low_q, high_q, hysteresis_q, hold_q};
  end

  // COMMIT, RING SIDE
  sync_2ff u_commit_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  assign commit_write = write && (address == ADDR_COMMIT);
  assign commit_busy  = commit_toggle_q ^ commit_ack_sync;
  assign commit_start = (commit_write || commit_queued_q) && !commit_busy;

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      commit_toggle_q     <= 1'b0;
      commit_queued_q     <= 1'b0;
      commit_queued_arm_q <= 1'b0;
    end else if (commit_start) begin
      commit_toggle_q     <= !commit_toggle_q;
      commit_queued_q     <= 1'b0;
      commit_queued_arm_q <= 1'b0;
    end else if (commit_write) begin
      commit_queued_q     <= 1'b1;
      commit_queued_arm_q <= commit_queued_arm_q || write_data[0];
    end
  end

  assign post_clamped = (global_work_q.post_count > POST_MAX) ? POST_MAX
                                                               : global_work_q.post_count;

  // The transfer register has no reset, so that a ring reset cannot change
  // it under a load that the sample side may already have started.
  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      cfg_xfer_global_q            <= global_work_q;
      cfg_xfer_global_q.post_count <= post_clamped;
      cfg_xfer_arm_q               <= commit_queued_arm_q || (commit_write && write_data[0]);
    end
  end

  // The units' transfer registers are clocked through two gates a unit, open
  // when a COMMIT can start, without the frame term of write. commit_start
  // still selects the next state.
  assign commit_gate_open = ((write_armed && (address == ADDR_COMMIT)) || commit_queued_q) && !commit_busy;

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_xfer
    logic        window_clk;
    logic        qualify_clk;
    logic [37:0] cfg_xfer_window_q;     // enable, outside, kind, group, low, high
    logic [31:0] cfg_xfer_qualify_q;    // hysteresis, hold

    clock_gate u_window_gate (
      .clk         (ring_clk),
      .enable      (commit_gate_open),
      .test_enable (test_mode),
      .gated_clk   (window_clk)
    );

    clock_gate u_qualify_gate (
      .clk         (ring_clk),
      .enable      (commit_gate_open),
      .test_enable (test_mode),
      .gated_clk   (qualify_clk)
    );

    always_ff @(posedge window_clk) begin
      if (commit_start) begin
        cfg_xfer_window_q <= unit_work[u][69:32];
      end
    end

    always_ff @(posedge qualify_clk) begin
      if (commit_start) begin
        cfg_xfer_qualify_q <= unit_work[u][31:0];
      end
    end

    assign cfg_xfer_unit[u] = {cfg_xfer_window_q, cfg_xfer_qualify_q};
  end

  assign commit_toggle   = commit_toggle_q;
  assign cfg_xfer_global = cfg_xfer_global_q;
  assign cfg_xfer_arm    = cfg_xfer_arm_q;

  // SNAPSHOT, RING SIDE
  sync_2ff u_snapshot_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_write = write && (address == ADDR_SNAPSHOT);
  assign snapshot_busy  = snapshot_toggle_q ^ snapshot_ack_sync;
  assign snapshot_end   = snapshot_pending_q && !snapshot_busy;
  assign snapshot_start = (snapshot_write || snapshot_queued_q) && !snapshot_busy;

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      snapshot_toggle_q  <= 1'b0;
      snapshot_queued_q  <= 1'b0;
      snapshot_pending_q <= 1'b0;
    end else begin
      snapshot_pending_q <= snapshot_start || (snapshot_pending_q && snapshot_busy);
      if (snapshot_start) begin
        snapshot_toggle_q <= !snapshot_toggle_q;
        snapshot_queued_q <= 1'b0;
      end else if (snapshot_write) begin
        snapshot_queued_q <= 1'b1;
      end
    end
  end

  // The ring side's status copy is clocked through five gates, open in the
  // cycle that ends a SNAPSHOT and during reset. The load still goes through
  // snapshot_end at each D input, where the crossing's qualifier is expected.
  logic [4:0] status_clk;
  logic       status_gate_open;

  assign status_gate_open = snapshot_end || !ring_rst_seen_n;

  for (genvar g = 0; g < 5; g++) begin : g_status_gate
    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (status_gate_open),
      .test_enable (test_mode),
      .gated_clk   (status_clk[g])
    );
  end

  always_ff @(posedge status_clk[0] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring_state_q <= '0;
      status_ring_index_q <= '0;
    end else if (snapshot_end) begin
      status_ring_state_q <= status_xfer_state;
      status_ring_index_q <= status_xfer_index;
    end
  end

  always_ff @(posedge status_clk[1] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring_estimate_q <= '0;
    end else if (snapshot_end) begin
      status_ring_estimate_q <= status_xfer_estimate;
    end
  end

  always_ff @(posedge status_clk[2] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring_drift_q <= '0;
    end else if (snapshot_end) begin
      status_ring_drift_q <= status_xfer_drift;
    end
  end

  always_ff @(posedge status_clk[3] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring_lost_low_q <= '0;
    end else if (snapshot_end) begin
      status_ring_lost_low_q <= status_xfer_lost[NUM_UNITS/2-1:0];
    end
  end

  always_ff @(posedge status_clk[4] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring_lost_high_q <= '0;
    end else if (snapshot_end) begin
      status_ring_lost_high_q <= status_xfer_lost[NUM_UNITS-1:NUM_UNITS/2];
    end
  end

  assign status_ring_lost = {status_ring_lost_high_q, status_ring_lost_low_q};

  assign snapshot_toggle = snapshot_toggle_q;

  // READBACK
  always_comb begin
    read_data = '0;
    case (address)
      ADDR_ID:           read_data = BLOCK_ID;
      ADDR_UNITS:        read_data = 8'(NUM_UNITS);
      ADDR_SNAPSHOT:     read_data = {5'd0, !sample_rst_seen_n, snapshot_busy || snapshot_queued_q,
                                      commit_busy || commit_queued_q};
      ADDR_LOOP_CTRL:    read_data = {5'd0, global_work_q.squelch_hold, global_work_q.overrange_hold,
                                      global_work_q.loop_hold};
      ADDR_LOOP_GAIN:    read_data = {global_work_q.gain_k2, global_work_q.gain_k1};
      ADDR_HOP_LOW:      read_data = global_work_q.hop_threshold[7:0];
      ADDR_HOP_HIGH:     read_data = global_work_q.hop_threshold[15:8];
      ADDR_SQUELCH_LOW:  read_data = global_work_q.squelch[7:0];
      ADDR_SQUELCH_HIGH: read_data = global_work_q.squelch[15:8];
      ADDR_MASK_LOW:     read_data = global_work_q.trig_mask[7:0];
      ADDR_MASK_HIGH:    read_data = {4'd0, global_work_q.trig_mask[11:8]};
      ADDR_POST_LOW:     read_data = global_work_q.post_count[7:0];
      ADDR_POST_HIGH:    read_data = {3'd0, global_work_q.post_count[12:8]};
      ADDR_CAP_STATE:    read_data = {5'd0, status_ring_state_q};
      ADDR_INDEX_LOW:    read_data = status_ring_index_q[7:0];
      ADDR_INDEX_HIGH:   read_data = {3'd0, status_ring_index_q[12:8]};
      ADDR_FE_0:         read_data = status_ring_estimate_q[7:0];
      ADDR_FE_1:         read_data = status_ring_estimate_q[15:8];
      ADDR_FE_2:         read_data = status_ring_estimate_q[23:16];
      ADDR_DRIFT_0:      read_data = status_ring_drift_q[7:0];
      ADDR_DRIFT_1:      read_data = status_ring_drift_q[15:8];
      ADDR_DRIFT_2:      read_data = status_ring_drift_q[23:16];
      default: ;
    endcase
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (address == {PAGE_LOST, 4'(u)}) begin
        read_data = status_ring_lost[u];
      end
      if (unit_space && (unit_page == 4'(u))) begin
        read_data = unit_read[u];
      end
    end
  end

endmodule
