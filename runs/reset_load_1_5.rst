Reset load control, release 1.5
===============================

The sample side's COMMIT and SNAPSHOT load control in ``config_shadow``
was formed combinationally from ``rst_loop_n`` and ``ring_rst_clk_n``. Both
are outputs of ``reset_sync`` and fall asynchronously, and the terms
selected or fed registers that neither reset clears: the unit and global
shadows, the acknowledges, the status holding registers, the default load
and the shadows' clock gate enable. A reset falling a few hundred
picoseconds before the edge of a COMMIT load could reach some shadow bits
before the edge and others after it, while the acknowledge still took the
toggle, so the committed set was left part old and part new with nothing
to repair it. RTL simulation cannot show this, and sign-off's crossing
check does not judge reset-domain crossings.

Cause and fix
-------------

We looked for every place where an asynchronously asserted reset level
reaches logic rather than only asynchronous clears. There were four:

==================  ============================================  ========================================
module              term                                          feeds
==================  ============================================  ========================================
``config_shadow``   load_allowed, follow_toggles, load_defaults,  shadows, acknowledges, status holding
                    commit_load, snapshot_load,                   registers (no reset), lost count clear,
                    commit_gate_open                              arm request, eight pairs of clock gates
``event_reporter``  slot_gate_open, buffer_gate_open              clock gates of the slots and the buffer
``ring_regs``       unit_window_open, unit_qualify_open,          clock gates of the working registers and
                    status_gate_open                              the status copy
``ring_regs``       SAMPLE_RESET in the XFER_STATUS readback      the ring node's read data register
==================  ============================================  ========================================

Each now reads a copy of the reset level made by two flip-flops without
reset on its own clock (``sync_2ff`` with its reset tied off), so the term
changes only at a clock edge. The copies delay the two resets equally, so
the window in which the resets count as together does not move.

A probe of that first change (commit 2d40aa6) with the reset-phase
testbench found a race that the change had introduced. A ring reset clears
the ring side's toggles, and the sample side saw that change through a
two-stage synchronizer, as it saw the reset through its two-stage copy.
When the two first stages resolve differently, the toggle change is seen
one ``clk`` edge before the reset, and the sample side loads the transfer
register during the ring reset. The probe also showed that a ring reset
could drop the ring side's busy flag inside a cycle while a queued
COMMIT's flag was still set, which starts a transfer and loads the
transfer register in part. The second change (commit a7a3b72) closes both:

* The sample side registers each synchronized toggle once more, so any
  toggle change caused at or after a ring reset's assertion is seen no
  earlier than the reset's copy. A load takes one ``clk`` cycle more.
* The ring side's transfer handshake (toggles, queue flags, pending flag
  and acknowledge synchronizers) is reset through the copy of
  ``ring_rst_n`` on ``ring_clk``, bypassed in test mode like the reset
  synchronizers. A busy flag can no longer fall inside a cycle, and a start
  can only be cut by the ring node's write term falling as the reset
  asserts.

Verification
------------

``tests/reset_terms`` runs ``fmtrig`` in both memory configurations with
``clk`` at 8.51 ns and ``ring_clk`` at 40 ns in a random phase. Each seed
applies 200 resets (``rst_n`` alone, ``ring_rst_n`` alone, both), each
falling at a random point of the ``clk`` cycle, a quarter of them within
400 ps before an edge and half aimed into a COMMIT or SNAPSHOT under way,
between register writes, COMMITs with and without ARM and SNAPSHOTs. It
watches 26 terms and copies and fails on:

* a change away from the term's own clock edge, except a change that only
  registers cleared by the same reset can see, at that reset's assertion
  (the ring node's read data, and falls of the arm request, of five gate
  enables and of a start cut by the ring reset), each listed with its
  reason in the testbench;
* a toggle change made by the ring side at or after a ring reset's
  assertion that the load control sees before the reset's copy;
* a load at an edge at which the copy shows the ring reset.

``make -C tests/reset_terms check check-bad`` at commit 5466f3f (2 min
41 s):

=====================  ==========  ======================  ==================  =========================
RTL                    result      faults                  toggles under way,  toggles made during the
                                                           loaded              reset, seen after copy
