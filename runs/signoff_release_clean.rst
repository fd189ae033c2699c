Sign-off of both revisions from a clean checkout
================================================

We cloned commit cd518b6 into an empty build folder and ran, in that
clone, ``make gds final`` and then ``make signoff-base`` and ``make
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
