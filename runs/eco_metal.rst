Hop hold as a metal-only ECO, releases 1.2 and 1.3
==================================================

The ECO revision of release 1.2 is the hop hold made on the base's spare
cells, with every cell of the base, fill included, keeping its master and
place. ``flow/eco_metal.tcl`` runs the cone script on the routed base,
maps the changed cones onto the spare types with ``scripts/eco_spares.py``
(SAT-proved against the patch), binds each gate to the nearest free spare
of its type, the loop's hold term first, rewires, and routes only the
changed nets. Its database is the revision's last routing stage, so no
repair, hold fix or fill step runs on it. Sign-off holds it with
``[frozen] keep`` including ``base_layers`` and goals of 0 on cells added,
removed and moved.

Trial on the first base with spares
-----------------------------------

The whole hop hold ran on ``spares_pass1``, the first routed base with
spares, and each of sign-off's frozen, equiv, crossings, timing and
antenna checks ran with ``--only`` and its own ``--out``. It found four
faults while the base could still change, all fixed for ``spares_pass2``.

* frozen, equiv and crossings: sign-off's Yosys could not read either
  netlist, because a tie cell and its net had the same name
  (``spare_loop_a21oi_1_36_A1_tie``). Fixed by naming tie nets
  ``<spare>_<pin>_tie_net``.
* timing: ``parasitics`` failed on 1,482 tie nets with partial
  parasitics, the same name clash in the SPEF. Slack and electrical
  passed.
* antenna: four nets over the ratio, the D inputs of ``ring_out[3]``,
  ``[6]`` and ``[7]`` (up to 370 against 200) and an existing net routed
  again for a new load (212.8). Fixed in the ECO stage: a net over the
  ratio takes the nearest free spare diode and is routed again.
* crossings, on copies with the nets renamed: two loop spares had
  RESET_B on ``rst_n`` through buffers, the reset synchronizer's own
  input, and were taken for synchronizer stages. Fixed in the spares
  stage: the resets come from the group's reference register, or from a
  synchronized reset of the domain.

With the tie nets renamed in copies of both databases, frozen passed
(``base_layers``, 0 cells added, removed or moved) and equiv passed. The
spare flip-flops keep their base names and equiv matched them to the ECO
netlist's registers without a setting.

Release 1.4
-----------

The figures below are from ``make signoff SIGNOFF_FLAGS=--record`` of
commit d238137 in a clean checkout (run ``signoff_release_clean_1_4_a``,
``runs/signoff_release_clean.rst``): ``flow/eco_metal.tcl`` on the base
built there, with the hop hold patch of 1.3 on the 1.3 RTL, which 1.4
keeps. Release 1.4 changed the synthesis (flops, no ABC buffering), so the
patch that ``scripts/eco_cones.py`` writes is new: 21 flops and 120 logic
cells, mapped onto 207 spare logic cells (153 in 1.3). Sign-off's results
of the revision at both periods are in the README and in
``runs/timing_eco_1_4.rst`` and ``runs/timing_eco_125_1_4.rst``.

Spare use
~~~~~~~~~

The ECO takes 33 spare buffers for its own wiring: 17 for fanout, 4 for
slew and 12 for long wires. In all 261 spares are used and 925 left,
counted from ``reports/eco_size.rpt`` of the ECO folder.

=======  ====  ====
region   used  left
=======  ====  ====
ring     157   82
shadows  24    13
loop     3     64
units    4     20
reserve  73    746
=======  ====  ====

The ring side's group, sized on the redone mapping, held most of its
cones (65 of its 101 NAND2). 21 long wires from weak drivers found no free
spare buffer within 200 um and stay as they are; sign-off's electrical
check passes with them. One unused spare diode was moved for an antenna.

====================================  =============================================
item                                  count
====================================  =============================================
spares used                           261 (207 logic, 21 flip-flops, 33 buffers)
cells added, removed or moved         0
nets routed again (ECO stage)         672
new nets                              240
masks changed                         Metal1 to Metal5, Via1 to Via4
====================================  =============================================

Release 1.3
-----------

The figures below are from ``make signoff SIGNOFF_FLAGS=--record`` of
commit da21d4a in a clean checkout (run ``signoff_release_clean_1_3_e``,
``runs/signoff_release_clean.rst``): ``flow/eco_metal.tcl`` on the base
built there at 8.0 ns, with the hop hold patch rebased on the base RTL of
23f3610. Sign-off's results of the revision at both periods are in the
README and in ``runs/timing_eco_1_3.rst`` and
``runs/timing_eco_125_1_3.rst``.

Spare use
~~~~~~~~~

The patch maps onto 153 spare logic cells and 21 flip-flops, and the ECO
takes 31 spare buffers for its own wiring: 3 for fanout, 7 for slew and
21 for long wires. In all 205 spares are used and 832 left, counted from
``reports/eco_size.rpt`` of the ECO folder.

=======  ====  ====
region   used  left
=======  ====  ====
ring     60    28
shadows  29    8
loop     27    50
units    2     21
reserve  87    725
=======  ====  ====

The reserve clusters' ``buf_4`` cells of 1.3 gave 25 of the 31 buffers.
The slew rule put the new inputs of seven weak-driver nets behind a
buffer near their driver, among them the ``sg13g2_nor4_1`` net
``_06431_`` (2.16 ns estimated at the slow corner), which had failed
sign-off's electrical check at 3.134 ns in trial ``q8beco``. The distance
rule then found no free spare buffer within 200 um of the driver for 24
long wires, which stay as they are; sign-off's electrical check passes
with them. ``reports/eco_size.rpt`` has no line of its own for the seven
slew buffers; they are in its binding list as ``slew:`` items.

