Sign-off of both revisions from a clean checkout
================================================

Release 1.5
-----------

Run ``signoff_release_clean_1_5_e``: ``make signoff SIGNOFF_FLAGS=--record``
of the release commit d086b59, cloned into an empty folder with ``build``
a link to an empty cache folder, started at 18:09:41 on 2026-12-27. The
base flows reached GDS at 18:41:21 (compact derivative) and 18:45:50
(released), and the ECO layouts at 18:57:46 (compact derivative) and
19:23:13 (released). The log ends at 20:57:58, after 168 minutes, with
``make signoff-base: every step passed`` and ``make signoff-eco: every
step passed`` for both configurations and no ``make signoff:`` failure
line. The exit status on the log's last line is that of the logging
command, not of ``make``, so ``make``'s own exit status was not kept. A
CI run of f6fa834 ran beside it from 18:11 to 18:26, and the hand-off
views below from 20:23 on.

==========================  ========================  ==============================
configuration               verdict                   figures
==========================  ========================  ==============================
``fmtrig``                  SIGNOFF PASS, 29 checks   setup +0.859 ns, 41.3 mW
``fmtrig_125``              SIGNOFF PASS, 29 checks   setup +0.349 ns, 43.8 mW
``fmtrig_eco``              SIGNOFF PASS, 30 checks   setup +0.859 ns, 40.6 mW
``fmtrig_125_eco``          SIGNOFF PASS, 30 checks   setup +0.349 ns, 43.0 mW
``fmtrig_compact``          SIGNOFF PASS, 29 checks   setup +0.803 ns, 39.2 mW
``fmtrig_compact_125``      SIGNOFF PASS, 29 checks   setup +0.293 ns, 41.6 mW
``fmtrig_compact_eco``      SIGNOFF PASS, 30 checks   setup +0.802 ns, 38.2 mW
``fmtrig_compact_125_eco``  SIGNOFF PASS, 30 checks   setup +0.292 ns, 40.5 mW
==========================  ========================  ==============================

Hold is +0.093 ns (released base), +0.091 ns (released ECO), +0.089 ns
(compact base) and +0.088 ns (compact ECO). Every own check passed on all
four layouts: clock tree (2.684 ns of insertion and 0.555 ns of skew in
the released base, 2.449 ns and 0.452 ns in the compact base, at the slow
corner by the own check), top metal, the power straps against the
sign-off configuration, the eight chains, the four-state reset, latency,
``eco-base-unchanged`` for both bases, and the ECO's changed layers
(Metal1 to Metal5 and Via1 to Via4, no component added, removed or moved)
for both ECO revisions. The bad inputs of the clock tree and top metal
checks were rejected. ``runs/signoff.csv`` came out of the run equal to
the committed file.

The released base's and ECO revision's ``final.odb`` and ``final.v`` are
equal byte for byte to run ``d``'s, and ``strmcmp`` finds their GDS
equal, though the files' bytes differ (from the library's date record
on). Run ``c``'s compact databases are no longer on the machine, so the
compact layouts were not compared with them. The timing excerpts of all eight sign-offs
(``runs/timing_*_1_5_e.rst``, written by ``scripts/timing_excerpts.py``)
equal those of runs ``c`` and ``d`` but for their title and source
folder, and ``scripts/readme_table.py`` writes the same README table from
this run as from those two.

The hand-off views of all four layouts, with the SDC of both grades, were
written from this run's final databases in a second checkout of d086b59
(``make views image-final image-clock`` with ``OUT`` set to each layout
folder). The pictures ``runs/route_1_5_e.png``,
``runs/clock_tree_1_5_e.png``, ``runs/route_compact_1_5_e.png`` and
``runs/clock_tree_compact_1_5_e.png`` come from those targets, and
``runs/route_compact_1_5_e_small.png`` from ``flow/layout_image.py`` with
``width=800`` on the compact base's ``final.def``. They are equal byte for
byte to the pictures of runs ``c`` and ``d``.

Earlier runs of release 1.5
---------------------------

Runs ``c`` and ``d`` came first, because run ``c`` showed that sign-off
extracts the final database itself (``runs/wire_order_1_5.rst``).

