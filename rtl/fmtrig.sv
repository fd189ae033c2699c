// FM/PM trigger block of one receive channel.
module fmtrig
  import fmtrig_pkg::*;
#(
  parameter int NUM_UNITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  input  logic        iq_valid,
  input  logic        iq_ovr,
  output logic        trig_out,
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        evt_ready,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_COPIES = (NUM_UNITS + UNITS_PER_COPY - 1) / UNITS_PER_COPY;

  // RESETS
  logic rst_input_n;         // sample reset on clk: I/Q input and CORDIC
  logic rst_loop_n;          // frequency, loop, fan-out and commit flag
  logic rst_units_n;         // trigger units and combiner
  logic rst_reporter_n;      // event reporter
  logic rst_capture_n;       // capture write control
  logic rst_readout_n;       // readout
  logic ring_rst_sync_n;     // ring reset on ring_clk
  logic ring_rst_clk_n;      // ring reset on clk
  logic rst_ring_n;          // sample reset on ring_clk

  // SAMPLE RESET RELEASE
  // Each region of the sample domain has a synchronizer of its own here.
  // Their inputs are alike, so synthesis merges them into u_rst_sync_capture
  // (specification, Resets). The chip releases rst_n from a register on clk
  // and its recovery into the synchronizer is timed, so both copies of the
  // block leave reset on the same edge.
  reset_sync u_rst_sync_input (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_input_n)
  );

  reset_sync u_rst_sync_loop (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_loop_n)
  );

  reset_sync u_rst_sync_units (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_units_n)
  );

  reset_sync u_rst_sync_reporter (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reporter_n)
  );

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

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  reset_sync u_ring_rst_to_clk (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_clk_n)
  );

  reset_sync u_rst_to_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  // COMMITTED SET
  global_cfg_t                   global_shadow;
  logic [15:0]                   gain_k1_select;           // one-hot loop gains
  logic [15:0]                   gain_k2_select;
  unit_cfg_t [NUM_UNITS-1:0]     unit_shadow;
  logic [NUM_UNITS-1:0]          unit_enable;
  logic [NUM_UNITS-1:0][1:0]     unit_kind;
  logic [NUM_UNITS-1:0][1:0]     unit_group;

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit_cfg
    assign unit_enable[u] = unit_shadow[u].enable;
    assign unit_kind[u]   = unit_shadow[u].kind;
    assign unit_group[u]  = unit_shadow[u].group;
  end

  // INPUT AND CORDIC
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;
  logic        sample_ovr;
  logic [15:0] phase;
  logic [15:0] magnitude;
  logic        cordic_valid;
  logic        cordic_ovr;

  iq_input u_iq_input (
    .clk          (clk),
    .rst_n        (rst_input_n),
    .iq_i         (iq_i),
    .iq_q         (iq_q),
    .iq_valid     (iq_valid),
    .iq_ovr       (iq_ovr),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_ovr   (sample_ovr)
  );

  cordic_vec u_cordic_vec (
    .clk       (clk),
    .rst_n     (rst_input_n),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .in_valid  (sample_valid),
    .in_ovr    (sample_ovr),
    .phase     (phase),
    .magnitude (magnitude),
    .out_valid (cordic_valid),
    .out_ovr   (cordic_ovr)
  );

  // FREQUENCY AND LOOP
  logic [15:0] freq;
  logic        freq_valid;
  logic [15:0] error;
  logic [15:0] residual;
  logic [15:0] step;
  logic        hop;
  logic        loop_valid;
  logic [23:0] estimate;
  logic [23:0] drift;

  freq_diff u_freq_diff (
    .clk       (clk),
    .rst_n     (rst_loop_n),
    .phase     (phase),
    .in_valid  (cordic_valid),
    .freq      (freq),
    .out_valid (freq_valid)
  );

  track_loop u_track_loop (
    .clk           (clk),
    .rst_n         (rst_loop_n),
    .cfg           (global_shadow),
    .gain_k1_select (gain_k1_select),
    .gain_k2_select (gain_k2_select),
    .s10_magnitude (magnitude),
    .s10_valid     (cordic_valid),
    .s10_ovr       (cordic_ovr),
    .freq          (freq),
    .freq_valid    (freq_valid),
    .error         (error),
    .residual      (residual),
    .step          (step),
    .hop           (hop),
    .out_valid     (loop_valid),
    .estimate      (estimate),
    .drift         (drift)
  );

  // FAN-OUT AND TRIGGER UNITS
  logic [NUM_COPIES-1:0][15:0] error_copy;
  logic [NUM_COPIES-1:0][15:0] residual_copy;
  logic [NUM_COPIES-1:0][15:0] step_copy;
  logic [NUM_COPIES-1:0]       hop_copy;
  logic [NUM_COPIES-1:0]       valid_copy;
  logic [NUM_UNITS-1:0]        fire;
  logic [NUM_UNITS-1:0]        hop_seen;
  logic                        trig;

  loop_fanout #(
    .NUM_COPIES (NUM_COPIES)
  ) u_loop_fanout (
    .clk           (clk),
    .rst_n         (rst_loop_n),
    .error         (error),
    .residual      (residual),
    .step          (step),
    .hop           (hop),
    .valid         (loop_valid),
    .error_copy    (error_copy),
    .residual_copy (residual_copy),
    .step_copy     (step_copy),
    .hop_copy      (hop_copy),
    .valid_copy    (valid_copy)
  );

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    trig_unit u_trig_unit (
      .clk       (clk),
      .rst_n     (rst_units_n),
      .test_mode (test_mode),
      .cfg       (unit_shadow[u]),
      .valid     (valid_copy[u / UNITS_PER_COPY]),
      .error     (error_copy[u / UNITS_PER_COPY]),
      .residual  (residual_copy[u / UNITS_PER_COPY]),
      .step      (step_copy[u / UNITS_PER_COPY]),
      .hop       (hop_copy[u / UNITS_PER_COPY]),
      .fire      (fire[u]),
      .hop_seen  (hop_seen[u])
    );
  end

  trig_combiner #(
    .NUM_UNITS (NUM_UNITS)
  ) u_trig_combiner (
    .clk       (clk),
    .rst_n     (rst_units_n),
    .fire      (fire),
    .enable    (unit_enable),
    .trig_mask (global_shadow.trig_mask),
    .trig      (trig)
  );

  assign trig_out = trig;

  // EVENT REPORTER
  logic [NUM_UNITS-1:0][7:0] lost_count;
  logic                      lost_clear;

  event_reporter #(
    .NUM_UNITS (NUM_UNITS)
  ) u_event_reporter (
    .clk        (clk),
    .rst_n      (rst_reporter_n),
    .test_mode  (test_mode),
    .fire       (fire),
    .hop_seen   (hop_seen),
    .enable     (unit_enable),
    .kind       (unit_kind),
    .group      (unit_group),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready),
    .lost_count (lost_count),
    .lost_clear (lost_clear)
  );

  // CAPTURE
  logic                          arm;
  logic                          capture_done;
  logic [2:0]                    capture_state;
