ECO revision: the hop hold on the routed base
=============================================

``make eco-layout`` patched the ECO revision's netlist into the base's
final database of ``route_pass8`` (commit 7cebbe1), then ran the base flow's
post-route and finish stages on the result in ``build/eco_layout``. No
stage before the post-route repair ran again: SRAMs, pins, power grid,
clock tree and the place of every base cell are those of the base.

Patch
-----

``scripts/eco_cones.py`` compares the ECO netlist (``build/eco/synth.v``,
synthesized from ``rtl/`` with ``eco/rtl.patch``) with the database. Every
register keeps its RTL name in both, so new registers are those missing
from the database, and a changed register is one whose input cone in the
ECO netlist reaches a new register. Six register inputs changed:
``u_track_loop.loop_hold_q/D``, where the hold term enters, and the ring
readback registers ``ring_out[3..7]_reg/D``. The other 6,185 register inputs
that synthesis had mapped differently have the same inputs and were left
alone, and the equivalence check covers them.

The script reuses base nets that already carry a signal of the cone
(32 nets, 3 of them proved equal with z3), and puts a gate on an old net
where synthesis merged the new term into an old cone (8 places). The patch
was simulated with 4,096 random patterns against the ECO netlist at its 27
pins before use. From ``build/eco_layout/reports/eco_size.rpt``:

=================================  ======  =========================
figure                             ECO     requirements' estimate
=================================  ======  =========================
flops added                        21      about 10
logic cells added                  81      about 100 gates
tie cells added                    10
cells removed (dead old cones)     10
existing cells moved               0       at most 300
nets routed again                  125
nets added                         117
=================================  ======  =========================

The 21 flops are the field's working copy and COMMIT transfer register on
``ring_clk`` (10), and its committed copy, the start register and the
counter on ``clk`` (11), as the specification lists them. Each new flop's
clock pin joined the nearest leaf net of its own tree with fewer than 8
loads, and each flop went into the scan chain of its domain between the two
neighbouring flops where it adds the least wire. Chain 1 grew from 566 to
577 flops and chain 7 from 1,426 to 1,436. Sixteen inputs that would have
pushed an old net over a fanout of 8 moved to a buffered copy of that net.

New cells were placed at the centroid of their neighbours with every base
cell locked, so the detailed placer moved no base cell. The incremental
global route and the detailed route took the changed nets, and the
post-route stage found 6 nets to route again and resized nothing.

Timing in the flow
------------------

The flow's final report reads the same extraction as sign-off.

===============================  ======  ======
figure (ns)                      base    ECO
===============================  ======  ======
setup, func, slow                +0.225  +0.231
hold, func, fast                 +0.084  +0.084
loop register to loop register   +0.688  +0.693
clk skew, slow                   0.530   0.532
clk insertion, slow              2.277   2.277
===============================  ======  ======

The hold term enters only ``loop_hold_q``'s input, whose path has more than
4.5 ns of setup slack, so the loop's own path is unchanged.

Sign-off
--------

``signoff run signoff/fmtrig_eco.toml --record`` at commit 52b75aa::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1351 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS fmtrig_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's own figures: setup +0.231 ns at slow, hold +0.084 ns at fast,
worst path into the loop registers +0.492 ns, power 62.8 mW, IR drop 0.19%.
Its frozen check counts 114 cells added, 10 removed, 0 resized, 0 moved
and 321 nets routed again. The router reworks about 200 untouched nets on
its own around the changed ones, so this is more than the stage's 125.
The timing excerpts of both revisions are in ``runs/timing_base.rst`` and
``runs/timing_eco.rst``.

The project's own checks on the ECO layout all pass: clock tree at three
corners in both modes, TopMetal2, latency, scan shift through all eight
chains (5,406 flops), the four-state reset simulation of the ECO RTL and
the IR feed points.

Along the way
-------------

The first ECO runs were made on a base whose clock trunk still had a
double-width rule. The router dropped the tapered segments of those nets
when it wrote back the wires that it did not route, and left the clock
port's net open. The base now routes the trunk on the default rule, and
both the ECO stage and the post-route stage stop if any net has a
non-default rule (``runs/closure_base.rst``).