Run ``signoff_release_clean_1_5_c``: ``make signoff SIGNOFF_FLAGS=--record``
of commit 1c77689 (the extraction's wire order repair), cloned into an
empty folder with ``build`` a link to an empty cache folder, started at
12:54:46. The base flows reached GDS at 13:50:46 (released) and 13:43:13
(compact derivative), and the derivative's ECO layout at 14:07:21. Both
layouts are equal to those of run ``signoff_release_clean_1_5_b``
(``final.def`` equal but for its date line, and the same ``synth.v``).

* The released base's two sign-offs failed sign-off's parasitics check on
  net11726 alone (28 checks passed), at 14:28 and 14:31, because sign-off
  extracts ``final.odb``, which still held the router's encoding. Its own
  checks passed.
* The released ECO's layout was built and its two sign-offs were started
  at 14:38 and 14:43. They were stopped between 14:45 and 14:59, since
  the same failure was certain and their DRC left the machine short of
  memory beside run ``d``'s flow and a CI run (5 GB free). The ECO's own checks
  were stopped with them.
* ``make signoff`` then ran the derivative: ``fmtrig_compact`` and
  ``fmtrig_compact_125`` SIGNOFF PASS at 15:19 and 15:21, with every own
  check of the base (clock tree 2.449 ns of insertion and 0.452 ns of skew
  at the slow corner, top metal, the eight chains, the four-state reset,
  latency, ``eco-base-unchanged``), and ``fmtrig_compact_eco`` and
  ``fmtrig_compact_125_eco`` SIGNOFF PASS at 15:55 and 15:59, with every
  own check of the ECO revision (clock tree, top metal, changed layers:
  Metal1 to Metal5 and Via1 to Via4 with no component added, removed or
  moved, the eight chains, the four-state reset, latency). ``make
  signoff`` ended at 15:59:16 with exit status 2, for the released
  configuration.

Run ``signoff_release_clean_1_5_d``: ``make signoff-one SIGNOFF_FLAGS=--record``
of commit ef88df7 (the final database written with the repaired encoding),
the released configuration alone, cloned into an empty folder with
``build`` a link to an empty cache folder, started at 14:40:16, beside the rest of run ``c``. It reached GDS at
15:44:34 and the ECO layout's GDS at 16:22:35, and ended at 16:55:36 with
exit status 0 after 135 minutes.

=====================  ==========================  =============================
configuration          verdict                     figures
=====================  ==========================  =============================
``fmtrig``             SIGNOFF PASS, 29 checks     setup +0.859 ns, hold +0.093 ns
``fmtrig_125``         SIGNOFF PASS, 29 checks     setup +0.349 ns, 43.8 mW
``fmtrig_eco``         SIGNOFF PASS, 30 checks     setup +0.859 ns, hold +0.091 ns
``fmtrig_125_eco``     SIGNOFF PASS, 30 checks     setup +0.349 ns, 43.0 mW
=====================  ==========================  =============================

Every own check passed on both layouts: clock tree (2.684 ns of insertion
and 0.555 ns of skew at the slow corner by the own check), top metal, the
eight chains, the four-state reset, latency, ``eco-base-unchanged`` and the
ECO's changed layers (Metal1 to Metal5 and Via1 to Via4, no component
added, removed or moved). The bad inputs of the clock tree and top metal
checks were rejected. The layouts are those of runs ``b`` and ``c``: the
final DEF differs from run ``c``'s only in the order of net11726's first
two statements, in both revisions, and the sign-off figures are equal.

