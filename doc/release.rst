Releases
========

A release of ``fmtrig`` is a commit of this repository. Each holds both
revisions of the block, each built from that commit by ``make``, and from
release 1.5 both memory configurations (``make VARIANT=compact`` for the
compact derivative):

* the base revision, placed and routed by the flow (``make gds final``),
* the ECO revision with the hop hold, made on the base's routed database by
  ``make eco-layout``: from release 1.2 a metal-only change on the base's
  spare cells (``flow/eco_metal.tcl``), before it new cells placed by
  ``flow/eco.tcl``.

GDS, LEF, Liberty, netlists, SPEF and the SDC of each mode and speed grade
are build products and are not committed. ``make views`` and ``make views-eco``
write them from the final databases, as the integration notes describe.
To rebuild a release, check out its commit into an empty folder and run
``make signoff``, which builds both revisions and runs sign-off and every
own check on them.

=======  ==========  ==========================================================
release  commit      change
=======  ==========  ==========================================================
1.0      0bc249c     first release, both revisions signed off
1.1      22e2755     power recovery at unchanged targets, hand-off view fixes
1.2      d83b4b1     spare cells in the base, the hop hold as a metal-only ECO
1.3      628a942     a 125 MHz speed grade of both revisions on the same layouts
1.4      1a2a1f7     area recovery into the outline drawn for 53% starting
                     utilization, at the targets and margins of 1.3
1.5      d086b59     the compact derivative (six 1024x32 SRAMs in a 2:1
                     outline 8.9% smaller), the reset load control of the
                     COMMIT and SNAPSHOT transfers mended, both
                     configurations laid out anew
=======  ==========  ==========================================================

Release 1.5
-----------

Release 1.5 is commit d086b59, which added this section to the
release notes. It adds a compact derivative of the same design and mends
the reset load control of the COMMIT and SNAPSHOT transfers. Both memory
configurations are laid out anew from the RTL of commit a7a3b72, in both
revisions and both speed grades, and all eight sign-off configurations end
SIGNOFF PASS.

The figures come from one ``make signoff SIGNOFF_FLAGS=--record`` of
d086b59 in a clean checkout (run ``signoff_release_clean_1_5_e``,
``runs/signoff_release_clean.rst``): all eight sign-offs SIGNOFF PASS, and
every own check passed on all four layouts. The hand-off views of all four
layouts, with the SDC of both grades, were written from that run's final
databases in a checkout of d086b59.

Extraction (``runs/wire_order_1_5.rst``): OpenROAD's wire ordering, which
its extractor runs first, left net11726 of the released base in two
pieces, and sign-off's parasitics check failed on it in run
``signoff_release_clean_1_5_b``. ``scripts/wire_order_repair.py`` finds
such nets and gives the same wire statements in an order that the ordering
joins. The flow re-encodes them before it writes the final database and
before each extraction, with the same shapes.

Compact derivative:

* One design, two memory configurations: the top stays ``fmtrig``, and
  ``design_compact.json`` defines ``FMTRIG_COMPACT``, which selects six
  1024x32 banks, the bank map (consecutive capture indices in different
  banks), two-cycle bank reads, one more read pipeline stage and a
  nine-word output buffer. ``make VARIANT=compact`` builds it in its own
  folders.
* The derivative's ``A_DOUT`` paths carry a multicycle path of 2 (hold 1).
  The assertions in ``rtl/bank_rule.sv`` run in the bench, and
  ``tests/bank_rule`` proves them, with the readout's one word per cycle,
  by k-induction in CI, where three broken copies fail the proof.
* The outline is the smallest 2:1 outline that leaves 8,000 um2 below 53%
  for the derivative's first netlist: 309 rows, 2,381.40 x 1,190.70 um
  (2.836 mm2 against 3.112 mm2).
* The derivative's hop hold groups are sized from its own mapping, and its
  registers stay ``sg13g2_sdfrbpq_1`` (``runs/compact_1_5.rst``).
* The findings CD-1 to CD-5 of the design review are in its table.

Reset load control (``runs/reset_load_1_5.rst``, RL-1 and RL-2 of the
design review):

* The sample side's load control, the clock gate enables of the event
  reporter and the ring side, and the SAMPLE_RESET readback read two-flop
  copies of the reset levels on their own clock, so a reset that falls
  inside a cycle no longer applies a COMMIT in part.
