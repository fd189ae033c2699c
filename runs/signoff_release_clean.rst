Sign-off of both revisions from a clean checkout
================================================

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