The derivative's figures come from run ``c``. The commits between 1c77689
and ef88df7 change only the final stage and move the repair into a step of
its own. The final stage of ef88df7, run by hand on run ``c``'s
``5_4_hold_fix.odb`` of the compact base and of the compact ECO revision,
wrote ``final.odb``, ``final.def``, ``final.v`` and the SPEF equal byte for
byte (the SPEF's date line aside) to run ``c``'s, so the derivative's
layouts and sign-off inputs at ef88df7 are those that run ``c`` signed
off. The released base's ``5_4_hold_fix.odb`` of run ``d`` is equal byte
for byte to run ``c``'s.

Release 1.5, second attempt
---------------------------

Run ``signoff_release_clean_1_5_b``: ``make signoff SIGNOFF_FLAGS=--record``
of commit 81174cd (the reset load control RTL of a7a3b72 with the SDC and
ECO fixes of the layout trials), cloned into an empty folder with
``build`` a link to an empty cache folder, started at 09:20:30. Both
memory configurations were built side by side, and the base flows reached
GDS at 10:12:30 (released) and 10:04:44 (compact derivative), and the
derivative's ECO layout at 10:28:29.

Sign-off's parasitics check failed the released base in both grades: the
flow's SPEF splits net11726 (``place11726`` to eight inputs) into two
groups of pins that no resistor joins, at every corner, while sign-off's
routing check passes and every pin is reached. Every other check of the
two passed, and every own check of the released base passed (clock tree,
top metal, scan shift through the eight chains, four-state reset,
latency, ``eco-base-unchanged``). The released ECO keeps the net, and its
two sign-offs failed on the same net alone. The run is therefore not a
release run.

With the session's time running out, the derivative's four sign-offs were
started by hand in the same checkout on the run's databases while the
released configuration's ECO sign-offs ran: the two base sign-offs at
10:48 without ``--record`` and the two ECO sign-offs at 11:29 and 11:31
with it. ``make signoff`` itself then began the derivative's base
sign-offs at 11:54 and was stopped at 12:16, before they ended.

==================================  ====================================  ==========================================
configuration                       how run                               result
==================================  ====================================  ==========================================
``fmtrig`` (8.51 ns)                ``make signoff``                      SIGNOFF FAIL, 28 checks pass; parasitics
                                                                          fails (net11726)
``fmtrig_125`` (8.0 ns)             ``make signoff``                      SIGNOFF FAIL, as above
``fmtrig_eco``                      ``make signoff``                      SIGNOFF FAIL, 29 checks pass; parasitics
                                                                          fails (net11726)
``fmtrig_125_eco``                  ``make signoff``                      SIGNOFF FAIL, as above
``fmtrig_compact``                  by hand, without ``--record``         29 checks pass; record fails, because
                                                                          ``runs/signoff.csv`` has no row for it
``fmtrig_compact_125``              by hand, without ``--record``         29 checks pass; record fails as above
``fmtrig_compact_eco``              by hand, with ``--record``            SIGNOFF PASS, 30 checks: setup +0.802 ns,
                                                                          hold +0.088 ns
``fmtrig_compact_125_eco``          by hand, with ``--record``            SIGNOFF PASS, 30 checks: setup +0.292 ns,
                                                                          hold +0.088 ns, 40.5 mW
==================================  ====================================  ==========================================

The figures of each configuration are in the README and in
``runs/timing_*_1_5_b.rst``, which ``scripts/timing_excerpts.py`` wrote
from sign-off's own reports. The hand-off views of both configurations'
bases were written from the run's final databases in a second checkout of
81174cd, and the layout pictures ``runs/route_1_5_b.png``,
``runs/route_compact_1_5_b.png`` and the clock tree pictures with them.
``make signoff`` ran the derivative's own base checks before it was
stopped: clock tree (2.449 ns of insertion, 0.452 ns of skew at the slow
corner), top metal, scan shift through the eight chains and the
four-state reset check passed, and the clock tree and top metal checks
rejected their bad inputs. The derivative's ECO own checks were not run.

Release 1.5, first attempt
--------------------------

Run ``signoff_release_clean_1_5_a``: ``make signoff SIGNOFF_FLAGS=--record``
of commit a56a920, cloned into an empty folder with ``build`` a link to an
empty cache folder, started at 22:22:55. It built both memory
configurations side by side. The base flows reached GDS at 23:03:48
(released) and 23:05:50 (compact derivative), and the four base sign-offs
ended between 23:39 and 23:45, each with SIGNOFF PASS, and ``make
signoff-base`` passed every own check of both bases. The ECO layouts were
written at 23:51:57 and 00:01:08. The machine's disk then filled up: the
derivative's ECO sign-offs stopped their DRC, LVS, gate simulation, power
and mutant checks with "No space left on device" (errno 28), and the
released ECO's sign-offs were cut off in their DRC. The run did not end
with a verdict of all eight, so it is not a release run. The cache folders
of earlier sessions had been left on the disk, which was the cause; they
were removed.

==================================  =================================  ======================================
step                                released configuration             compact derivative
==================================  =================================  ======================================
base, 8.51 ns                       ``fmtrig``: SIGNOFF PASS, 29       ``fmtrig_compact``: SIGNOFF PASS, 29
base, 8.0 ns                        ``fmtrig_125``: SIGNOFF PASS, 29   ``fmtrig_compact_125``: SIGNOFF PASS,
                                                                       29
own checks of the base              every step passed                  every step passed
ECO, both grades                    cut off in DRC (disk full)         DRC, LVS, gatesim, power, IR and
                                                                       mutants failed to run (disk full)
==================================  =================================  ======================================

The four ECO sign-offs were run again in the same checkout, on the same
databases, after the disk was cleared (``make signoff-eco`` and ``make
VARIANT=compact OUT=build/fmtrig_compact signoff-eco``, from 00:15). Their
results are below; they come from the same commit and databases but not
from one uninterrupted run, so release 1.5 still needs its clean run.

================================  =====================================================
ECO sign-off, run again           result
================================  =====================================================
``fmtrig_125_eco`` (8.0 ns)       SIGNOFF PASS, 31 checks: setup +0.265 ns, hold
                                  +0.071 ns, 43.3 mW
``fmtrig_compact_eco`` (8.51 ns)  30 checks pass; record fails: ``power_mw`` is not in
                                  ``runs/signoff.csv``. Setup +0.765 ns, hold
                                  +0.093 ns, 37.9 mW
``fmtrig_compact_125_eco``        30 checks pass; record fails as above. Setup
(8.0 ns)                          +0.255 ns, hold +0.093 ns, recovery +1.900 ns,
                                  removal +0.186 ns, 40.2 mW
``fmtrig_eco`` (8.51 ns)          SIGNOFF PASS, 31 checks, run alone after the
                                  kernel had stopped it: setup +0.775 ns, hold
                                  +0.071 ns, 40.8 mW
own checks of both ECO layouts    clock tree (compact: 2.404 ns, 0.453 ns at slow),
                                  top metal, changed layers (Metal1 to Metal5, Via1
                                  to Via4; 0 components added, removed or moved),
                                  scan shift, four-state reset and latency pass
================================  =====================================================

The record check fails on the derivative's ECO because the interrupted
run had written its figures into the checkout's ``runs/signoff.csv``
without ``power_mw``. The four ECO sign-offs were first started together,
and the kernel stopped ``fmtrig_eco`` for want of memory during their DRC
(``Out of memory: Killed process``), after its LVS had passed. It was then
run alone. ``make signoff`` now runs the derivative's sign-offs after the
released configuration's, two at a time (commit ea6150e).


Release 1.4
-----------

Run ``signoff_release_clean_1_4_a``: ``make signoff SIGNOFF_FLAGS=--record``
of commit d238137, cloned into an empty folder with ``build`` a link to an
empty cache folder, started at 17:14 and left on its commit until it
ended at 19:09, 115 minutes in all. The base flow took 37 minutes to GDS
(17:51), the base's two sign-offs and own checks ended at 18:24, the ECO
stage and the ECO's final views at 18:33, and the ECO's two sign-offs and
own checks at 19:09. Sign-off's DRC took 27 minutes of each sign-off.
Every figure of release 1.4 comes from this run; the figures that the
trials ``w6`` and its ECO had given on the same databases were the same
(the flow repeats exactly: the clock balance stage's log equalled that of
trial ``w5``). In the same checkout, after the run, ``make views`` and
``make views-eco`` wrote the hand-off views of both revisions, with the
SDC of both modes at both grades, ``make image-final image-clock
image-spares`` drew ``runs/route_1_4.png`` and ``runs/clock_tree_1_4.png``,
and ``make area-by-unit`` wrote the 1.4 table of ``runs/area_1_4.rst``.

==================================  ===============================  ===============================
step                                base                             ECO revision
==================================  ===============================  ===============================
``fmtrig`` (8.51 ns)                SIGNOFF PASS, 29 checks          ``fmtrig_eco``: SIGNOFF PASS, 30
``fmtrig_125`` (8.0 ns)             SIGNOFF PASS, 29 checks          ``fmtrig_125_eco``: SIGNOFF PASS, 30
trigger latency, both grades        16 cycles (``check_latency``)    16 cycles
clock tree (``check_clock_tree``)   pass: skew 0.493 ns, insertion   pass: skew 0.494 ns, insertion
                                    2.727 ns at the slow corner      2.728 ns at the slow corner
TopMetal2 (``check_top_metal``)     pass                             pass
scan shift, 8 chains                pass                             pass
four-state reset check              pass, 20,000 cycles              pass, 20,000 cycles
base RTL and netlist unchanged      pass (23f3610, same netlist)
checks fail on bad inputs           both rejected as expected
floorplan (``check_floorplan``)     pass: 52.43% (``make
                                    check-floorplan`` in the same
                                    checkout after the run); CI
                                    rejects the 1.3 report
changed layers                                                       Metal1 to Metal5, Via1 to Via4;
                                                                     no component changed
==================================  ===============================  ===============================

Release 1.3
-----------

Run ``signoff_release_clean_1_3_e``: ``make signoff SIGNOFF_FLAGS=--record``
of commit da21d4a, cloned into an empty folder with ``build`` a link to an
empty cache folder, started at 11:57 and left on its commit until it
ended at 14:26. The base flow took 31 minutes to GDS (12:28), the base's
two sign-offs and own checks ended at 13:23, the ECO stage and the ECO's
final views at 13:36, and the ECO's two sign-offs and own checks at 14:26,
149 minutes in all. Sign-off's DRC took 48 minutes of each sign-off. Every
figure of release 1.3 comes from this run. In the same checkout, after
the base was built, ``make views`` and ``make views-eco`` (with ``-o`` on
the final databases) wrote the hand-off views of both revisions, with the
SDC of both modes at both grades, and ``make image-final image-clock``
drew ``runs/route_1_3.png`` and ``runs/clock_tree_1_3.png``.

==================================  ===============================  ===============================
step                                base                             ECO revision
==================================  ===============================  ===============================
``fmtrig`` (8.51 ns)                SIGNOFF PASS, 29 checks          ``fmtrig_eco``: SIGNOFF PASS, 30
``fmtrig_125`` (8.0 ns)             SIGNOFF PASS, 29 checks          ``fmtrig_125_eco``: SIGNOFF PASS, 30
trigger latency, both grades        16 cycles (``check_latency``)    16 cycles
clock tree (``check_clock_tree``)   pass: skew 0.583 ns, insertion   pass: skew 0.583 ns, insertion
                                    2.645 ns at the slow corner      2.643 ns at the slow corner
TopMetal2 (``check_top_metal``)     pass                             pass
scan shift, 8 chains                pass                             pass
four-state reset check              pass, 20,000 cycles              pass, 20,000 cycles
base RTL and netlist unchanged      pass (23f3610, same netlist)
checks fail on bad inputs           both rejected as expected
changed layers                                                       Metal1 to Metal5, Via1 to Via4;
                                                                     no component changed
==================================  ===============================  ===============================

Three clean runs of this session came before it. Runs
``signoff_release_clean_1_3_c`` (commit bd6cff1) and
``signoff_release_clean_1_3_d`` (commit 9052dd8) were stopped before any
of their sign-offs ended, once trials on the same placement had shown that
they would fail: trial ``q8`` (the layout of bd6cff1) failed sign-off's clocks check
on one register 700 um from its clock leaf (155 ps at the typical
corner), and trial ``q8beco`` (the ECO of 9052dd8) failed sign-off's
electrical check on the ``sg13g2_nor4_1`` net ``_06431_`` (3.134 ns at the
slow corner). The flow repeats exactly, so each trial's database equals
the clean run's: the tree stage's and global route's reports of trial
``q8`` and of the run of bd6cff1 were identical. Commits 9052dd8 and
da21d4a fixed the two causes (``runs/runs.csv``).

Earlier release 1.3 runs
------------------------

Two earlier clean-checkout runs of ``make signoff SIGNOFF_FLAGS=--record``
were started for release 1.3. Neither ends in a release.

Run ``signoff_release_clean_1_3_a`` (commit 06a5f2c) built the base at
8.0 ns, and its four-state reset check then failed to compile: Icarus
could not take the reporter's ``blocked_next[u][v]`` on the left of an
assignment with two loop indices, nor a member of the parameter
``GLOBAL_CFG_DEFAULT``. Commit 23f3610 rewrote both, but its netlist is
not byte-identical to that of 06a5f2c, so the run was stopped while its
sign-offs ran and the base RTL was frozen again at 23f3610.

Run ``signoff_release_clean_1_3_b`` (commit d1d978f, base RTL 23f3610)
started at 06:56 in an empty build folder and stayed on its commit. Its
base flow took 52 minutes, and the whole run stopped after 82 minutes at
the ECO stage. Both base sign-offs ended SIGNOFF FAIL with 28 checks
passed and ``clocks`` failed: setup +0.773 ns at 8.51 ns and +0.263 ns at
8.0 ns, hold +0.094 ns, power 43.72 and 46.34 mW, bench 117.51 and
125 MS/s with 16 cycles of latency. Its results:

==================================  =============================================
step                                base
==================================  =============================================
four-state reset check              pass, 20,000 cycles
scan shift, 8 chains                pass (594 to 595 flops on ``clk``, 1,454 on ``ring_clk``)
base RTL and netlist unchanged      pass (23f3610, same netlist)
checks fail on bad inputs           both rejected as expected
TopMetal2 (``check_top_metal``)     pass
clock tree (``check_clock_tree``)   fail: clk skew 0.774 ns at the slow corner (limit 0.6)
sign-off ``clocks``, both grades    fail: two spare clock pins at 151.9 ps, typical (limit 150)
sign-off slack, both grades         pass, every path class with room
                                    (``runs/timing_classes_1_3.rst``)
ECO stage (``flow/eco_metal.tcl``)  fail: a net left over the fanout limit
==================================  =============================================

The base's latest clock pins are the event reporter's and readout's
registers (2.663 ns at the slow corner) and its earliest some spare
flip-flops of the reserve (1.850 ns). The tree builder's own estimate
already showed 1.40 ns of skew, against 0.91 ns for the layout of trial
``t2`` (base RTL dfccc2a, the same function), whose final skew was
0.492 ns. The tree builder's ``-balance_levels`` is obsolete in this
OpenROAD and changed nothing in a rerun of the tree stage on the run's
placement. The run's clock tree picture (``runs/clock_tree_1_3_b.png``,
layout in ``runs/route_1_3_b.png``) shows the likely cause: one level of
the tree branches in the north channel and sends some 25 long wires south
across the SRAM field to the event reporter and readout registers in the
south channel, which then arrive last. The two spare pins were under the hold fix stage's 0.24 ns
limit at the slow corner. A limit of 0.225 ns did not reach them either
(trial ``p8``, the hold fix rerun on this run's post-route database:
sign-off's clocks check still 151.9 ps on ``spare_reserve_22_q_0``), so
the limit went back to 0.24 ns. Commit c191b86 has the stage also judge clock
pins at the typical corner (over 140 ps), as sign-off does; rerun on this
run's post-route database (trial ``p8b``), it gave spare_reserve_22_q_0
a leaf buffer, and sign-off's clocks, slack and electrical checks passed
under ``fmtrig_125`` (setup +0.263 ns, hold +0.094 ns). The skew stayed
at 0.775 ns. The ECO stage now moves base loads
behind a fanout buffer when a full net stays over the limit (commit
5f452de); that change has not been through a clean run.

The ECO stage of 5f452de was then run on a copy of this run's base (trial
``p6eco``): it completes, with one base load following the spare loads
behind a fanout buffer, and sign-off's frozen, equiv, antenna and slack
checks pass under ``fmtrig_125_eco``, but ``electrical`` fails on 17 pins
of one net at 3.257 ns of slew at the slow corner (``_35698_/A`` and a
spare input of the ring group on the same net), besides the two spare
clock pins of the base. The long-wire rule of the ECO stage, which judges
an input by its distance from the driver, did not catch that net. Judging
each rewired net by its estimated slew is the next step.

