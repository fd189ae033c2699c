// Directed testbench of the transfer load terms under resets at random points of the clk cycle.
`timescale 1ns/1ps
module reset_terms_tb;
  import fmtrig_tb_pkg::*;

  localparam real CLK_PERIOD_NS  = 8.51;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RELEASE_NS     = 0.2;      // clock to output of the chip's reset register
  localparam int  PRINT_LIMIT    = 2;        // lines printed for each term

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
  localparam int TERMS = 17;

  string term_name [TERMS] = '{
    "u_config_shadow.load_allowed",
    "u_config_shadow.follow_toggles",
    "u_config_shadow.load_defaults",
    "u_config_shadow.commit_load",
    "u_config_shadow.snapshot_load",
    "u_config_shadow.commit_gate_open",
    "u_config_shadow.snapshot_gate_open",
    "u_config_shadow.arm",
    "u_config_shadow.lost_clear",
    "u_event_reporter.slot_gate_open",
    "u_event_reporter.buffer_gate_open",
    "u_ring_regs.unit_window_open",
    "u_ring_regs.unit_qualify_open",
    "u_ring_regs.status_gate_open",
    "u_ring_regs.read_data",
    "u_ring_regs.commit_start",
    "u_ring_regs.snapshot_start"
  };

  bit term_on_ring [TERMS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};

  int  term_changes [TERMS];
  int  term_faults [TERMS];
  int  changes_checked = 0;
  int  faults = 0;
  int  printed = 0;
  bit  checks_on = 1'b0;

  initial begin
    for (int t = 0; t < TERMS; t++) begin
      term_changes[t] = 0;
      term_faults[t]  = 0;
    end
  end

  // A change is legal only in the time step of a rising edge of the term's
  // own clock. The edge recorders run in the active region of that step,
  // ahead of every register update, so they are current here.
  task automatic check_term(input int t);
    realtime last_edge;
    string   clock_name;
    string   cause;
    if (checks_on) begin
      changes_checked++;
      term_changes[t]++;
      last_edge  = term_on_ring[t] ? last_ring_edge : last_clk_edge;
      clock_name = term_on_ring[t] ? "ring_clk" : "clk";
      if ($realtime != last_edge) begin
        faults++;
        term_faults[t]++;
        cause = "";
        if ($realtime == rst_fall_time && $realtime == ring_rst_fall_time) begin
          cause = " (rst_n and ring_rst_n asserted)";
        end else if ($realtime == rst_fall_time) begin
          cause = " (rst_n asserted)";
        end else if ($realtime == ring_rst_fall_time) begin
          cause = " (ring_rst_n asserted)";
        end
        if (term_faults[t] <= PRINT_LIMIT) begin
          $display("BENCH FAIL %s changed at %.3f ns, %.3f ns after the last %s edge%s",
                   term_name[t], $realtime, $realtime - last_edge, clock_name, cause);
          printed++;
        end
      end
    end
  endtask

  always @(dut.u_config_shadow.load_allowed)       check_term(0);
  always @(dut.u_config_shadow.follow_toggles)     check_term(1);
  always @(dut.u_config_shadow.load_defaults)      check_term(2);
  always @(dut.u_config_shadow.commit_load)        check_term(3);
  always @(dut.u_config_shadow.snapshot_load)      check_term(4);
  always @(dut.u_config_shadow.commit_gate_open)   check_term(5);
  always @(dut.u_config_shadow.snapshot_gate_open) check_term(6);
  always @(dut.u_config_shadow.arm)                check_term(7);
  always @(dut.u_config_shadow.lost_clear)         check_term(8);
  always @(dut.u_event_reporter.slot_gate_open)    check_term(9);
  always @(dut.u_event_reporter.buffer_gate_open)  check_term(10);
  always @(dut.u_ring_regs.unit_window_open)       check_term(11);
  always @(dut.u_ring_regs.unit_qualify_open)      check_term(12);
  always @(dut.u_ring_regs.status_gate_open)       check_term(13);
  always @(dut.u_ring_regs.read_data)              check_term(14);
  always @(dut.u_ring_regs.commit_start)           check_term(15);
  always @(dut.u_ring_regs.snapshot_start)         check_term(16);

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
    $display("reset events %0d: rst_n alone %0d, ring_rst_n alone %0d, both %0d, ring phase %.3f ns",
             reset_events, rst_alone, ring_alone, both_resets, ring_phase_ns);
    for (int t = 0; t < TERMS; t++) begin
      string clock_name;
      string note;
      clock_name = term_on_ring[t] ? "ring_clk" : "clk";
      note       = (term_changes[t] == 0) ? ", never changed" : "";
      $display("term %-36s %5d changes, %4d away from a %s edge%s", term_name[t], term_changes[t],
               term_faults[t], clock_name, note);
    end
    $display("FIGURE reset_events %0d", reset_events);
    $display("FIGURE term_changes %0d", changes_checked);
    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      if (faults > printed) begin
        $display("%0d more changes away from an edge not printed", faults - printed);
      end
      $display("BENCH FAIL %0d term changes away from their clock edge", faults);
    end
    $finish;
  end

endmodule