====================================  =============================================
item                                  count
====================================  =============================================
spares used                           205 (153 logic, 21 flip-flops, 31 buffers)
cells added, removed or moved         0
nets routed again (ECO stage)         534
new nets                              189
inputs moved for fanout               18
spare diodes moved for antennas       4 (D inputs of ``ring_out[3]`` to ``[5]`` and ``[7]``)
====================================  =============================================

Changed layers
~~~~~~~~~~~~~~

``scripts/changed_layers.py`` on the final DEFs of both revisions: no
component differs, and the ECO changes the same nine masks as in 1.2,
Metal1 to Metal5 and Via1 to Via4.

=========  =======  =======  =======  =====  ====
layer      base     ECO      removed  added  nets
=========  =======  =======  =======  =====  ====
Metal1     161,383  161,179  1,290    1,086  736
Metal2     408,161  408,859  4,010    4,708  770
Metal3     142,063  143,467  1,827    3,231  712
Metal4     26,327   27,470   539      1,682  383
Metal5     6,104    6,463    107      466    202
TopMetal1  2        2        0        0      0
Via1       161,379  161,175  1,290    1,086  736
Via2       153,795  154,221  1,474    1,900  708
Via3       21,810   22,284   454      928    379
Via4       7,924    8,375    148      599    202
=========  =======  =======  =======  =====  ====

Counts are wiring statements of the DEF, not shapes.

Release 1.2
-----------

The figures below are from ``make signoff SIGNOFF_FLAGS=--record`` of
commit a3fbd23 in a clean checkout (``runs/signoff_release_clean.rst``):
``flow/eco_metal.tcl`` on the base built there, then
sign-off and every own check of the ECO revision. Sign-off ended SIGNOFF
PASS with frozen (``base_layers`` kept; 0 cells added, removed, resized or
moved; 567 nets rerouted), equiv, crossings and antenna among its 30
checks. The shift simulation through all eight chains and the reset check
passed on it.

Spare use
~~~~~~~~~

The patch's 81 cells mapped onto 113 spare logic cells, the same as for
the sizing. With its 21 flip-flops and one buffer for fanout, the ECO
uses 135 spares and moves the diodes of two unused spare inputs.

=======  ====  ====
region   used  left
=======  ====  ====
ring     45    43
shadows  18    19
loop     21    56
units    2     21
reserve  49    635
=======  ====  ====

By type, the ring group's 14 AOI21 were all taken, and the reserve gave
the rest. The binding puts each cell at the mean of its neighbours and
takes the nearest free spare of its type, so the hop counter's five
flip-flops landed on spares up to about 400 um apart: two in the loop
group and three in reserve clusters. The counter still meets timing with
+0.227 ns of setup for the revision, but a binding that keeps a register
group together was not tried. The full binding is in
``reports/eco_size.rpt`` of the ECO folder.

====================================  =============================================
item                                  count
====================================  =============================================
spares used                           135 (113 logic, 21 flip-flops, 1 ``buf_4``)
cells added, removed or moved         0
nets routed again (sign-off's count)  567
new nets                              119
inputs moved to a buffered copy       12
spare diodes moved for antennas       2 (``_00113_``, ``ring_out[7]_reg`` D)
====================================  =============================================

Against the requirements' estimate of about 100 gates and ten flops, the
ECO is 113 gates and 21 flops, as in 1.1, since the field needs a working
copy, a COMMIT transfer register and a committed copy beside the counter.

Crossings
~~~~~~~~~

The five transfer bits took ``spare_ring_cfg_xfer_q_11`` to ``_15`` and
the five committed bits ``spare_shadow_q_0`` to ``_5``, so the SDC's bound
from ``*cfg_xfer*_q*`` to ``*shadow*_q*`` covers them without an ECO
SDC, and the revision's qualified crossing entry names
``spare_ring_cfg_xfer_*`` (SR-1). Two working bits took ring group
spares of the same name; they have no path to the shadows.

Changed layers
~~~~~~~~~~~~~~

``scripts/changed_layers.py`` compares the final DEFs of both revisions,
wiring statement by wiring statement, layer by layer. No component
differs. The ECO changes nine masks: Metal1 to Metal5 and Via1 to Via4.
TopMetal1 and the TopVias are unchanged. Metal1 and Via1 change at the
pins of the rewired cells, and the rest follows the router's incremental
route, which also moved wires of neighbouring nets. Holding Metal5 by
routing the ECO below it was not tried, because lowering the top layer on
a routed database stops at its old guides.

=========  =======  =======  =======  =====  ====
layer      base     ECO      removed  added  nets
=========  =======  =======  =======  =====  ====
Metal1     152,612  152,474  891      753    508
Metal2     385,944  386,660  3,083    3,799  565
Metal3     134,775  135,696  1,499    2,420  516
Metal4     25,046   25,534   523      1,011  269
Metal5     5,617    5,711    101      195    127
TopMetal1  2        2        0        0      0
Via1       152,608  152,470  891      753    508
Via2       145,483  145,819  1,156    1,492  513
Via3       20,803   21,072   393      662    269
Via4       7,479    7,606    152      279    127
=========  =======  =======  =======  =====  ====

Counts are wiring statements of the DEF, not shapes.

Timing
~~~~~~

From ``runs/timing_eco_1_2.rst`` (sign-off's reports): setup +0.227 ns at
slow, hold +0.087 ns at fast, recovery +0.263 ns and removal +0.194 ns,
the worst path into the loop registers +0.344 ns. Recovery was +0.290 ns
in the 1.1 ECO, where eleven new flops had to be hung on reset nets; here
the spares carry their reset from the base, and the base itself reads
+0.313 ns. The picture ``runs/spares_eco.png`` marks the used spares in
red.