Release 1.2
-----------

Commit d486625 was cloned into an empty build folder (``build`` a link to
an empty cache folder) to run ``make signoff SIGNOFF_FLAGS=--record``.
While the base was in detailed routing, the checkout was moved to commit
a3fbd23, which differs from d486625 only in ``flow/hold_fix.tcl`` (its
antenna repair). That stage had not started, so make read the new script
when it reached it and built every later stage from a3fbd23's files. The
whole run took 96 minutes: the base flow 33, its sign-off and own checks
28, the ECO layout 8 and its sign-off and own checks 27. ``make views``
and ``make views-eco`` ran in the same checkout once each revision's
layout was built, beside the sign-off.

==================================  ===============================  ===============================
step                                base (``fmtrig``)                ECO (``fmtrig_eco``)
==================================  ===============================  ===============================
``signoff run --record``            SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
power sources match the grid        pass                             pass
trigger latency                     pass, 16 cycles                  pass, 16 cycles
clock tree (``check_clock_tree``)   pass                             pass
TopMetal2 (``check_top_metal``)     pass                             pass
checks fail on bad inputs           both rejected as expected
changed layers                                                       Metal1 to Metal5, Via1 to Via4
scan shift, 8 chains                pass                             pass
four-state reset check              pass, 20,000 cycles              pass, 20,000 cycles
base RTL and netlist unchanged      pass (f985470, same netlist)
==================================  ===============================  ===============================

