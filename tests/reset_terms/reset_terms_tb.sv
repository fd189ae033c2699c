// Directed testbench of the transfer load terms under resets at random points of the clk cycle.
`timescale 1ns/1ps
module reset_terms_tb;
  import fmtrig_tb_pkg::*;

  localparam real CLK_PERIOD_NS  = 8.51;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RELEASE_NS     = 0.2;      // clock to output of the chip's reset register
  localparam int  PRINT_LIMIT    = 2;        // lines printed for each term and check

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // DUT PORTS
  logic [15:0] iq_i          = '0;
  logic [15:0] iq_q          = '0;
  logic        iq_valid      = 1'b0;
  logic        iq_ovr        = 1'b0;
  logic        trig_out;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        evt_ready     = 1'b0;
  logic        rd_valid;
  logic        rd_last;
  logic [31:0] rd_data;
  logic        rd_ready      = 1'b0;
  logic [7:0]  ring_in       = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  fmtrig dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .iq_i           (iq_i),
    .iq_q           (iq_q),
    .iq_valid       (iq_valid),
    .iq_ovr         (iq_ovr),
    .trig_out       (trig_out),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_ready      (evt_ready),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_data        (rd_data),
    .rd_ready       (rd_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts at a random phase for each seed. The first draw
  // after seeding is skipped, because it moves little from seed to seed.
  int  seed;
  real ring_phase_ns;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($urandom);
    ring_phase_ns = real'($urandom % 40000) / 1000.0;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // EDGE TIMES
  realtime last_clk_edge       = 0.0;
  realtime last_ring_edge      = 0.0;
  realtime rst_fall_time       = -1.0;
  realtime ring_rst_fall_time  = -1.0;
  int      clk_edges           = 0;
  int      ring_edges          = 0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    clk_edges++;
  end

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
    ring_edges++;
  end

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(negedge ring_rst_n) ring_rst_fall_time = $realtime;

  // WATCHED TERMS
  // A term may change only in the time step of a rising edge of its own
  // clock. The exceptions below are changes in the time step in which a
  // reset asserts, and only where everything the term feeds is cleared by
  // that same reset. A clock gate enable may only fall there, since a rise
  // inside a cycle would clip the gated clock. For a vector, a change in
  // which any bit rises counts as a rise.
  typedef enum int {
    ALLOW_NONE,
    ALLOW_RING,         // any change as ring_rst_n asserts
    ALLOW_RST_FALL,     // a fall as rst_n asserts
    ALLOW_RING_FALL     // a fall as ring_rst_n asserts
  } allowance_t;

  localparam int TERMS = 26;

  string      term_name [TERMS];
  bit         term_on_ring [TERMS];
  allowance_t term_allowance [TERMS];

  task automatic set_term(input int t, input string name, input bit on_ring, input allowance_t allowance);
    term_name[t]      = name;
    term_on_ring[t]   = on_ring;
    term_allowance[t] = allowance;
  endtask

  initial begin
    // Sample load control and the copies it reads
    set_term(0,  "u_config_shadow.load_allowed",       1'b0, ALLOW_NONE);
    set_term(1,  "u_config_shadow.follow_toggles",     1'b0, ALLOW_NONE);
    set_term(2,  "u_config_shadow.load_defaults",      1'b0, ALLOW_NONE);
    set_term(3,  "u_config_shadow.commit_load",        1'b0, ALLOW_NONE);
    set_term(4,  "u_config_shadow.snapshot_load",      1'b0, ALLOW_NONE);
    set_term(5,  "u_config_shadow.commit_gate_open",   1'b0, ALLOW_NONE);
    set_term(6,  "u_config_shadow.snapshot_gate_open", 1'b0, ALLOW_NONE);
    set_term(7,  "u_config_shadow.lost_clear",         1'b0, ALLOW_NONE);
    set_term(8,  "u_config_shadow.rst_seen_n",         1'b0, ALLOW_NONE);
    set_term(9,  "u_config_shadow.ring_rst_seen_n",    1'b0, ALLOW_NONE);
    set_term(10, "u_config_shadow.commit_seen_q",      1'b0, ALLOW_NONE);
    set_term(11, "u_config_shadow.snapshot_seen_q",    1'b0, ALLOW_NONE);

    // arm falls with commit_loaded_q, which rst_n clears, and it feeds only
    // the capture control, which rst_n clears as well
    set_term(12, "u_config_shadow.arm",                1'b0, ALLOW_RST_FALL);

    // Reporter gates. Both enables follow arrival, pending and valid
    // registers that rst_n clears, and so does every register behind the
    // gates. The reset opens them only through its copy, at a clk edge.
    set_term(13, "u_event_reporter.slot_gate_open",    1'b0, ALLOW_RST_FALL);
    set_term(14, "u_event_reporter.buffer_gate_open",  1'b0, ALLOW_RST_FALL);
    set_term(15, "u_event_reporter.rst_seen_n",        1'b0, ALLOW_NONE);

    // Working register gates. write_armed comes from the ring node, which
    // ring_rst_n clears, as it clears the gated registers. The reset opens
    // them only through its copy, at a ring_clk edge.
    set_term(16, "u_ring_regs.unit_window_open",       1'b1, ALLOW_RING_FALL);
    set_term(17, "u_ring_regs.unit_qualify_open",      1'b1, ALLOW_RING_FALL);
    set_term(18, "u_ring_regs.status_gate_open",       1'b1, ALLOW_NONE);

    // The readback feeds only the ring node, which ring_rst_n clears. Its
    // SAMPLE_RESET bit must come from the copy, so never at rst_n.
    set_term(19, "u_ring_regs.read_data",              1'b1, ALLOW_RING);

    // A start is cut as ring_rst_n asserts, because the ring node's write
    // term falls with it. A start must never appear there.
    set_term(20, "u_ring_regs.commit_start",           1'b1, ALLOW_RING_FALL);
    set_term(21, "u_ring_regs.snapshot_start",         1'b1, ALLOW_RING_FALL);
    set_term(22, "u_ring_regs.commit_gate_open",       1'b1, ALLOW_RING_FALL);

    // Ring handshake reset and the ring side copies
    set_term(23, "u_ring_regs.handshake_rst_n",        1'b1, ALLOW_NONE);
    set_term(24, "u_ring_regs.ring_rst_seen_n",        1'b1, ALLOW_NONE);
    set_term(25, "u_ring_regs.sample_rst_seen_n",      1'b1, ALLOW_NONE);
  end

  // A term is judged once per time step, on its value before and after the
  // step, because a reset can move a term more than once in one step (the
  // readback through the address register and then the register it selects).
  // The step is closed when the term next changes, or at the end of the run.
  logic [31:0] term_value [TERMS];
  logic [31:0] step_start [TERMS];
  realtime     step_time [TERMS];
  bit          step_open [TERMS];
  bit          step_on_edge [TERMS];
  bit          step_at_rst [TERMS];
  bit          step_at_ring [TERMS];
  int          term_changes [TERMS];
  int          term_allowed [TERMS];
  int          term_faults [TERMS];
  int          allowance_used [4];
  int          changes_checked = 0;
  int          faults = 0;
  int          printed = 0;
  bit          checks_on = 1'b0;

  initial begin
    for (int t = 0; t < TERMS; t++) begin
      term_value[t]   = 'x;
      step_time[t]    = -1.0;
      step_open[t]    = 1'b0;
      term_changes[t] = 0;
      term_allowed[t] = 0;
      term_faults[t]  = 0;
    end
    for (int a = 0; a < 4; a++) begin
      allowance_used[a] = 0;
    end
  end

  function automatic string allowance_text(input allowance_t allowance);
    case (allowance)
      ALLOW_RING:      return "at ring_rst_n assertion";
      ALLOW_RST_FALL:  return "falling at rst_n assertion";
      ALLOW_RING_FALL: return "falling at ring_rst_n assertion";
      default:         return "";
    endcase
  endfunction

  task automatic report_fault(input bit show, input string text);
    faults++;
    if (show) begin
      $display("BENCH FAIL %s", text);
      printed++;
    end
  endtask

  task automatic close_step(input int t);
    bit    allowed;
    bit    fell;
    string clock_name;
    string cause;
    if (step_open[t]) begin
      step_open[t] = 1'b0;
      changes_checked++;
      term_changes[t]++;
      fell = !$isunknown(step_start[t]) && !$isunknown(term_value[t]) &&
             (step_start[t] != term_value[t]) && ((~step_start[t] & term_value[t]) == 32'd0);
      case (term_allowance[t])
        ALLOW_RING:      allowed = step_at_ring[t];
        ALLOW_RST_FALL:  allowed = step_at_rst[t] && fell;
        ALLOW_RING_FALL: allowed = step_at_ring[t] && fell;
        default:         allowed = 1'b0;
      endcase
      if (!step_on_edge[t] && allowed) begin
        term_allowed[t]++;
        allowance_used[term_allowance[t]]++;
      end else if (!step_on_edge[t]) begin
        term_faults[t]++;
        clock_name = term_on_ring[t] ? "ring_clk" : "clk";
        cause      = "";
        if (step_at_rst[t] && step_at_ring[t]) begin
          cause = ", rst_n and ring_rst_n asserted";
        end else if (step_at_rst[t]) begin
          cause = ", rst_n asserted";
        end else if (step_at_ring[t]) begin
          cause = ", ring_rst_n asserted";
        end
        if ((term_allowance[t] == ALLOW_RST_FALL || term_allowance[t] == ALLOW_RING_FALL) && !fell) begin
          cause = {cause, ", not a fall"};
        end
        report_fault(term_faults[t] <= PRINT_LIMIT,
                     $sformatf("%s changed from 'h%0h to 'h%0h at %.3f ns, away from a %s edge%s",
                               term_name[t], step_start[t], term_value[t], step_time[t], clock_name,
                               cause));
      end
    end
  endtask

  // The edge and reset recorders run in the active region of their step,
  // ahead of every register update, so they are current when a term moves.
  task automatic note_change(input int t, input logic [31:0] value);
    realtime last_edge;
    if (checks_on && $realtime != step_time[t]) begin
      close_step(t);
      last_edge       = term_on_ring[t] ? last_ring_edge : last_clk_edge;
      step_open[t]    = 1'b1;
      step_time[t]    = $realtime;
      step_start[t]   = term_value[t];
      step_on_edge[t] = ($realtime == last_edge);
      step_at_rst[t]  = ($realtime == rst_fall_time);
      step_at_ring[t] = ($realtime == ring_rst_fall_time);
    end
    term_value[t] = value;
  endtask

  always @(dut.u_config_shadow.load_allowed)       note_change(0,  32'(dut.u_config_shadow.load_allowed));
  always @(dut.u_config_shadow.follow_toggles)     note_change(1,  32'(dut.u_config_shadow.follow_toggles));
  always @(dut.u_config_shadow.load_defaults)      note_change(2,  32'(dut.u_config_shadow.load_defaults));
  always @(dut.u_config_shadow.commit_load)        note_change(3,  32'(dut.u_config_shadow.commit_load));
  always @(dut.u_config_shadow.snapshot_load)      note_change(4,  32'(dut.u_config_shadow.snapshot_load));
  always @(dut.u_config_shadow.commit_gate_open)   note_change(5,  32'(dut.u_config_shadow.commit_gate_open));
  always @(dut.u_config_shadow.snapshot_gate_open) note_change(6,  32'(dut.u_config_shadow.snapshot_gate_open));
  always @(dut.u_config_shadow.lost_clear)         note_change(7,  32'(dut.u_config_shadow.lost_clear));
  always @(dut.u_config_shadow.rst_seen_n)         note_change(8,  32'(dut.u_config_shadow.rst_seen_n));
  always @(dut.u_config_shadow.ring_rst_seen_n)    note_change(9,  32'(dut.u_config_shadow.ring_rst_seen_n));
  always @(dut.u_config_shadow.commit_seen_q)      note_change(10, 32'(dut.u_config_shadow.commit_seen_q));
  always @(dut.u_config_shadow.snapshot_seen_q)    note_change(11, 32'(dut.u_config_shadow.snapshot_seen_q));
  always @(dut.u_config_shadow.arm)                note_change(12, 32'(dut.u_config_shadow.arm));
  always @(dut.u_event_reporter.slot_gate_open)    note_change(13, 32'(dut.u_event_reporter.slot_gate_open));
  always @(dut.u_event_reporter.buffer_gate_open)  note_change(14, 32'(dut.u_event_reporter.buffer_gate_open));
  always @(dut.u_event_reporter.rst_seen_n)        note_change(15, 32'(dut.u_event_reporter.rst_seen_n));
  always @(dut.u_ring_regs.unit_window_open)       note_change(16, 32'(dut.u_ring_regs.unit_window_open));
  always @(dut.u_ring_regs.unit_qualify_open)      note_change(17, 32'(dut.u_ring_regs.unit_qualify_open));
  always @(dut.u_ring_regs.status_gate_open)       note_change(18, 32'(dut.u_ring_regs.status_gate_open));
  always @(dut.u_ring_regs.read_data)              note_change(19, 32'(dut.u_ring_regs.read_data));
  always @(dut.u_ring_regs.commit_start)           note_change(20, 32'(dut.u_ring_regs.commit_start));
  always @(dut.u_ring_regs.snapshot_start)         note_change(21, 32'(dut.u_ring_regs.snapshot_start));
  always @(dut.u_ring_regs.commit_gate_open)       note_change(22, 32'(dut.u_ring_regs.commit_gate_open));
  always @(dut.u_ring_regs.handshake_rst_n)        note_change(23, 32'(dut.u_ring_regs.handshake_rst_n));
  always @(dut.u_ring_regs.ring_rst_seen_n)        note_change(24, 32'(dut.u_ring_regs.ring_rst_seen_n));
  always @(dut.u_ring_regs.sample_rst_seen_n)      note_change(25, 32'(dut.u_ring_regs.sample_rst_seen_n));

  // TOGGLE ORDER ON THE SAMPLE SIDE
  // A toggle change that the ring side makes at or after a ring_rst_n
  // assertion may reach the sample side's third register no earlier than
  // the clk edge at which the reset's copy goes low. A change made at an
  // earlier ring_clk edge is a transfer under way, and may load whole while
  // the copy is still high. The copy can fall at the same edge as the
  // toggle, so the check waits 1 ps for the edge's registers.
  localparam int COMMIT   = 0;
  localparam int SNAPSHOT = 1;

  realtime ring_rst_rise_time = -1.0;
  realtime ring_copy_fall_time = -1.0;
  realtime toggle_latest [2][2];      // by toggle and value
  realtime toggle_previous [2][2];
  int      under_way_loaded = 0;
  int      under_way_dropped = 0;
  int      in_reset_after_copy = 0;
  int      order_faults = 0;
  int      load_checks = 0;
  int      load_faults = 0;

  initial begin
    for (int k = 0; k < 2; k++) begin
      for (int v = 0; v < 2; v++) begin
        toggle_latest[k][v]   = -1.0;
        toggle_previous[k][v] = -1.0;
      end
    end
  end

  always @(posedge ring_rst_n) ring_rst_rise_time = $realtime;
  always @(negedge dut.u_config_shadow.ring_rst_seen_n) ring_copy_fall_time = $realtime;

  task automatic note_toggle(input int k, input logic value);
    if (!$isunknown(value)) begin
      toggle_previous[k][value] = toggle_latest[k][value];
      toggle_latest[k][value]   = $realtime;
    end
  endtask

  always @(dut.u_ring_regs.commit_toggle_q)   note_toggle(COMMIT, dut.u_ring_regs.commit_toggle_q);
  always @(dut.u_ring_regs.snapshot_toggle_q) note_toggle(SNAPSHOT, dut.u_ring_regs.snapshot_toggle_q);

  task automatic check_toggle_order(input int k, input string name, input logic value);
    realtime seen_time;
    realtime made_time;
    realtime assert_time;
    bit      copy_shown;
    bit      in_reset;
    bit      loaded;
    seen_time   = $realtime;
    assert_time = ring_rst_fall_time;
    if (!checks_on || $isunknown(value) || assert_time < 0.0 || seen_time <= assert_time) begin
      return;
    end

    // Ring side change carried by this one
    made_time = toggle_latest[k][value];
    if (made_time >= seen_time) begin
      made_time = toggle_previous[k][value];
    end
    in_reset = made_time >= assert_time && (ring_rst_rise_time < assert_time || made_time < ring_rst_rise_time);

    #0.001;
    copy_shown = ring_copy_fall_time >= assert_time && ring_copy_fall_time <= seen_time;

    if (made_time >= assert_time && !copy_shown) begin
      order_faults++;
      report_fault(order_faults <= PRINT_LIMIT,
                   $sformatf("toggle change seen before the ring reset's copy: %s to %b at %.3f ns, made at %.3f ns, ring_rst_n asserted at %.3f ns",
                             name, value, seen_time, made_time, assert_time));
    end else if (made_time < assert_time && !copy_shown) begin
      // The load, if any, is at the next clk edge
      @(posedge clk);
      loaded = (k == COMMIT) ? dut.u_config_shadow.commit_load : dut.u_config_shadow.snapshot_load;
      if (loaded) begin
        under_way_loaded++;
      end else begin
        under_way_dropped++;
      end
    end else if (in_reset && copy_shown) begin
      in_reset_after_copy++;
    end
  endtask

  always @(dut.u_config_shadow.commit_seen_q)
    check_toggle_order(COMMIT, "u_config_shadow.commit_seen_q", dut.u_config_shadow.commit_seen_q);
  always @(dut.u_config_shadow.snapshot_seen_q)
    check_toggle_order(SNAPSHOT, "u_config_shadow.snapshot_seen_q", dut.u_config_shadow.snapshot_seen_q);

  // No load while the ring reset's copy is low
  always @(posedge clk) begin
    if (checks_on && dut.u_config_shadow.ring_rst_seen_n === 1'b0) begin
      load_checks++;
      if (dut.u_config_shadow.commit_load === 1'b1 || dut.u_config_shadow.snapshot_load === 1'b1) begin
        load_faults++;
        report_fault(load_faults <= PRINT_LIMIT,
                     $sformatf("load at %.3f ns with u_config_shadow.ring_rst_seen_n low (commit_load %b, snapshot_load %b)",
                               $realtime, dut.u_config_shadow.commit_load, dut.u_config_shadow.snapshot_load));
      end
    end
  end

  // SAMPLE STREAM
  // Inputs change in the time step of their clock's rising edge, as from an
  // upstream register without delay. A term that follows a port then moves
  // on an edge too, so every change away from an edge is the work of a reset.
  always @(posedge clk) begin
    iq_valid  <= ($urandom % 5) != 0;
    iq_i      <= 16'($urandom);
    iq_q      <= 16'($urandom);
    evt_ready <= $urandom % 2;
    rd_ready  <= ($urandom % 4) != 0;
  end

  // RING TRAFFIC
  localparam logic [7:0] HEADER_WRITE = 8'h00;
  localparam logic [7:0] HEADER_READ  = 8'h20;

  event transfer_sent;

  task automatic send_packet(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
    @(posedge ring_clk);
    ring_in       <= header;
    ring_in_frame <= 1'b1;
    @(posedge ring_clk);
    ring_in       <= address;
    @(posedge ring_clk);
    ring_in       <= data;
    @(posedge ring_clk);
    ring_in       <= 8'h00;
    ring_in_frame <= 1'b0;
  endtask

  // Units 0 and 1 fire on entry into a narrow frequency window, so that
  // slots, lost counts and snapshots of them see traffic.
  task automatic write_unit_setup();
    int unit;
    unit = $urandom % 2;
    case ($urandom % 5)
      0: send_packet(HEADER_WRITE, unit_addr(unit, 0), unit ? 8'h11 : 8'h01);
      1: send_packet(HEADER_WRITE, unit_addr(unit, 1), 8'h00);
      2: send_packet(HEADER_WRITE, unit_addr(unit, 2), 8'h00);
      3: send_packet(HEADER_WRITE, unit_addr(unit, 3), 8'h00);
      default: send_packet(HEADER_WRITE, unit_addr(unit, 4), 8'h20);
    endcase
  endtask

  task automatic traffic_step();
    int choice;
    choice = $urandom % 100;
    if (choice < 15) begin
      write_unit_setup();
    end else if (choice < 25) begin
      send_packet(HEADER_WRITE, unit_addr(2 + $urandom % 6, 5 + $urandom % 4), 8'($urandom));
    end else if (choice < 30) begin
      send_packet(HEADER_WRITE, ADDR_POST, 8'($urandom));
    end else if (choice < 55) begin
      send_packet(HEADER_WRITE, ADDR_COMMIT, 8'($urandom % 2));
      -> transfer_sent;
    end else if (choice < 75) begin
      send_packet(HEADER_WRITE, ADDR_SNAPSHOT, 8'h00);
      -> transfer_sent;
    end else if (choice < 90) begin
      send_packet(HEADER_READ, ADDR_SNAPSHOT, 8'h00);
    end else if (choice < 95) begin
      send_packet(HEADER_READ, ADDR_LOST + 8'($urandom % 2), 8'h00);
    end else begin
      send_packet(HEADER_READ, unit_addr($urandom % 2, $urandom % 9), 8'h00);
    end
  endtask

  bit traffic_on = 1'b0;

  initial begin
    wait (traffic_on);
    forever begin
      traffic_step();
      repeat ($urandom % 3) @(posedge ring_clk);
    end
  end

  // RESETS
  // Each reset falls at a random point of the clk cycle. A quarter of them
  // fall within 400 ps before a rising edge, the case that can load a
  // register in part, and some within 300 ps after one.
  int reset_events = 0;
  int rst_alone    = 0;
  int ring_alone   = 0;
  int both_resets  = 0;

  task automatic wait_clk_point();
    int choice;
    int offset_ps;
    int period_ps;
    period_ps = int'(CLK_PERIOD_NS * 1000.0);
    choice    = $urandom % 100;
    if (choice < 25) begin
      offset_ps = period_ps - 1 - ($urandom % 400);
    end else if (choice < 35) begin
      offset_ps = 1 + ($urandom % 300);
    end else begin
      offset_ps = 1 + ($urandom % (period_ps - 1));
    end
    @(posedge clk);
    #(real'(offset_ps) / 1000.0);
  endtask

  task automatic release_rst_n();
    @(posedge clk);
    #(RELEASE_NS);
    rst_n = 1'b1;
  endtask

  task automatic wait_ring_random();
    #(real'($urandom % 40000) / 1000.0);
  endtask

  // Half of the resets are aimed into a COMMIT or SNAPSHOT transfer, up to
  // eight ring cycles after its write.
  task automatic reset_event();
    if ($urandom % 2) begin
      @(transfer_sent);
      #(real'($urandom % 320000) / 1000.0);
    end else begin
      #(400.0 + real'($urandom % 2000000) / 1000.0);
    end
    wait_clk_point();
    reset_events++;

    case ($urandom % 3)
      0: begin
        rst_alone++;
        rst_n = 1'b0;
        repeat (4 + $urandom % 8) @(posedge clk);
        release_rst_n();
      end
      1: begin
        ring_alone++;
        ring_rst_n = 1'b0;
        repeat (5 + $urandom % 4) @(posedge ring_clk);
        wait_ring_random();
        ring_rst_n = 1'b1;
      end
      default: begin
        both_resets++;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (5 + $urandom % 4) @(posedge ring_clk);
        wait_ring_random();
        if ($urandom % 2) begin
          ring_rst_n = 1'b1;
          release_rst_n();
        end else begin
          release_rst_n();
          wait_ring_random();
          ring_rst_n = 1'b1;
        end
      end
    endcase
  endtask

  // RUN
  int events_limit;

  initial begin
    if (!$value$plusargs("events=%d", events_limit)) events_limit = 200;

    // Power-up with both resets low. Checks start once both clocks have run
    // a few cycles, since every term is unknown until its first edge.
    wait (ring_edges >= 4 && clk_edges >= 8);
    checks_on = 1'b1;
    repeat (3) @(posedge ring_clk);
    wait_ring_random();
    ring_rst_n = 1'b1;
    release_rst_n();
    repeat (3) @(posedge ring_clk);
    traffic_on = 1'b1;

    while (reset_events < events_limit) begin
      reset_event();
    end
    #2000.0;

    // SUMMARY
    for (int t = 0; t < TERMS; t++) begin
      close_step(t);
    end
    $display("reset events %0d: rst_n alone %0d, ring_rst_n alone %0d, both %0d, ring phase %.3f ns",
             reset_events, rst_alone, ring_alone, both_resets, ring_phase_ns);
    for (int t = 0; t < TERMS; t++) begin
      string clock_name;
      string note;
      clock_name = term_on_ring[t] ? "ring_clk" : "clk";
      note       = "";
      if (term_allowance[t] != ALLOW_NONE) begin
        note = $sformatf(", %0d allowed %s", term_allowed[t], allowance_text(term_allowance[t]));
      end
      if (term_changes[t] == 0) begin
        note = {note, ", never changed"};
      end
      $display("term %-36s %5d changes, %4d away from a %s edge%s", term_name[t], term_changes[t],
               term_faults[t], clock_name, note);
    end
    $display("toggle order: %0d changes from before a ring_rst_n assertion seen ahead of its copy (%0d loaded, %0d not loaded), %0d made during ring_rst_n and seen after the copy, %0d made at or after the assertion and seen before the copy",
             under_way_loaded + under_way_dropped, under_way_loaded, under_way_dropped, in_reset_after_copy,
             order_faults);
    $display("load check: %0d clk edges with the ring reset's copy low, %0d with a load", load_checks,
             load_faults);
    $display("FIGURE reset_events %0d", reset_events);
    $display("FIGURE term_changes %0d", changes_checked);
    $display("FIGURE allowed_at_ring_rst_n %0d", allowance_used[ALLOW_RING]);
    $display("FIGURE allowed_falls_at_rst_n %0d", allowance_used[ALLOW_RST_FALL]);
    $display("FIGURE allowed_falls_at_ring_rst_n %0d", allowance_used[ALLOW_RING_FALL]);
    $display("FIGURE toggles_under_way_loaded %0d", under_way_loaded);
    $display("FIGURE toggles_after_copy %0d", in_reset_after_copy);
    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      if (faults > printed) begin
        $display("%0d more faults not printed", faults - printed);
      end
      $display("BENCH FAIL %0d faults: %0d term changes away from their clock edge, %0d toggle changes before the ring reset's copy, %0d loads with the copy low",
               faults, faults - order_faults - load_faults, order_faults, load_faults);
    end
    $finish;
  end

endmodule
