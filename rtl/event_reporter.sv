// Event reporter with per-unit pending slots, group arbitration and a four-record output buffer.
module event_reporter #(
  parameter int NUM_UNITS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [NUM_UNITS-1:0]      fire,
  input  logic [NUM_UNITS-1:0]      hop_seen,
  input  logic [NUM_UNITS-1:0]      enable,
  input  logic [NUM_UNITS-1:0][1:0] kind,
  input  logic [NUM_UNITS-1:0][1:0] group,
  output logic                      evt_valid,
  output logic [63:0]               evt_data,
  input  logic                      evt_ready,
  output logic [NUM_UNITS-1:0][7:0] lost_count,
  input  logic                      lost_clear
);

  localparam int GROUPS   = 4;
  localparam int DEPTH    = 4;
  localparam int LOST_MAX = 255;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  group;
    logic        hop;
    logic        lost;
    logic [47:0] time_stamp;
  } slot_t;

  typedef struct packed {
    logic [3:0]  unit;
    slot_t       event_slot;
  } record_t;

  logic [23:0]                      time_low_q;
  logic [23:0]                      time_high_q;
  logic                             time_carry_q;
  logic [NUM_UNITS-1:0]             arrival_fire_q;
  logic [NUM_UNITS-1:0]             arrival_hop_q;
  logic [NUM_UNITS-1:0]             pending_q;
  slot_t [NUM_UNITS-1:0]            slot_q;           // assembled from each unit's gated registers
  logic [NUM_UNITS-1:0][7:0]        lost_count_q;
  logic [GROUPS-1:0][NUM_UNITS-1:0] above_last_q;     // units after the last grant, per group
  logic [NUM_UNITS-1:0][NUM_UNITS-1:0] blocked_q;     // [u][v]: pending unit v is served ahead of u
  record_t [DEPTH-1:0]              buffer_q;         // entry 0 is the oldest, assembled from gated registers
  logic [2:0]                       buffer_count_q;
  logic                             evt_valid_q;

  // TIMESTAMP
  // The upper half steps on a carry registered one cycle ahead, so no carry
  // chain spans all 48 bits.
  logic [47:0] time_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_q   <= '0;
      time_high_q  <= '0;
      time_carry_q <= 1'b0;
    end else begin
      time_low_q   <= time_low_q + 24'd1;
      time_carry_q <= time_low_q == 24'hFFFFFE;
      if (time_carry_q) begin
        time_high_q <= time_high_q + 24'd1;
      end
    end
  end

  assign time_stamp = {time_high_q, time_low_q};

  // ARRIVAL
  // A fire from S15 is held here for one cycle, the cycle in which its trigger
  // is on trig_out, so the timestamp taken with it is the count of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_fire_q <= '0;
      arrival_hop_q  <= '0;
    end else begin
      arrival_fire_q <= fire & enable;
      arrival_hop_q  <= hop_seen;
    end
  end

  // ARBITRATION
  // blocked_q[u][v] is set when unit v is pending and is served ahead of unit
  // u, so the winner is found without comparing groups or searching from the
  // last grant. The matrix is only valid in rows of pending units.
  logic                 buffer_space;
  logic [NUM_UNITS-1:0] winner;
  logic [NUM_UNITS-1:0] grant;
  logic                 push;

  // Grants see only the registered count, so a record leaving in this cycle
  // frees its place for the next cycle's grant.
  assign buffer_space = buffer_count_q < 3'(DEPTH);

  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      winner[u] = pending_q[u] & !(|blocked_q[u]);
    end
  end

  assign grant = {NUM_UNITS{buffer_space}} & winner;
  assign push  = buffer_space & (|pending_q);

  // The pointer of the granted group moves to the granted unit
  logic [NUM_UNITS-1:0] above_grant;
  logic [GROUPS-1:0]    group_grant;

  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      above_grant[u] = |(winner & ((NUM_UNITS'(1) << u) - 1'b1));
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_grant[g] = 1'b0;
      for (int u = 0; u < NUM_UNITS; u++) begin
        group_grant[g] = group_grant[g] | (grant[u] & (slot_q[u].group == 2'(g)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_grant[g]) begin
          above_last_q[g] <= above_grant;
        end
      end
    end
  end

  // PRECEDENCE UPDATE
  // Each entry is formed for three cases (row unit granted, column unit
  // granted, neither) and the grant selects one of them. Only a grant in the
  // row unit's next group moves the pointer that orders the pair.
  function automatic logic served_before(logic [NUM_UNITS-1:0] above, int v, int u);
    return (above[v] & !above[u]) | ((above[v] == above[u]) & (v < u));
  endfunction

  logic [NUM_UNITS-1:0][1:0]           kept_group;     // next group unless granted
  logic [NUM_UNITS-1:0]                kept_pending;   // next pending unless granted
  logic [NUM_UNITS-1:0][NUM_UNITS-1:0] blocked_next;

  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      kept_group[u]   = (arrival_fire_q[u] & !pending_q[u]) ? group[u] : slot_q[u].group;
      kept_pending[u] = arrival_fire_q[u] | pending_q[u];
    end

    for (int u = 0; u < NUM_UNITS; u++) begin
      logic [NUM_UNITS-1:0] blocked_row;

      for (int v = 0; v < NUM_UNITS; v++) begin
        logic row_granted;
        logic column_granted;
        logic neither_granted;
        logic moved;
        logic between;
        logic order;

        // Row unit granted, a refill into the same group goes last
        row_granted = arrival_fire_q[u] & kept_pending[v]
                    & ((kept_group[v] < group[u])
                       | ((kept_group[v] == group[u])
                          & ((group[u] == slot_q[u].group) | served_before(above_last_q[group[u]], v, u))));

        // Column unit granted, a refill into the same group goes last
        column_granted = arrival_fire_q[v]
                       & ((group[v] < kept_group[u])
                          | ((group[v] == kept_group[u]) & (kept_group[u] != slot_q[v].group)
                             & served_before(above_last_q[kept_group[u]], v, u)));

        // Another unit granted
        moved   = 1'b0;
        between = 1'b0;
        for (int w = 0; w < NUM_UNITS; w++) begin
          if (w != u && w != v) begin
            logic hit;
            hit   = grant[w] & (slot_q[w].group == kept_group[u]);
            moved = moved | hit;
            if ((v < w && w < u) || (u < w && w < v)) begin
              between = between | hit;
            end
          end
        end
        if (moved) begin
          order = (v < u) ? !between : between;
        end else begin
          order = served_before(above_last_q[kept_group[u]], v, u);
        end
        neither_granted = kept_pending[v]
                        & ((kept_group[v] < kept_group[u]) | ((kept_group[v] == kept_group[u]) & order));

        if (u == v) begin
          blocked_row[v] = 1'b0;
        end else if (grant[u]) begin
          blocked_row[v] = row_granted;
        end else if (grant[v]) begin
          blocked_row[v] = column_granted;
        end else begin
          blocked_row[v] = neither_granted;
        end
      end

      // Icarus takes no element of a two-dimensional packed array with two
      // loop indices on the left, so each row is formed on its own.
      blocked_next[u] = blocked_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_q <= '0;
    end else begin
      blocked_q <= blocked_next;
    end
  end

  // PENDING SLOTS
  logic [NUM_UNITS-1:0] fill;
  logic [NUM_UNITS-1:0] loss;

  assign fill = arrival_fire_q & (~pending_q | grant);
  assign loss = arrival_fire_q & pending_q & ~grant;

  // A unit's slot changes only in a cycle with an arrival, as a fill or as a
  // loss, so the arrival register opens the slot's clock gates. They are also
  // open during reset, so that the registers are cleared by a clock edge when
  // a simulation starts in reset without a falling reset edge. The hold path
  // stays, so that test_mode, which opens every gate, changes no function.
  // The gates take the reset through a copy on clk, because the reset
  // asserts asynchronously and a gate enable must not change inside a cycle.
  logic                 rst_seen_n;
  logic [NUM_UNITS-1:0] slot_gate_open;

  sync_2ff u_rst_copy (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_seen_n)
  );

  assign slot_gate_open = arrival_fire_q | {NUM_UNITS{!rst_seen_n}};

  slot_t [NUM_UNITS-1:0] slot_next;

  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      slot_t slot;
      slot = slot_q[u];
      if (fill[u]) begin
        slot.kind       = kind[u];
        slot.group      = group[u];
        slot.hop        = arrival_hop_q[u];
        slot.lost       = 1'b0;
        slot.time_stamp = time_stamp;
      end else if (loss[u]) begin
        slot.lost = 1'b1;
      end
      slot_next[u] = slot;
    end
  end

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_slot
    logic        low_clk;
    logic        high_clk;
    logic [29:0] slot_low_q;            // kind, group, hop, lost, time_stamp[23:0]
    logic [23:0] slot_high_q;           // time_stamp[47:24]

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (slot_gate_open[u]),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (slot_gate_open[u]),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_low_q <= '0;
      end else begin
        slot_low_q <= {slot_next[u][53:48], slot_next[u][23:0]};
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_high_q <= '0;
      end else begin
        slot_high_q <= slot_next[u][47:24];
      end
    end

    assign slot_q[u] = {slot_low_q[29:24], slot_high_q, slot_low_q[23:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int u = 0; u < NUM_UNITS; u++) begin
        if (fill[u]) begin
          pending_q[u]          <= 1'b1;
        end else if (grant[u]) begin
          pending_q[u]          <= 1'b0;
        end
      end
    end
  end

  // LOST COUNTS
  // A loss in the cycle of a snapshot belongs to the next snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count_q <= '0;
    end else begin
      for (int u = 0; u < NUM_UNITS; u++) begin
        if (lost_clear) begin
          lost_count_q[u] <= 8'(loss[u]);
        end else if (loss[u] && (lost_count_q[u] != 8'(LOST_MAX))) begin
          lost_count_q[u] <= lost_count_q[u] + 8'd1;
        end
      end
    end
  end

  // GRANTED RECORD
  record_t granted_record;

  always_comb begin
    granted_record = '0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      granted_record.unit       = granted_record.unit | ({4{winner[u]}} & 4'(u));
      granted_record.event_slot = granted_record.event_slot | ({$bits(slot_t){winner[u]}} & slot_q[u]);
    end
  end

  // OUTPUT BUFFER
  // The head entry drives evt_data. Both next states of every entry are formed
  // ahead of evt_ready, which then only selects between them.
  record_t [DEPTH-1:0] buffer_hold;
  record_t [DEPTH-1:0] buffer_shift;
  logic    [2:0]       count_hold;
  logic    [2:0]       count_shift;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      buffer_hold[i] = (push && (buffer_count_q == 3'(i))) ? granted_record : buffer_q[i];
    end

    // A full buffer takes no grant, so the last entry is never written on a shift
    for (int i = 0; i < DEPTH - 1; i++) begin
      buffer_shift[i] = (push && (buffer_count_q == 3'(i + 1))) ? granted_record : buffer_q[i + 1];
    end
    buffer_shift[DEPTH-1] = buffer_q[DEPTH-1];

    if (!evt_valid_q) begin
      buffer_shift = buffer_hold;
    end

    count_hold  = buffer_count_q + 3'(push);
    count_shift = count_hold - 3'(evt_valid_q);
  end

  // The entries are clocked through two gates each, open on a grant, while
  // a record waits at the output and during reset. evt_ready arrives late
  // from outside, so it only selects between the two next states and never
  // reaches a gate.
  record_t [DEPTH-1:0] buffer_next;
  logic                buffer_gate_open;

  assign buffer_next      = evt_ready ? buffer_shift : buffer_hold;
  assign buffer_gate_open = push || evt_valid_q || !rst_seen_n;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        low_clk;
    logic        high_clk;
    logic [33:0] entry_low_q;           // unit, kind, group, hop, lost, time_stamp[23:0]
    logic [23:0] entry_high_q;          // time_stamp[47:24]

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (buffer_gate_open),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (buffer_gate_open),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_low_q <= '0;
      end else begin
        entry_low_q <= {buffer_next[i].unit, buffer_next[i].event_slot[53:48], buffer_next[i].event_slot.time_stamp[23:0]};
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_high_q <= '0;
      end else begin
        entry_high_q <= buffer_next[i].event_slot.time_stamp[47:24];
      end
    end

    assign buffer_q[i] = {entry_low_q[33:24], entry_high_q, entry_low_q[23:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
      evt_valid_q    <= 1'b0;
    end else if (evt_ready) begin
      buffer_count_q <= count_shift;
      evt_valid_q    <= count_shift != '0;
    end else begin
      buffer_count_q <= count_hold;
      evt_valid_q    <= count_hold != '0;
    end
  end

  assign evt_valid  = evt_valid_q;
  assign evt_data   = {buffer_q[0].unit, buffer_q[0].event_slot.kind, buffer_q[0].event_slot.group,
                       buffer_q[0].event_slot.hop, buffer_q[0].event_slot.lost, 6'b000000,
                       buffer_q[0].event_slot.time_stamp};
  assign lost_count = lost_count_q;

endmodule