* The sample side registers each synchronized toggle once more, and the
  ring side's transfer handshake is reset through a copy of ``ring_rst_n``
  on ``ring_clk``, so a toggle changed by a ring reset is never seen before
  the reset. A COMMIT or SNAPSHOT load takes one ``clk`` cycle more.
* ``tests/reset_terms`` applies resets at random points of the cycle and
  fails when a term that loads or gates registers without that reset
  changes away from its clock edge. It fails on the RTL before the change
  and on a broken copy, and runs in CI.
* The SDC leaves the copies out of the synchronizer bound, and the ECO
  splits a net's new spare loads over several buffers and refines its
  binding (trials ``r1``, ``c3``, ``c3eco`` and ``c3eco2``).

Documents: the specification, interface specification and integration
notes now state when two resets count as together, the end of readout, a
queued COMMIT and later writes, the arbiter after reset, the group of a
pending slot, the first sample of a re-enabled unit, when ARM acts, the
read value of COMMIT, when SAMPLE_RESET is set, a frame cut by a ring reset
release, and that the clocks run continuously.

Earlier attempts (``runs/signoff_release_clean.rst``): run
``signoff_release_clean_1_5_a`` of a56a920 (the compact derivative alone,
with the released configuration rebuilt as 1.4) passed its four base
sign-offs and stopped when the disk filled up during the ECO sign-offs.
Run ``signoff_release_clean_1_5_b`` of 81174cd failed the released
configuration's four sign-offs on net11726 alone, and its derivative's
sign-offs were run by hand. Run ``signoff_release_clean_1_5_c`` of 1c77689
passed the derivative's four sign-offs and failed the released base's on
the same net, because sign-off extracts the final database itself. Run
``signoff_release_clean_1_5_d`` of ef88df7, the released configuration
alone, passed its four.

The figures of release 1.5 are in the README and in
``runs/timing_*_1_5_e.rst``.

Release 1.4
-----------

Release 1.4 is commit 1a2a1f7, which added this section to the release
notes. It brings both revisions back under the 53% starting utilization
that the outline was drawn for at the 1.0 freeze: 52.4% (632,133 um2 of
cells at the floorplan) against 54.1% in 1.3, in the same outline, pins,
macro places and power grid, at every target and margin of 1.3 in both
speed grades. The RTL, the function and the locked bench are those of
1.3, and the ECO revision is still a metal-only change on the base's
spares.

Every file that builds or judges the design is as in commit d238137, and
the commits after it change only documents, run records, pictures and the
group labels of the record script ``scripts/area_groups.py``.
Every figure of 1.4 comes from one ``make signoff SIGNOFF_FLAGS=--record``
of d238137 in a clean checkout (run ``signoff_release_clean_1_4_a``,
``runs/signoff_release_clean.rst``), which also wrote the hand-off views of
both revisions with the SDC of both grades.

* The area was measured by unit first (``runs/area_1_4.rst``): flops were
  55% of the cells' area at the floorplan. Mapping the logic with slack for
  area saved nothing (trials ``y2``, ``y3``), so all logic keeps the delay
  mapping, and synthesis changes in two places: every flop maps to
  ``sg13g2_dfrbpq_1``, whose scan twin ``sg13g2_sdfrbpq_1`` is 63.50 um2
  against 68.95 (no register uses an inverted output), and ABC no longer
  buffers or sizes. The RTL stays frozen at 1.3's (23f3610).
* Placement builds each reset net's buffer tree by place, eight loads a
  buffer; the placer's repair had strung them as chains of up to 15
  buffers once ABC's fanout buffers were gone.
* Clock tree: each SRAM's clock hangs on the leaf net of its bank's clock
  gate through three buffers, so that it follows its data registers. A new
  clock balance stage after the post-route repair moves early branches of
  the tree later on the extracted layout, and the hold fix works on that
  stage's extraction, at the slow and fast corners, with up to three delay
  cells an endpoint. The skew of ``clk`` is 0.493 ns at the slow corner
  (1.3: 0.583).
* Spares: the hop hold's groups hold half again the need of the mapping
  redone on the 1.4 netlists; the reserve clusters are 1.3's (AR-5).
* The floorplan check fails above 53.0% starting utilization, with no lower
  bound and no listed band, and CI shows it rejecting the 1.3 report.
* ``make area-by-unit`` writes the area table by unit, and
  ``scripts/area_groups.py`` the standard-cell area by group.
* The findings AR-1 to AR-5 of the design review are in its table.

