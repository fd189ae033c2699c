Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it and read only the requirements and the plan. Each finding
came with a failing case. A second set of cases (R-1 to R-5) came from a
later reading of the plan and the requirements. The table keeps every case
that held for the plan, the fix that the specification now carries, and the
bench run or flow run that covers it. Bench runs are named by their
plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The node that performed a ring packet forwarded it with hop count 0,
       so the next copy on the ring performed it again and overwrote read
       data. The two copies could not be configured apart.
     - high
     - A consumed mark in the header, set by the performing node. Other
       nodes forward consumed packets unchanged.
     - ``test=ring`` (the DUT and a second node model in series)
   * - DR-2
     - Only the header carried the frame bit. A reset upstream cut a packet
       after its header, and the next node took 0x00 as address and data
       and wrote register 0.
     - high
     - Frame bit high on all three bytes. A node writes only a frame of
       exactly three bytes.
     - ``test=ring`` (cut and restarted packets), ``test=reset_ring``
   * - DR-3
     - The capture bus left S0 two cycles later while the trigger is known
       at S16, so about 14 samples after the trigger overwrote the oldest,
       and the trigger's position moved with ``iq_valid`` gaps.
     - high
     - The capture stream is the S0 sample delayed by 16 cycles. With
       POST = 0 the triggering sample is the last word written, at a fixed
       readout index.
     - ``case=capture``, ``case=workload`` (every word checked)
   * - DR-4
     - Reads were issued while the output buffer had room, with four reads
       in flight, so words were dropped when ``rd_ready`` stayed low and
       ``rd_last`` moved. The event path had the same loop across the die.
     - high
     - Reads issued against credits into an 8-entry buffer in the east
       strip. The reporter sits beside its output buffer and grants
       against its registered count.
     - ``case=capture`` and ``case=arbitration`` (random and long stalls)
   * - DR-5
     - The unit enable stopped the unit's clock with its fire and hold
       state inside. A unit disabled while firing held ``trig_out`` high,
       and one disabled late in a qualification fired soon after it was
       enabled again.
     - high
     - The gate closes one cycle after the enable falls, and that cycle
       clears the unit. Fires are ANDed with the enable in the combiner
       and the reporter.
     - ``case=enable``
   * - DR-6
     - A reset of one domain alone moved one end of the COMMIT and
       SNAPSHOT toggles, so defaults or a mix of old and new settings were
       loaded into the sample domain.
     - high
     - The COMMIT copies the working registers into a transfer register
       that is never reset. Loads are blocked while either reset is seen,
       and the sample side copies the toggle while it sees the ring reset.
       Defaults are loaded only when both resets are asserted together.
     - ``test=reset_sweep``, ``test=reset_both``, ``test=reset_ring``,
       ``case=reset_sample``
   * - DR-7
     - The loop budget counted flop timing as logic time. The real budget
       is about 7.0 ns and the loop as first listed needed about 7.1 ns of
       gates before wire.
     - high
     - The restructured loop is the baseline. Its slack must be at least
       +0.3 ns at trial placement and +0.2 ns at base sign-off.
     - placed timing report of the loop path (``runs/``)
   * - DR-8
     - The ECO's start condition paired a unit's fire, after its hold
       count, with the hop compare of a later sample, so it never started
       on a real hop.
     - medium
     - A frequency-edge unit registers a hop flag during its
       qualification and reports it in the record. The ECO ANDs it with
       the fire.
     - ``case=units``, ``case=loop`` (HOP bit of each record)
   * - DR-9
     - The ECO's field sits in a ring register, so it needs ``ring_clk``
       flops, a readback change and new crossing endpoints that the plan
       had not budgeted.
     - medium
     - A two-domain ECO budget of about 16 flops, free sites and leaf
       slots near the register file and the loop, crossing constraints
       written by query over the register groups.
     - ECO sign-off (``signoff/fmtrig_eco.toml``: crossings, frozen) and
       the ECO stage's size report, 21 flops of which 10 on ``ring_clk``
       (``runs/eco_layout.rst``)
   * - R-1
     - The planned reload after a sample reset copied the ring's working
       registers, which may hold settings never committed, or the
       defaults after a ring reset.
     - high
     - No reload. The shadow registers and their load control are outside
       the sample reset, so the committed set is kept.
     - ``case=reset_sample``, ``test=reset_both``
   * - R-2
     - A fire register that changed only on valid samples stayed high
       through an ``iq_valid`` gap, so ``trig_out`` widened and the
       reporter saw one event several times.
     - high
     - The fire register is written every cycle and is high for the one
       S15 cycle of the qualifying sample.
     - ``case=units`` (gaps right after fires)
   * - R-3
     - Two copies that release an asynchronous ``rst_n`` through their own
       synchronizers can start their timestamps one cycle apart.
     - medium
     - The chip releases ``rst_n`` synchronously to ``clk``. The SDC gives
       ``rst_n`` an input delay, so its recovery and removal at the
       synchronizer are timed.
     - recovery and removal slack in the sign-off timing reports
   * - R-4
     - Port budgets did not state their reference edge, so either the
       output budget lost the insertion delay or the I/Q hold budget hid
       a chip-level miss.
     - medium
     - Budgets count from the mean arrival of ``clk`` at the port
       registers. The integration notes require the chip to balance the
       block's insertion delay against the downconverter's launch.
     - port budgets in the sign-off timing run, integration notes
   * - R-5
     - A ring write or COMMIT that met a pending load was dropped but
       returned as consumed.
     - high
     - Writes change only the working copy and are never blocked. A
       COMMIT or SNAPSHOT under way is queued one deep, and one that meets
       a sample reset is performed after it.
     - ``test=reset_sweep`` (reset in each cycle of a transfer),
       ``test=ring`` (queued COMMIT)