``make signoff`` ended with ``make signoff-base: every step passed`` and
``make signoff-eco: every step passed``, and ``runs/signoff.csv`` is the
record it wrote. The views written:

* ``build/fmtrig/views`` and ``build/eco_layout/views``: GDS, abstract LEF
  (antenna data on all 176 signal pins), netlists with and without supply
  pins, Liberty and SPEF for each corner (each Liberty in a session of its
  own), and the SDC of each mode. 13 files, about 200 MB, for each
  revision.

Release 1.1
-----------

Commit ad99d24 was cloned into an empty build folder to run ``make gds
final``, then ``make signoff-base SIGNOFF_FLAGS=--record`` and ``make
signoff-eco SIGNOFF_FLAGS=--record`` side by side. Both ended SIGNOFF PASS
and wrote ``runs/signoff.csv`` (commit afc17ad), but the four-state reset
simulation of both failed: Icarus could not compile the member selects on
a parameter in ``rtl/ring_regs.sv``. Commit f985470 wrote them as bit
selects, and its synthesis gives a byte-identical netlist.

The clone was then moved to commit afc17ad, with the build folder kept.
``make gds final eco-layout`` reran only the two syntheses, which gave the
same netlists, so no layout stage ran again. ``make signoff-base`` and
``make signoff-eco`` then ran side by side, without flags:

* the base's flow had taken 44 minutes from synthesis to GDS while two
  sign-off runs shared the machine; its ``final.def`` is byte-identical to
  that of ``power_pass2``,
* ``make signoff-base`` took 28 minutes, and ``make eco-base-unchanged``
  within it found ``rtl/`` equal to commit f985470 and the netlist equal
  to a fresh synthesis,
* ``make signoff-eco`` took 28 minutes, the ECO layout being already
  built (its ECO stage, post-route and finish had taken 16 minutes in the
  first run).

The runs' own last lines::

   SIGNOFF PASS fmtrig: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift_sim: PASS, 8 chains, build/fmtrig/final.odb, 86 s
   reset_xcheck: PASS, 20000 clk cycles after both resets, seed 1, 10 s
   make signoff-base: every step passed
   SIGNOFF PASS fmtrig_eco: 31 passed; not applicable: rebuilt, levels, faults
   scan_shift_sim: PASS, 8 chains, build/eco_layout/final.odb, 80 s
   reset_xcheck: PASS, 20000 clk cycles after both resets, seed 1, 8 s
   make signoff-eco: every step passed

The record check passed in both, against the figures that the first run
recorded. ``make views`` in the same checkout then wrote the base's hand-off
views: the abstract LEF with antenna data on its 176 signal pins (gate area
on 59 inputs, diffusion area on 117 outputs) and Liberty for the three
corners, each in a session of its own. The ECO revision's views
(``make views-eco``) were not written in this run. The FAIL lines in the logs are ``make check-layout-bad``, which
must see the clock tree and TopMetal2 checks fail on damaged inputs.