The figures, and the runs and commits they come from, are in the table of
releases 1.3 and 1.4 below, ``runs/area_1_4.rst``, ``runs/timing_base_1_4.rst``,
``runs/timing_base_125_1_4.rst``, ``runs/timing_eco_1_4.rst``,
``runs/timing_eco_125_1_4.rst``, ``runs/power_1_4.rst`` and
``runs/eco_metal.rst``.

Release 1.3
-----------

Release 1.3 is commit 628a942, which added this section to the release
notes. It adds a 125 MHz speed grade: the same GDS of
each revision is signed off at 8.51 ns (``fmtrig``, ``fmtrig_eco``) and
at 8.0 ns (``fmtrig_125``, ``fmtrig_125_eco``). Its function, pins,
outline, macros and power grid are those of 1.2, the locked bench is
unchanged, and the ECO revision is still a metal-only change on spares.

Every file that builds or judges the design is as in commit da21d4a, and
the commits after it change only documents, run records and pictures.
Every figure of 1.3 comes from one ``make signoff SIGNOFF_FLAGS=--record``
of da21d4a in a clean checkout (run ``signoff_release_clean_1_3_e``,
``runs/signoff_release_clean.rst``), which also wrote the hand-off views of
both revisions with the SDC of both grades.

* One period for each grade: ``SAMPLE_PERIOD_NS``, set by each
  configuration's modes and by the Makefile, gives both modes' SDC the
  sample period and the crossing bound. The 125 MHz configurations include
  the locked 125 MHz limits and have their own design files with ``clk``
  at 8.0 ns. The flow closes at 8.0 ns.
* The failing path classes at 8.0 ns were measured first, with sign-off's
  timing group on the 1.2 layouts, and each RTL fix answers one of them
  (``runs/timing_classes_1_3.rst``, ``runs/rtl_1_3.rst``): six reset
  synchronizers, one for each region of the sample domain; one-hot loop
  gain shadows loaded on the COMMIT load; a precedence matrix arbiter in
  the event reporter; both directions of each CORDIC stage's second
  micro-rotation. The base RTL is frozen at commit 23f3610, and the hop
  hold patch is rebased on it.
* Clock tree: after the tree builder, a branch buffer with a load more
  than 400 um away moves to its loads' centroid when that brings the
  farthest load 100 um nearer, and a register hung on a branch net gets a
  leaf buffer of its own (specification, clocking). The skew at the slow
  corner fell from 0.774 ns in run ``signoff_release_clean_1_3_b`` to
  0.583 ns.
* Spare cells: each reserve cluster has a ``buf_4``, 888 spare logic cells
  and 149 spare flip-flops in all.
* The hold fix stage judges register clock pins at the slow and typical
  corners, sizes up the clock leaves of slow pins before it gives a pin a
  leaf buffer, gives a leaf buffer to a slow pin more than 300 um from its
  leaf in any case, and holds the registers behind a new leaf buffer to a
  wider margin.
* The metal-only ECO proves a changed cone's function before it patches
  one whose support differs from the base; puts the new inputs of a weak
  driver's net whose slew is estimated over 1.4 ns at the slow corner
  behind a spare buffer; then moves a spare input far from a weak driver
  behind a free spare buffer, and base loads behind a fanout buffer when a
  full net would stay over the limit.
* ``make signoff`` runs the two grades' sign-offs of each layout side by
  side, and the views carry the SDC of each mode for both grades.
* The findings SG-1 to SG-5 of the design review are in its table.

The figures, and the runs and commits they come from, are in the table of
releases 1.3 and 1.4 below, ``runs/timing_base_1_3.rst``,
``runs/timing_base_125_1_3.rst``,
``runs/timing_eco_1_3.rst``, ``runs/timing_eco_125_1_3.rst``,
``runs/power_1_3.rst`` and ``runs/eco_metal.rst``.

Release 1.2
-----------

Release 1.2 is commit d83b4b1, which added this section to the release
notes. It puts spare cells into the base and makes the hop hold a
metal-only change on them, so that the chip's base masks no longer wait on
the decision about the hop hold. Its function, pins, outline, macros and
power grid are those of 1.1, and the locked bench is unchanged.

Every file that builds or judges the design is as in commit a3fbd23, and
the commits after it change only documents, run records and two comments
in ``eco/eco_layout.mk``. Every figure
of 1.2 comes from one ``make signoff SIGNOFF_FLAGS=--record`` of a3fbd23 in
a clean checkout (``runs/signoff_release_clean.rst``), which also wrote the
hand-off views of both revisions.