Release 1.1 power recovery
--------------------------

The plan for release 1.1 (clock gates on the register groups that load
rarely, smaller clock tree buffers, hold repair on extracted parasitics)
was reviewed against the requirements, the plan and the released
specification and scripts before work began. Five faults were found, each
with a failing case, and the plan was corrected for all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - failing case
     - fix
     - covered by
   * - PR-1
     - The event buffer loads on a pop, ``evt_valid && evt_ready``, so
       ``evt_ready`` (4.3 ns outside budget) would reach a clock gate's
       enable, which is sampled ahead of the 232 buffer registers. Its path
       (+0.32 ns in 1.0) would go below the margin.
     - Gate enables come from registers only. The buffer's gates open on
       ``push || evt_valid_q``, and ``evt_ready`` only selects the next
       state. The ring gates leave out ``ring_in_frame`` likewise.
     - sign-off's setup reports of both revisions: no ``evt_ready`` path
       among the ten worst endpoints, all above +0.407 ns against +0.318
       in 1.0 (``runs/timing_base_1_1.rst``, ``runs/timing_eco_1_1.rst``);
       the locked bench's twelve runs, which check every event record
       against the model
   * - PR-2
     - The global shadows launch the worst paths into the loop registers
       (+0.496 ns) and the bank enables (+0.474 ns). Gating them delays
       their launch by the gate's delay.
     - The global shadows stay on the free tree.
     - worst paths into the loop registers in sign-off's reports
       (``runs/timing_base_1_1.rst``, ``runs/timing_eco_1_1.rst``)
   * - PR-3
     - One gate for each enable would drive hundreds of registers three
       buffer levels below the gate, against one level below a bank gate,
       with 0.07 ns of skew headroom.
     - No gate clocks more than 38 registers. Gates are split by register
       group in the RTL and placed at the centre of their registers
       before the tree is built.
     - ``check_clock_tree.py`` on both final layouts, clock tree picture
       ``runs/clock_tree_power.png``
   * - PR-4
     - A spacing-only rule on the clock trunk would stop the post-route
       and ECO stages, which refuse any non-default rule, for about
       0.2 mW.
     - The trunk keeps the default rule.
     - the post-route and ECO stages' rule check in both runs
   * - PR-5
     - The Liberty views are written from an SDC that keeps the 0.95/1.05
       derates, so a chip that applies 5% to them may count it twice.
     - An arc of each corner is compared with sign-off's path before the
       integration notes state whether the arcs hold the derate.
     - integration notes, hand-off views (arc table)

Release 1.2 spare cells
-----------------------

