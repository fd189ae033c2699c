Mutants: first draws and the tests that answered them
=====================================================

The first mutation run caught 25 of 30 mutants over all modules, one short
of the 26 required::

   FAIL  mutants      1 of 2 items passed, 113 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Four survivors pointed at gaps in the bench:

* Two mutants in unit 1's ``fired`` flag (``keep_q`` stuck at 0 and
  ``fired_q`` inverted, both in the logic of ``fired_next``). The flag only
  matters once the count saturates at 65,535 with HOLD = 65,535, which no
  case reached. The latency run now holds units 0 and 1 in one
  qualification for 65,935 samples and expects exactly one fire of each.
* ``estimate_q[23]`` inverted in one term of the K1 shift decode. The loop
  case used only K1 = 0, 1, 2, 4 and 7. It now steps K1 and K2 through all
  sixteen values with the estimate on both sides of zero.
* ``written`` stuck at 1 in the POST branch of the capture state logic,
  which leaves POST on a gap. The capture case now puts a gap at the write
  stage just before the last POST sample, and the generator fails if that
  feature is lost.

After these tests (commit 25bf5a1) the run passes::

   PASS  mutants      2 of 2 items passed, 111 s

Three mutants still survive. None can change a port within the
specification, so no test answers them, and they stand as listed weaknesses
of the bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test shows it
   * - ``u_ring_rst_to_clk.rst_meta_q`` never reset
     - The sample side then sees the ring reset's release one ``clk`` cycle
       early. The spec's minimum ring reset is 4 ``ring_clk`` cycles and a
       COMMIT needs a ring packet after the release, so no load can fall in
       that cycle.
   * - bank 8 clock gate's test enable stuck at 0
     - It shows only with ``test_mode`` high, where every SRAM is deselected
       and the bank register loads the same held ``A_DOUT`` either way.
   * - ``u_readout.reading_q`` never reset
     - It is written every cycle from the capture state, which the reset
       clears, so it is 0 within one cycle of a reset that lasts at least 4.

Bound checkers for the three survivors
--------------------------------------

Checkers were then written for what the specification states inside the
block, bound with ``bind`` onto ``reset_sync``, ``readout`` and the kit's
clock gate cell:

* both stages of every ``reset_sync`` are clear at each edge of its clock
  while its reset input is low and ``test_mode`` is low,
* every clock gate cell passes its clock while ``test_mode`` is high,
* ``u_readout.reading_q`` is clear while the readout's ``rst_n`` is low.

Verilator builds them, and all twelve runs pass with them in. On copies of
the RTL with each fault put in by hand, each checker stops its run (the
readout one in ``case=reset_sample``, the other two in ``test=ring``).
Signoff's design check refuses them, however, because a bind into the
design counts as reaching inside it::

   FAIL  design       13 of 14 items passed, 1 s
         fail bench/inside: 3 places where the bench reaches inside the design: tb/fmtrig_assertions.sv:57 bind reset_sync, tb/fmtrig_assertions.sv:65 bind sg13g2_slgcp_1, tb/fmtrig_assertions.sv:70 bind readout

The checkers are therefore not in the bench. Note that two of them would
not have counted in the mutation check anyway. The mutated design is
simulated flattened, with no internal names left, so only a checker bound
to a kit cell (the clock gate) would still be instantiated there.

The mutation run on the unchanged bench gives the same three survivors,
which stay listed in the table above::

   PASS  mutants      2 of 2 items passed, 184 s
         note: survivor 10 (all): rtl/reset_sync.sv:12: u_ring_rst_to_clk.rst_meta_q is never reset
         note: survivor 15 (all): rtl/clock_gate.sv:9: g_unit[0].u_trig_unit.u_clock_gate.test_enable stuck at 0 at pin SCE of u_readout.g_bank[8].u_gate.u_cell
         note: survivor 98 (control): rtl/readout.sv:72: u_readout.reading_q is never reset

==========  ==================  ==================
draw        caught              proved equivalent
==========  ==================  ==================
all         28 of 30 (93.3%)    3
control     19 of 20 (95.0%)    0
==========  ==================  ==================

The ECO revision's bench (the same runs, with the hop hold cases and the
hop hold test merged into three of them) draws one mutant in the new
counter, which ``test=reset_both,hop_hold`` catches, and leaves the same
three survivors with the same figures.

Release 1.1
-----------

The clock gates of release 1.1 changed the RTL, so sign-off drew its
mutants again. The locked bench, unchanged, catches 29 of 30 over all
modules and 19 of 20 in control logic in both revisions (``make signoff``
in the clean checkout of commit ad99d24). Two of the survivors above are
drawn again and survive for the same reasons:

* ``u_ring_rst_to_clk.rst_meta_q`` never reset (survivor 11, all modules),
* ``u_readout.reading_q`` never reset (survivor 102, control logic).

The bank 8 clock gate mutant was not drawn this time, so it is neither
caught nor shown harmless by this run. The new gates keep every load
condition at D, so a mutant that only opens a gate more often changes
nothing at the ports. One draw of the trial run power_pass1 fell on a gate
enable (``!ring_rst_n`` stuck at 1 in a unit window gate of
``u_ring_regs``), and sign-off proved it equivalent, so it is not counted.
A mutant that stops the clock of a gate (the clock pin of a status copy
gate stuck at 1) was caught by ``case=arbitration``.

Release 1.3 work
----------------

The RTL changes for the 125 MHz grade (``runs/rtl_1_3.rst``) made sign-off
draw its mutants again. In the clean-checkout run
``signoff_release_clean_1_3_b`` (commit d1d978f) the mutant check passes
in the base, with four survivors:

* ``u_ring_rst_to_clk.rst_meta_q`` never reset (survivor 11, all modules)
  and ``u_readout.reading_q`` never reset (survivor 102, control logic),
  as in 1.1 and 1.2;
* ``'kept_group[u] != slot_q[v].group'`` stuck at 1 (survivor 2) and bit 4
  of ``above_last_q[kept_group[u]]`` stuck at 1 in
  ``above[v] == above[u]`` (survivor 18), both in the new precedence
  matrix of the event reporter.

The locked bench cannot change, so the two new survivors get a better test
of their own: ``make -C tests/event_reporter check-mutants``, which CI
runs, builds each of them with ``tests/event_reporter/mutate.py`` and runs
the differential simulation against the reporter of eecd205. Both fail it
(``mutant group_kept caught``, ``mutant pointer_bit4 caught``) within the
500,000 cycles of seed 1. Survivor 18 is rebuilt there with bit 4 forced
in the equality term of the column case's call only; sign-off's report
names the function's line and not the call.