* Spare cells (specification, spare cells): 762 spare logic cells and 147
  spare flip-flops, 3.0% of the logic cells. The hop hold's groups hold
  half again its need of each type, found by mapping its cones onto the
  spare types, and a reserve of clusters on a 140 um grid puts one within
  about 100 um of every register. Each input that an ECO may take has a
  tie cell and an antenna diode of its own. Spare flip-flops are on the
  free clock tree and in their domain's scan chain, with their register's
  synchronized reset where it has one (``runs/spares_base.rst``).
* The hop hold is made by ``flow/eco_metal.tcl`` on the routed base: the
  changed cones mapped onto the spare types and bound to free spares, the
  changed nets routed again, and no cell added, removed, resized or moved.
  Sign-off keeps ``base_layers`` with goals of 0 on cells added, removed
  and moved. The ECO changes Metal1 to Metal5 and Via1 to Via4
  (``runs/eco_metal.rst``).
* Clock tree: the leaves below the clock gates that drive registers only
  are ``sg13g2_buf_4``, as on the free tree.
* A hold fix stage after the post-route repair puts a delay cell on every
  endpoint left under 0.09 ns at the fast corner, and a clock leaf buffer
  beside any register clock pin over 0.24 ns of slew at the slow corner.
* The findings SR-1 to SR-5 of the design review are in its table.

The figures, and the runs and commits they come from, are in the README's
table as it stood at releases 1.2 and 1.3, ``runs/timing_base_1_2.rst``,
``runs/timing_eco_1_2.rst`` and ``runs/power_1_2.rst``.

Release 1.1
-----------

Release 1.1 is commit 22e2755, which added this section to the release
notes.
Every file that builds or judges the design is as in commit afc17ad, and
the commits after it change only documents and run records. A clean
checkout of afc17ad passed ``make signoff`` with every own check
(``runs/signoff_release_clean.rst``); its sign-off record
(``runs/signoff.csv``) comes from ``make signoff SIGNOFF_FLAGS=--record``
in a clean checkout of commit ad99d24, whose design files differ from
afc17ad's only by the reset values of commit f985470, which synthesise to
the same netlist.

Release 1.1 takes the workload power of both revisions down by about a
third, with every target and margin of 1.0 held. Its RTL is that of
commit f985470: the RTL of 1.0 with clock gates on the register groups
that load rarely (commit 01c7091) and the ring side's reset values
written as bit selects (commit f985470). The function, the pins and the
outline are those of 1.0.

* Clock gates: 82 gates of at most 38 registers on the unit shadows and
  status holding registers, the event slots and output buffer, and the
  ring side's unit working, transfer and status registers. Enables come
  from registers only, each group keeps its load condition, and
  ``test_mode`` opens every gate (specification, clock gates).
* Clock tree: leaf buffers are ``sg13g2_buf_4`` in place of
  ``sg13g2_buf_16``, and each gate is placed at the centre of its
  registers before the tree is built.
* Hold: repaired at the tree stage only to zero and away from paths with
  little setup, and on extracted parasitics after routing, setup first.
* Hand-off views: antenna areas on every signal pin of the abstract, and
  Liberty models written without the SDC's port loads. The integration
  notes say that the arcs hold no derate.
* The ECO patch is rebased on the new RTL with its content unchanged.

The figures and the runs and commits they come from are in the README's
table of release 1.2 (commit d83b4b1) and in ``runs/power_base.rst`` and
``runs/power_eco.rst``.

Release 1.0
-----------

Release 1.0 is commit 0bc249c. Its base RTL is the RTL frozen at commit
73ab98e, and its ECO revision is patched into that base. Its sign-off
figures come from these runs:

=========================  ================================  ==============================
run                        base (``fmtrig``)                 ECO (``fmtrig_eco``)
=========================  ================================  ==============================
``signoff run --record``   SIGNOFF PASS, commit 7cebbe1      SIGNOFF PASS, commit 52b75aa
``signoff run --release``  SIGNOFF PASS, commit 52b75aa      SIGNOFF PASS, commit 4dd04ce
own checks                 pass (``runs/closure_base.rst``)  pass (``runs/eco_layout.rst``)
=========================  ================================  ==============================

A clean checkout of commit cd518b6, whose design is that of 0bc249c,
rebuilt both revisions with ``make`` and passed ``make signoff-base`` and
``make signoff-eco`` with every own check
(``runs/signoff_release_clean.rst``). Its power breakdown is in
``runs/power_1_0.rst``.

Release 1.0 builds from its commit as it did. Two later findings apply to
its views: the abstract LEF carries no antenna data, and the base's
Liberty arcs include the SDC's driving cells and port loads, by up to
0.10 ns (integration notes, hand-off views).