=====================  ==========  ======================  ==================  =========================
8f88328 (before), s1   BENCH FAIL  1,982 term changes      0                   102
2d40aa6 (copies), s1   BENCH FAIL  5 toggle changes seen   (old rule)          (old rule)
                                   before the copy
a7a3b72, seeds 1 to 3  BENCH PASS  0                       5, 4, 4             103, 112, 130
broken copy            BENCH FAIL  raw levels in the load
(``check-bad``)                    control caught
=====================  ==========  ======================  ==================  =========================

The run on 8f88328's RTL used a scratch copy of the testbench with the
copies' names pointed at the raw levels, since that RTL has no copies. Its
faults include ``load_allowed`` (199 times in one seed),
``commit_gate_open`` (120), ``status_gate_open`` (117), the reporter's and
the working registers' gate enables (122 to 147 each) and the
SAMPLE_RESET bit at ``rst_n`` (52). On 2d40aa6 the five faults came from
the first form of the toggle order rule, which also failed toggle changes
made before the reset. Traced by hand, each was a transfer under way whose
load before the copy is correct. The rule was narrowed to changes made at
or after the assertion. A scratch copy with the clk-side copy of the ring
reset delayed by 16 flip-flops fails the narrowed rule (27 faults in 60
resets), so the rule can fail. The released and compact runs give the
same counts, because none of these terms depends on the memory
configuration.

Sign-off's bench, coverage and mutants on a7a3b72 pass in both
configurations, with the same four survivors as before the change.

Layout trials
-------------

Both configurations were laid out from a7a3b72 in one session build (trials
``r1`` and ``c3`` in ``runs/runs.csv``) before the release run. Two faults
showed up, and both were fixed before it:

* The copies' first stages matched the SDC's synchronizer pattern
  ``*sync_meta_q*``, so in shift mode the path from ``rst_n`` through the
  bypassed synchronizer and the reset tree into ``u_rst_copy`` was bounded
  to one sample period. The copies sample resets of their own domain, so the
  pattern now takes the crossing synchronizers (``*_sync.sync_meta_q*``)
  alone (367b180).
* The compact derivative's hop hold first stopped on a net that took more
  new spare inputs than one fanout buffer may carry, and then missed setup
  at 8.0 ns on the hop hold counter, whose cells the greedy binding had left
  on spares 100 to 200 um apart. The ECO now splits such a net over several
  buffers (367b180) and moves each patch item to the free spare nearest its
  neighbours after binding (81174cd).

======  ==========  ===============  ==============  =============
trial   commit      setup at 8.0 ns  shift setup     note
======  ==========  ===============  ==============  =============
r1      8c1dd2d     +0.176 ns        +0.078 ns       released base
c3      8c1dd2d     +0.360 ns        -0.930 ns       compact base
c3      367b180     +0.360 ns        +5.773 ns       same layout,
                                                     new SDC
c3eco   367b180     -0.273 ns        +4.813 ns       hop hold
c3eco2  81174cd     +0.360 ns        +5.157 ns       refined binding
======  ==========  ===============  ==============  =============

Slacks in this table are the flow's final reports, not sign-off's.

Release run
-----------

Run ``signoff_release_clean_1_5_b`` (81174cd) laid out both configurations
from this RTL. The sign-off benches pass in all eight configurations, and
the derivative's base and ECO close with margin (setup +0.293 ns at
8.0 ns in the base). The released configuration failed sign-off's
parasitics check on one net that the flow's extraction leaves in pieces
(``runs/signoff_release_clean.rst``), which is not related to this
change. The change is therefore not yet signed off in the released
configuration.

What was not checked
--------------------

* The race argument (toggle change never seen before the reset's copy)
  rests on each first stage resolving within one cycle. RTL simulation has
  no metastability, so the testbench checks the ordering of the edges but
  cannot produce the disagreeing first stages.
* Registers that a reset clears asynchronously still feed registers that
  it does not clear through data paths: the status sources into the
  SNAPSHOT holding registers, and the capture's write controls into the
  SRAMs. A SNAPSHOT loaded in the first cycles of a sample reset therefore
  has an undefined status, which the specification states. A sample reset
  that falls just before a capture write can also disturb that one SRAM
  write. Neither is a reset level in logic, and neither was changed.