Release 1.0
-----------

Commit cd518b6 was cloned into an empty build folder. In that clone,
``make gds final`` ran first, then ``make signoff-base`` and ``make
signoff-eco`` side by side (the two halves of ``make signoff``, which runs
them one after the other).

* ``make gds final`` took 21 minutes 40 seconds, synthesis to the base's
  GDS and its timing reports. Its ``final.def`` is byte-identical to the
  one that the stage-by-stage runs had built (``route_pass8``), since every
  stage runs at a pinned thread count.
* ``make signoff-base`` took 29 minutes: the whole ``signoff run`` and the
  project's own checks, and ``make eco-base-unchanged``, which synthesized
  the base again and found the netlist equal to the flow's.
* ``make signoff-eco`` took 37 minutes 22 seconds: the ECO revision's synthesis,
  the ECO stage on the base's routed database, post-route and finish, the
  whole ``signoff run`` of ``fmtrig_eco`` and the own checks on its layout.

The runs' own last lines::

   SIGNOFF PASS fmtrig: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff-base: every step passed
   SIGNOFF PASS fmtrig_eco: 31 passed; not applicable: rebuilt, levels, faults
   make signoff-eco: every step passed

Both runs read ``runs/signoff.csv`` and their figures lie within its 2%
(the record check passed in each). The figures are those of the README.