Figures of releases 1.3 and 1.4
-------------------------------

This table stood in the README up to release 1.4. Release 1.3 (commit
628a942): every figure of both revisions at both speed grades from one
``make signoff SIGNOFF_FLAGS=--record`` of commit da21d4a in a clean
checkout (run ``signoff_release_clean_1_3_e``). Release 1.4 (commit
1a2a1f7): every figure from one ``make signoff SIGNOFF_FLAGS=--record`` of
commit d238137 in a clean checkout (run ``signoff_release_clean_1_4_a``).
Both runs are in ``runs/signoff_release_clean.rst``. Each layout is signed
off at 8.51 ns (``fmtrig``, ``fmtrig_eco``) and at 8.0 ns (``fmtrig_125``,
``fmtrig_125_eco``). Slacks are sign-off's own unless the row says
otherwise. The figures of 1.2 are in the README as it stood at release 1.3
(commit 628a942).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - base 1.3, 8.51 ns
     - base 1.4, 8.51 ns
     - base 1.3, 8.0 ns
     - base 1.4, 8.0 ns
     - ECO 1.3, 8.51 ns
     - ECO 1.4, 8.51 ns
     - ECO 1.3, 8.0 ns
     - ECO 1.4, 8.0 ns
   * - setup, ``func``, slow corner, 5% OCV
     - >= +0.10 ns at 8.51 ns; >= +0.05 ns at 8.0 ns
     - +0.781 ns
     - +0.778 ns
     - +0.271 ns
     - +0.268 ns
     - +0.775 ns
     - +0.775 ns
     - +0.265 ns
     - +0.265 ns
   * - hold, ``func``, fast corner
     - >= +0.05 ns
     - +0.079 ns
     - +0.071 ns
     - +0.079 ns
     - +0.071 ns
     - +0.078 ns
     - +0.071 ns
     - +0.078 ns
     - +0.071 ns
   * - recovery slow, removal fast
     - at 8.0 ns: recovery >= +0.15 ns base, +0.05 ns ECO; removal >= +0.05 ns
     - +1.127, +0.263 ns
     - +1.518, +0.362 ns
     - +0.617, +0.263 ns
     - +1.008, +0.362 ns
     - +1.100, +0.258 ns
     - +1.515, +0.363 ns
     - +0.590, +0.258 ns
     - +1.005, +0.363 ns
   * - setup and hold, ``shift``
     - >= 0 at 40 ns
     - +6.425 ns, +0.079 ns
     - +6.153 ns, +0.089 ns
     - +5.915 ns, +0.079 ns
     - +5.643 ns, +0.089 ns
     - +5.096 ns, +0.078 ns
     - +6.126 ns, +0.088 ns
     - +4.586 ns, +0.078 ns
     - +5.616 ns, +0.088 ns
   * - worst path into the loop registers, slow
     - >= +0.2 ns at 8.51 ns; >= +0.10 ns at 8.0 ns
     - +0.823 ns
     - +1.146 ns
     - +0.313 ns
     - +0.636 ns
     - +0.775 ns
     - +1.147 ns
     - +0.265 ns
     - +0.637 ns
   * - loop register to loop register, slow (flow's report, same extraction)
     - \ 
     - \ 
     - \ 
     - +0.574 ns
     - +0.908 ns
     - \ 
     - \ 
     - +0.576 ns
     - +0.909 ns
   * - clock insertion delay (``check_clock_tree.py``)
     - <= 3.0 ns
     - 2.645 ns
     - 2.727 ns
     - 2.645 ns
     - 2.727 ns
     - 2.643 ns
     - 2.728 ns
     - 2.643 ns
     - 2.728 ns
   * - clock skew, every corner and mode (``check_clock_tree.py``)
     - <= 0.6 ns
     - 0.583 ns
     - 0.493 ns
     - 0.583 ns
     - 0.493 ns
     - 0.583 ns
     - 0.494 ns
     - 0.583 ns
     - 0.494 ns
   * - slew, capacitance, fanout
     - Liberty's and SDC's
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
   * - throughput
     - 117.5 MS/s; 125 MS/s at 8.0 ns
     - 117.51 MS/s
     - 117.51 MS/s
     - 125.00 MS/s
     - 125.00 MS/s
     - 117.51 MS/s
     - 117.51 MS/s
     - 125.00 MS/s
     - 125.00 MS/s
   * - trigger latency
     - constant, <= 18 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
     - 16 cycles
   * - outline, starting utilization (``floorplan_start.json``)
     - 2:1; 53%
     - 2,494.80 x 1,247.40 um; 54.1% (listed miss)
     - unchanged; 52.4%
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - signal layers
     - Metal1 to Metal5
     - Metal2 to Metal5
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - TopMetal2
     - the chip's
     - no shape
     - no shape
     - no shape
     - no shape
     - no shape
     - no shape
     - no shape
     - no shape
   * - static IR drop
     - <= 3% per rail, shared with the chip
     - 0.09% (1.0 mV)
     - 0.13% (1.5 mV)
     - 0.09% (1.1 mV)
     - 0.13% (1.6 mV)
     - 0.09% (1.0 mV)
     - 0.13% (1.5 mV)
     - 0.09% (1.1 mV)
     - 0.13% (1.6 mV)
   * - power, workload
     - 54.0 mW base, 53.4 mW ECO; at 125 MHz 57.4 and 56.8 mW; 1.4: no more than 1.3
     - 44.5 mW
     - 41.6 mW
     - 47.2 mW
     - 44.1 mW
     - 43.7 mW
     - 40.8 mW
     - 46.4 mW
     - 43.3 mW
   * - DRC, LVS
     - clean, no waiver
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.3%, 98.8%; 27 of 30, 19 of 20
     - 99.3%, 98.8%; 27 of 30, 19 of 20
     - 99.3%, 98.8%; 27 of 30, 19 of 20
     - 99.3%, 98.8%; 27 of 30, 19 of 20
     - 99.3%, 98.8%; 27 of 30, 19 of 20
     - 99.3%, 98.8%; 27 of 30, 19 of 20
     - 99.3%, 98.8%; 27 of 30, 19 of 20
     - 99.3%, 98.8%; 27 of 30, 19 of 20
   * - spare cells
     - the plan's; from 1.4 in counts: reserve clusters by reach, hop hold groups at half again of its need
     - 888 logic, 149 flops
     - 1,036 logic, 150 flops
     - \ 
     - \ 
     - 205 used, 832 left
     - 261 used, 925 left
     - \ 
     - \ 
   * - ECO size
     - about 100 gates and 10 flops, at most 300 cells moved; metal only
     - \ 
     - \ 
     - \ 
     - \ 
     - 21 flops, 153 logic cells and 31 buffers on spares; 0 added, removed or moved
     - 21 flops, 207 logic cells and 33 buffers on spares; 0 added, removed or moved
     - \ 
     - \ 
   * - masks the ECO changes
     - metal and via only
     - \ 
     - \ 
     - \ 
     - \ 
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
     - \ 
     - \ 
   * - cell count
     - about 30,000
     - 32,724 logic cells
     - 32,436 logic cells
     - \ 
     - \ 
     - \ 
     - \ 
     - \ 
     - \ 

At the floorplan (``floorplan_start.json``), 1.4 has 632,133 um2 of
standard cells with flops at their scan flop's area against 682,869 um2 in
1.3, and 32,436 logic cells of the synthesized netlist (buffers and ties
aside) against 32,724, so the core starts at 52.4% against 54.1%. The
first synthesis, with the default ABC mapping, gave 25,609 logic cells at
NUM_UNITS = 8, the delay mapping 30,649 (``runs/place_delay_mapping.rst``),
and the clock gates of release 1.1 took it to 30,792.

The clean-checkout runs of 1.3:

================================  ======================  ==================================================
run                               commit                  result
================================  ======================  ==================================================
``signoff_release_clean_1_3_a``   06a5f2c                 stopped: Icarus could not compile two RTL
                                                          constructs for the four-state reset check
``signoff_release_clean_1_3_b``   d1d978f (RTL 23f3610)   every path class passed at 8.0 ns; failed the own
                                                          clock check (skew 0.774 ns), sign-off's clocks
                                                          check (151.9 ps at typical) and the ECO stage
                                                          (fanout)
``signoff_release_clean_1_3_c``   bd6cff1                 stopped: trial ``q8`` on the same placement failed
                                                          sign-off's clocks check (155 ps at typical)
``signoff_release_clean_1_3_d``   9052dd8                 stopped: trial ``q8beco`` failed sign-off's
                                                          electrical check on one ECO net (3.134 ns at slow)
``signoff_release_clean_1_3_e``   da21d4a                 SIGNOFF PASS of all four configurations and every
                                                          own check, in 149 minutes
================================  ======================  ==================================================