The plan for release 1.2 (spare cells in the base, and the hop hold ECO as
a metal-only change that uses only those spares) was reviewed in the same
way, against the requirements, the plan, the released specification, the
flow scripts, the sign-off configurations and the run records. Five faults
were found, each with a failing case, and the plan was corrected for all of
them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - failing case
     - fix
     - covered by
   * - SR-1
     - A spare flop must keep its base name, because the frozen check
       counts a renamed cell as one removed and one added. The COMMIT
       copy's bound (``*cfg_xfer*_q*/CLK`` to ``*shadow*_q*/D``) and its
       crossing entries select registers by name, so a ``spare_*`` flop
       that carries a transfer bit would be timed as a single-cycle path
       from ``ring_clk`` to ``clk`` and fail setup and sign-off's
       constraint and crossing checks.
     - Every spare flop that may carry the COMMIT crossing is matched by
       the constraints and crossing entries, either through a name that
       the existing queries select or through the ECO revision's own SDC
       and entries.
     - ``runs/eco_metal.rst`` (crossings), sign-off's crossing and timing
       checks of the ECO revision
   * - SR-2
     - The flow meets antenna rules only by adding ``sg13g2_antennanp``
       diodes in the global route, detailed route and post-route stages,
       and the 1.1 ECO needed one more. A spare input that an ECO moves
       from its tie cell onto a long new net, such as one from the ring
       side to the shadows, can need a diode that a metal-only change
       cannot add.
     - Every spare input that an ECO may connect carries an antenna diode
       from the base. A trial metal-only hop hold must pass the antenna
       check before the base is closed.
     - ``runs/spares_base.rst`` (one diode for each spare input that an
       ECO may use), antenna check of the trial and the final metal-only
       ECO (``runs/eco_metal.rst``)
   * - SR-3
     - The hop hold's spares were first sized as its 21 flops and about a
       dozen gates for the readback mux and the hold term. Mapped onto the
       spare types, the change needs about 75 to 90 cells, a third of them
       MUX2, because the library has no enable flop and the 15 load-enable
       registers and the counter must recirculate. Its start term also
       reads 24 nets of the eight trigger units, where no spares were
       planned.
     - The need is taken from a mapping onto the spare types, counted by
       location (ring side, shadows, loop, trigger units), with half again
       of each type, and buffers and delay cells near the loop and the
       shadows.
     - ``runs/spares_base.rst`` (mapping table)
   * - SR-4
     - The scan stage ends by deleting every ``sg13g2_buf_*`` and
       ``sg13g2_tie*`` cell whose output has no load. Spares inserted at
       global placement, ahead of it, would lose their buffers and tie
       cells, and ``dont_touch`` does not prevent the deletion.
     - Spare logic goes in after the clean-up or under a name prefix that
       the clean-up skips. Spare flops are clocked before scan stitching.
     - ``runs/spares_base.rst`` (spares inserted under the prefix
       ``spare_``, which the scan stage's clean-up skips)
   * - SR-5
     - Eleven of the 21 ECO flops have an asynchronous reset. With
       RESET_B tied on every spare, the ECO must connect them to reset
       nets that have a free load within reach, and none is reserved. The
       1.1 ECO had to move inputs onto buffered copies of existing nets,
       and its worst recovery slack fell from +0.587 ns in the base to
       +0.290 ns.
     - Spare flops meant for registers with a reset have RESET_B wired to
       their domain's synchronized reset in the base. Recovery and removal
       keep the setup and hold margins.
     - ``runs/spares_base.rst``, recovery and removal figures in
       ``runs/timing_eco_1_2.rst``

Release 1.3 speed grade
-----------------------

The plan for release 1.3 (one layout of each revision signed off at
8.510 ns and at 8.000 ns) was reviewed in the same way, against the
requirements, the plan, the specification, the constraints, the Makefile
and the 1.2 timing records. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - failing case
     - fix
     - covered by
   * - SG-1
     - Each CORDIC stage chains two micro-rotations, and the second takes
       its direction from the first one's y sign, the last bit of that
       adder to settle. The worst CORDIC paths of 1.1 start at such a bit
       (+0.254 ns at 8.51 ns, depth 21). The 16-cycle latency fixes the
       stage count, so moving work between stages leaves the depth of the
       worst stage, about -0.13 ns at 8.0 ns.
     - Both directions of the second micro-rotation are formed while the
       first settles, and the sign picks one. The outputs stay bit-exact.
     - ``runs/timing_classes_1_3.rst`` (CORDIC class before and after),
       ``tests/cordic`` (equivalence with the earlier stage, and a broken
       copy rejected)
   * - SG-2
     - The gain shadow into ``u_track_loop.drift_q`` (+0.344 ns at
       8.51 ns) is a true single-cycle path after every COMMIT, so a
       multicycle would be false. A decoded copy loaded a cycle later
       moves the loop a sample late, and one loaded from the transfer
       register without a matching name falls outside the COMMIT bound
       and is timed single-cycle from ``ring_clk``. The same shadows
       start the bank enable paths.
     - No multicycle. One-hot gain registers
       (``gain_k1_select_shadow_q``, ``gain_k2_select_shadow_q``) are
       loaded from the transfer register on the same COMMIT load, and
       their names fall under the COMMIT bound and crossing entry. The
       bank enables are measured with them.
     - ``runs/timing_classes_1_3.rst`` (configuration and bank enable
       classes), the locked bench at both periods, sign-off's crossing
       check
   * - SG-3
     - The period stood in the SDC of both modes (clock and crossing
       bound), in the Makefile and in the first clock of ``design.json``,
       so a 125 MHz configuration that changed only its limits file would
       fail sign-off's SDC check, run the bench at 117.5 MS/s, close the
       flow at 8.51 ns and measure power at 117.5 MHz.
     - ``SAMPLE_PERIOD_NS``, set by each configuration's modes and by the
       Makefile, gives the SDC its period and crossing bound. Each 125 MHz
       configuration has its own design file with ``clk`` at 8.0 ns, and
       the flow closes at 8.0 ns.
     - ``signoff/fmtrig_125.toml``, ``signoff/fmtrig_125_eco.toml``,
       ``design_125.json``, bench throughput of 125 MS/s in both
   * - SG-4
     - Recovery had no row in the budget. The synchronized reset reached
       every ``clk`` register through one net (+0.313 ns at 8.51 ns in the
       1.2 base and +0.263 ns in its ECO), so about -0.20 and -0.25 ns at
       8.0 ns, and the metal-only ECO cannot buffer it.
     - Recovery is a budget row with +0.15 ns in the base. Each region of
       the sample domain has its own two-stage synchronizer in the RTL,
       all released on the same edge from the timed ``rst_n``, so the
       first accepted sample does not move. Synthesis merges the six into
       one (specification, Resets).
     - ``runs/timing_classes_1_3.rst`` (reset release class before and
       after), the locked bench's reset runs, ``scripts/reset_xcheck.py``
       and the scan shift simulation
   * - SG-5
     - The plan met the SRAM read and the output ports with early clock
       taps. Port budgets count from the mean clock arrival, so insertion
       is no term of those paths, and with 0.536 of 0.6 ns of skew used,
       early taps for twelve SRAMs and the east strip would break the skew
       limit or the port-register window. Its class estimates also left
       every class between +0.385 and +0.51 ns at 8.51 ns unseen.
     - No early taps. The fixes rest on sign-off's timing at 8.0 ns on the
       1.2 layouts of both revisions. The tree kept the 1.2 settings until
       the clean run ``signoff_release_clean_1_3_b`` showed 0.774 ns of
       skew from branch buffers legalized into the wrong channel; two
       corrections after the tree builder (branch buffers with far loads
       moved to their loads' centroid, a leaf buffer for registers on
       branch nets) answer that cause, and nothing else of the tree plan
       changed.
     - ``runs/timing_classes_1_3.rst`` (measurement on the 1.2 layouts);
       ``runs/runs.csv`` (clock tree trials ``q1`` to ``q8b``); the clock
       tree check of the clean run ``signoff_release_clean_1_3_e``
       (0.583 ns at the slow corner)

Release 1.4 area recovery
-------------------------

The plan for release 1.4 (both revisions brought back to at most 53.0%
starting utilization in the outline drawn at the 1.0 freeze, at every
target and margin of 1.3) was reviewed in the same way, against the
requirements, the plan with its release 1.4 section, the released README,
the run records, the synthesis, floorplan and spare scripts, the floorplan
check and the sign-off configurations. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - failing case
     - fix
     - covered by
   * - AR-1
     - The plan defined starting utilization as synthesized area before
       the scan swap, but the floorplan reads the scan-swapped database
       and counts every flop at its scan flop's area, so the goal would
       look met with nothing changed, and a split by unit from Yosys
       statistics understates the flop-heavy units. The 1.0 freeze
       started at 53.1% by the floorplan's own figure.
     - The figure is the floorplan's own (``floorplan_start.json``),
       savings are counted at scan-flop areas, and the target of at most
       53.0% is stated against 1.3's measured 54.1%.
     - ``runs/area_1_4.rst`` (table by unit with flops at their scan
       area, both releases); ``floorplan_start.json`` of the release run
   * - AR-2
     - With the listed band removed, a check of 53% plus or minus 1%
       passes a 1.4 build at 53.9% and fails one below 52%, which the
       candidates together could reach.
     - ``scripts/check_floorplan.py`` fails above 53.0% and has no lower
       bound, since the outline is fixed and held by the die area goal.
     - ``make check-floorplan-bad`` in CI, which shows the check
       rejecting the release 1.3 report for its 54.1% alone; the
       floorplan check of the release run
   * - AR-3
     - Changes were to be judged at placement or global route beside
       1.3's sign-off figures, though global route read about 0.5 ns
       pessimistic at 8.0 ns and ranked the two reporters the wrong way
       round in 1.3.
     - Each change is compared with the frozen 1.3 base at the same
       stage, and a change near a margin is settled by a routed build
       and sign-off's timing under both grades.
     - ``runs/area_1_4.rst`` (placement, tree and global route against
       the stage databases of run ``signoff_release_clean_1_3_e``, which
       the flow rebuilds exactly; routed trial with sign-off's timing
       under both grades)
   * - AR-4
     - The plan listed the trigger units for area mapping, but their
       window compare is within 1 ns of critical at 8.0 ns, and area
       mapping cost the loop's adders about 1.9 ns in the 1.0 trial.
     - Only logic that the measurement shows above about 1 ns of slack
       was to be mapped for area. Mapped so (trial ``y2``: the logic
       outside the input cones of the endpoints under 1.5 ns at
       placement in 1.3), it saved nothing, and neither did the
       low-slack units alone (``y3``), so all logic keeps the delay
       mapping. The area came from the flops and ABC's buffers instead.
     - ``runs/area_1_4.rst`` (synthesis trials)
   * - AR-5
     - Spares held to 2 to 3% of the logic cells would lose reserve
       clusters as the netlist shrinks, breaking the reach rule and the
       buffers that the metal-only ECO needs.
     - Spares are budgeted in counts: 1.3's reserve clusters with their
       buffers, and the hop hold's groups at half again of the redone
       need by type and place. They go in after the floorplan.
     - ``runs/spares_base.rst`` (mapping redone on the 1.4 netlists);
       the spare report of the release run

Release 1.5 compact derivative
------------------------------

The plan for release 1.5 (the same design with six 1024x32 SRAMs in a
smaller 2:1 outline, both revisions in both grades, with the released
configuration rebuilt as it was) was reviewed against the requirements, the
plan with its release 1.5 section, the released RTL of the capture,
readout and top, the floorplan script and check, the SDC, the 1.4 records
and README, and the 1024x32 macro's LEF, Liberty and model. Three serious
faults and two lesser ones were found. The bank map, the two-cycle reads,
the credits and the multicycle path were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - failing case
     - fix
     - covered by
   * - CD-1
     - The plan kept the released die height (324 rows) and drew the width
       at 53.0%, a 1.84:1 outline, though the requirements fix a 2:1
       rectangle, ``flow/floorplan.tcl`` draws the width as twice the
       height and the floorplan check fails any other ratio.
     - The derivative's outline follows the requirements' rule: 2:1 in
       whole rows, pins by the released block's rules. It is 309 rows, a
       die of 2,381.40 x 1,190.70 um, under the locked cap of
       2,890,000 um2.
     - ``runs/compact_1_5.rst`` (outline arithmetic);
       ``scripts/check_floorplan.py --variant compact``, which holds the
       derivative to its fixed 2:1 die and rejects the released layout in
       ``make check-floorplan-bad``; the floorplan check in CI
   * - CD-2
     - Drawn at exactly 53.0%, the outline left 180 um2 of room, under
       three scan flops, while 1.3's timing work had added 29,667 um2 to
       the 1.0 netlist after its outline was drawn.
     - The outline is the smallest 2:1 outline that leaves at least
       8,000 um2 below 53.0% for the derivative's first netlist, fixed
       then: 13,377 um2 of room at 52.51% (308 rows would leave 3,908).
     - ``runs/compact_1_5.rst`` (outline arithmetic, first netlist of
       trial ``c1``); ``floorplan_start.json`` of the release run
   * - CD-3
     - The plan built only the derivative's base, though both revisions
       are delivered and a base closed without a trial of the metal-only
       hop hold could lack a spare type, a reset connection or a loop
       group near enough to the loop for its margin.
     - Both revisions: ``fmtrig_compact_eco`` and
       ``fmtrig_compact_125_eco`` with the same limits, the hop hold
       metal-only on the derivative's spares, tried on its first base with
       spares (trial ``c1eco``) before that base closed.
     - ``runs/compact_1_5.rst`` (hop hold trial); the ECO sign-offs of the
       release run
   * - CD-4
     - The locked bench, the scan shift bench and the four-state reset
       bench instantiate ``fmtrig dut``, so a top named ``fmtrig_compact``
       could not elaborate with them, and the derivative's readout would
       never be run nor its mutants reached.
     - The top stays ``fmtrig``. ``design_compact.json`` defines
       ``FMTRIG_COMPACT``, which selects the memory configuration, so the
       bench, coverage and mutants run on the derivative's RTL.
     - ``make ci-compact`` (sign-off's lock, design, bench, coverage and
       mutants under ``fmtrig_compact``); the bench of each derivative
       sign-off; ``tests/capture_path``, which runs the readout of both
       configurations
   * - CD-5 (lesser)
     - The deliverable holds one design, and the plan added a second top
       module and design.
     - One design with two memory configurations, as the speed grades are
       builds of one layout. The released configuration's netlist and
       databases are rebuilt unchanged.
     - ``design_compact.json``; ``eco-base-unchanged`` (netlists of the
       freeze and the checkout alike); the stage comparison against
       release 1.4 in ``runs/compact_1_5.rst``

Release 1.5 reset load control
------------------------------

A fault in the released design's reset handling was reported against
the specification's reset table, and the change for it alters the
transfer handshake on both sides. The change was not put through a
separate review of the plan. It was probed with the reset-phase
testbench (``tests/reset_terms``), which was written apart from the RTL
from the specification and the fault's description, and which found RL-2
in the first form of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - failing case
     - fix
     - covered by
   * - RL-1
     - ``ring_rst_n`` or ``rst_n`` falls a few hundred picoseconds before
       the edge of a COMMIT load. The load control is formed from the
       asynchronously falling reset levels, so some shadow bits load and
       others keep their value while the acknowledge takes the toggle.
       The committed set is left part old and part new. The same levels
       feed the default load, the SNAPSHOT load, the lost count clear,
       the arm request, six clock gate enables and the SAMPLE_RESET
       readback.
     - Every such term reads a copy of the reset level made by two
       flip-flops on its own clock, so it changes only at a clock edge.
     - ``tests/reset_terms`` (every watched term changes only at its
       clock edge; its ``check-bad`` copy with the raw levels fails)
   * - RL-2
     - With the copies of RL-1 alone, a ring reset clears the ring side's
       toggle, and the sample side can see that change through its
       two-stage synchronizer one edge before it sees the reset's
       two-stage copy. It then loads the transfer register during the
       ring reset. A busy flag cleared before the queue flag could also
       start a transfer inside a cycle and load the transfer register in
       part.
     - A third register on each toggle on the sample side. The ring
       side's handshake is reset through a copy of ``ring_rst_n`` on
       ``ring_clk``.
     - ``tests/reset_terms`` (toggle order and no load while the copy
       shows the ring reset); the ordering argument in the
       specification's reset section, since RTL simulation has no
       metastability
