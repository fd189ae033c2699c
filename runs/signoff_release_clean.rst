Sign-off of both revisions from a clean checkout
================================================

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