`ifdef FMTRIG_COMPACT
  logic [12:0]                   capture_index;
  logic                          read_issue;
  logic [12:0]                   read_index;
  logic                          readout_done;
  logic [BANKS-1:0]              bank_enable;
  logic [CHANNELS-1:0]           bank_write;
  logic [CHANNELS-1:0][9:0]      bank_row;
  logic [BANKS-1:0]              bank_load;
`else
  logic [3:0]                    index_bank;
  logic [8:0]                    index_row;
  logic                          read_issue;
  logic [3:0]                    read_bank;
  logic [8:0]                    read_row;
  logic                          readout_done;
  logic [BANKS-1:0]              bank_enable;
  logic [CHANNELS-1:0]           bank_write;
  logic [CHANNELS-1:0][8:0]      bank_row;
`endif
  logic [CHANNELS-1:0][31:0]     bank_wdata;
  logic [BANKS-1:0][31:0]        bank_rdata;

  capture_ctrl u_capture_ctrl (
    .clk          (clk),
    .rst_n        (rst_capture_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .trig         (trig),
    .arm          (arm),
    .post_count   (global_shadow.post_count),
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
  // Banks 2p and 2p + 1 of pair p face each other across the one channel.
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
  // Banks 0 to 5 face the north channel and banks 6 to 11 the south one.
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

  // READOUT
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
  // BANK ACCESS RULE
  // Assertions only: a bank read is never followed by an access of the same
  // bank in the next cycle, and each bank output register loads exactly two
  // cycles after its bank's read. They hold the two-cycle A_DOUT paths of the
  // SDC to the RTL, in the bench and in the formal check (tests/bank_rule).
  bank_rule u_bank_rule (
    .clk         (clk),
    .rst_n       (rst_readout_n),
    .test_mode   (test_mode),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_load   (bank_load)
  );
`endif

  // RING NODE AND WORKING REGISTERS
  logic                          ring_write;
  logic                          ring_write_armed;
  logic [7:0]                    ring_address;
  logic [7:0]                    ring_write_data;
  logic [7:0]                    ring_read_data;
  logic                          commit_toggle;
  logic                          commit_ack;
  global_cfg_t                   cfg_xfer_global;
  unit_cfg_t [NUM_UNITS-1:0]     cfg_xfer_unit;
  logic                          cfg_xfer_arm;
  logic                          snapshot_toggle;
  logic                          snapshot_ack;
  logic [2:0]                    status_xfer_state;
  logic [12:0]                   status_xfer_index;
  logic [23:0]                   status_xfer_estimate;
  logic [23:0]                   status_xfer_drift;
  logic [NUM_UNITS-1:0][7:0]     status_xfer_lost;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .write          (ring_write),
    .write_armed    (ring_write_armed),
    .address        (ring_address),
    .write_data     (ring_write_data),
    .read_data      (ring_read_data)
  );

  ring_regs #(
    .NUM_UNITS (NUM_UNITS)
  ) u_ring_regs (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .sample_rst_n         (rst_ring_n),
    .test_mode            (test_mode),
    .write                (ring_write),
    .write_armed          (ring_write_armed),
    .address              (ring_address),
    .write_data           (ring_write_data),
    .read_data            (ring_read_data),
    .commit_toggle        (commit_toggle),
    .commit_ack           (commit_ack),
    .cfg_xfer_global      (cfg_xfer_global),
    .cfg_xfer_unit        (cfg_xfer_unit),
    .cfg_xfer_arm         (cfg_xfer_arm),
    .snapshot_toggle      (snapshot_toggle),
    .snapshot_ack         (snapshot_ack),
    .status_xfer_state    (status_xfer_state),
    .status_xfer_index    (status_xfer_index),
    .status_xfer_estimate (status_xfer_estimate),
    .status_xfer_drift    (status_xfer_drift),
    .status_xfer_lost     (status_xfer_lost)
  );

  // SAMPLE SIDE OF THE TRANSFERS
  config_shadow #(
    .NUM_UNITS (NUM_UNITS)
  ) u_config_shadow (
    .clk                  (clk),
    .rst_n                (rst_loop_n),
    .test_mode            (test_mode),
    .ring_rst_n           (ring_rst_clk_n),
    .commit_toggle        (commit_toggle),
    .cfg_xfer_global      (cfg_xfer_global),
    .cfg_xfer_unit        (cfg_xfer_unit),
    .cfg_xfer_arm         (cfg_xfer_arm),
    .commit_ack           (commit_ack),
    .global_shadow        (global_shadow),
    .gain_k1_select       (gain_k1_select),
    .gain_k2_select       (gain_k2_select),
    .unit_shadow          (unit_shadow),
    .arm                  (arm),
    .snapshot_toggle      (snapshot_toggle),
    .snapshot_ack         (snapshot_ack),
    .capture_state        (capture_state),
`ifdef FMTRIG_COMPACT
    .capture_index        (capture_index),
`else
    .capture_index        ({index_bank, index_row}),
`endif
    .estimate             (estimate),
    .drift                (drift),
    .lost_count           (lost_count),
    .lost_clear           (lost_clear),
    .status_xfer_state    (status_xfer_state),
    .status_xfer_index    (status_xfer_index),
    .status_xfer_estimate (status_xfer_estimate),
    .status_xfer_drift    (status_xfer_drift),
    .status_xfer_lost     (status_xfer_lost)
  );

  // SCAN
  // The chains are stitched by the flow, which also drives these outputs.
  assign scan_out = '0;

endmodule
