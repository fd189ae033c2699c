Compact derivative, release 1.5
===============================

The compact derivative is ``fmtrig`` built with ``design_compact.json``,
which defines ``FMTRIG_COMPACT``: six 1024x32 banks instead of twelve
512x32, two-cycle bank reads, and an outline of its own. It is built with
``make VARIANT=compact`` into ``build/fmtrig_compact``. The figures below
are from trial ``c1``, the first build of the derivative at commit 1c25e2c
(``runs/runs.csv``), against the stage databases of run
``signoff_release_clean_1_4_a``, which a rebuild of the released
configuration at 1c25e2c matched bit for bit through detailed placement.

Outline
-------

The outline is drawn by the released block's rule: a 2:1 rectangle, long
east-west, in whole rows of 3.78 um, with 10.08 um and 11.34 um between
die and core. We took the smallest outline that leaves at least
8,000 um2 of cell area below 53.0% starting utilization for the first
scan-swapped netlist, and fixed it in ``flow/floorplan.tcl``
(``COMPACT_ROWS`` in the Makefile) and in the floorplan check. The first
netlist has 607,180 um2 of standard cells at scan-flop area
(``floorplan_start.json``) and 841,096 um2 of macros.

====  ===================  ===================  ===========  ===========
rows  die (um)             core (um)            utilization  room at 53%
====  ===================  ===================  ===========  ===========
308   2,373.84 x 1,186.92  2,353.44 x 1,164.24  52.86%       3,908 um2
309   2,381.40 x 1,190.70  2,361.12 x 1,168.02  52.51%       13,377 um2
312   2,404.08 x 1,202.04  2,383.68 x 1,179.36  51.52%       41,669 um2
====  ===================  ===================  ===========  ===========

309 rows give a die of 2.836 mm2, 8.9% less than the released 3.112 mm2
and under the locked cap of 2,890,000 um2. The netlist is 22,020 um2
smaller than 1.4's at synthesis (530,587 against 552,607 um2 of logic),
mostly in the 192 bank output flops that six banks do not need.

First floorplan
---------------

.. image:: compact_place_1_5.png

The macros stand in three columns 30 um apart against the 80 um east
strip. Pair p is column p, west to east, with its even bank in the south
row (mirrored, pins facing north) and its odd bank in the north row (pins
facing south), so every pin edge faces the one channel of 495.10 um. The
logic region in the west is 971 um wide to the macros. The readout and
event pins sit in the north and south halves of the channel's mouth on the
east edge, with ``trig_out`` at mid height. The channel has no soft
blockages: the released block keeps its column gaps clear for routes
between its two channels, which the derivative does not have.

The placement fills the channel with the capture, readout and reporter
logic and the bank drivers, and the west region with the sample path.
Nothing in the congestion map or the paths below called for a change to
this first floorplan, so it was kept.

Read path
---------

The 1024x32 macro reads in 7.25 ns at the slow corner against 6.38 ns for
the 512x32. Worst ``A_DOUT`` path at detailed placement, slow corner,
8.0 ns, ideal clocks (``estimate_parasitics -placement``):

=====================================  ============  =========  =========
build                                  data arrival  required   slack
=====================================  ============  =========  =========
1.4, 512x32, one cycle                                          +0.690 ns
derivative, 1024x32, one cycle         7.631 ns                 -0.215 ns
derivative, 1024x32, two cycles (1.5)  7.631 ns      15.417 ns  +7.785 ns
=====================================  ============  =========  =========

The worst endpoint is ``u_readout.g_bank[1].data_q[5]``. The hold side of
the same paths is +2.551 ns at the slow corner, with the check on the
launch edge (``set_multicycle_path -hold 1``). A single-cycle read would
have failed at 8.0 ns before any wire of the clock tree was built, which
confirms the plan's estimate of about -0.47 ns after routing.

Placement against 1.4
---------------------

Both at detailed placement with the flow's own report, 8.0 ns:

==============================  ==========  ==========
figure                          1.4         derivative
==============================  ==========  ==========
setup, slow                     +0.114 ns   +0.182 ns
path into the loop, slow        +0.653 ns   +0.944 ns
hold before repair, fast        -0.073 ns   -0.094 ns
placed standard cells           756,221     713,649
global route usage              22.30%      21.25%
setup after the clock tree      +0.08 ns    +0.17 ns
setup at global route           -0.05 ns    -0.18 ns
==============================  ==========  ==========

Global route reads about 0.5 ns pessimistic at 8.0 ns (release 1.4,
AR-3). Its worst path in the derivative is inside the CORDIC
(``u_cordic_vec.vector_q[266]`` to ``vector_q[326]``), a class that
placement puts in the west region as in 1.4, so the memory change did not
move it.

Placed standard-cell area by group (``scripts/area_groups.py`` on the
placed netlists):

=====================  ==========  =============  ==========  =============
group                  1.4 cells   1.4 area um2   derivative  derivative um2
=====================  ==========  =============  ==========  =============
synthesized logic      26,875      281,819        25,694      269,865
registers              5,465       347,049        5,263       334,457
clock gates            102         3,146          96          2,961
repair buffers         5,127       45,765         4,622       39,594
reset trees            730         10,596         730         10,596
ties                   2,753       19,980         2,093       15,190
spare cells            1,186       19,897         1,018       16,827
spare ties and diodes  4,402       27,969         3,802       24,159
total                  46,640      756,221        43,318      713,649
=====================  ==========  =============  ==========  =============

The derivative has 892 spare logic cells and 126 spare flops against
1,036 and 150: the reserve clusters follow their 100 um reach rule in the
smaller outline, and the hop hold's groups are the same.

Hop hold trial
--------------

The whole metal-only hop hold was built on c1, the derivative's first base
with spares, before that base was closed (trial ``c1eco``, ``make
VARIANT=compact eco-layout``). The spare groups were still 1.4's.

* The patch of the derivative's netlists is larger than 1.4's: 21 flops and
  171 logic cells, which ``scripts/eco_spares.py`` maps onto 316 spare
  cells against 207. Most of the difference is in the ring region, 140
  NAND2 against 67, because the synthesis of the derivative maps the ring
  registers' load enables differently.
* Every cell found a spare, and 384 spares were used. The frozen, equiv,
  crossings and antenna checks passed under ``fmtrig_compact_125_eco``.
* Setup failed by 1.109 ns at 8.0 ns on the hop counter. With the ring
  group's 101 NAND2 used up, the binding took reserve clusters 300 um
  from the loop group, and the path from ``spare_loop_q_1`` to
  ``spare_reserve_84_q_0`` crossed three groups and two clusters with
  up to 1.4 ns of slew.

::

    spare_ring_cfg_xfer_nor2_1_197/Y (sg13g2_nor2_1)   slew 1.423  5.643 ns
    spare_reserve_89_nand2_1_2/Y (sg13g2_nand2_1)      slew 1.087  7.053 ns
    spare_reserve_84_q_0/D                                         10.457 ns
    slack (VIOLATED)                                               -1.109 ns

The same build showed a second fault of the base. Global placement sized
25 pin registers of the capture control, which each drive six banks from
the one channel, up to ``sg13g2_sdfrbpq_2``, and the scan chains, which
take ``sg13g2_sdfrbpq_1`` alone, left them out: sign-off's structure and
constrained checks failed on their open scan inputs in both grades, and
every other check of ``fmtrig_compact`` and ``fmtrig_compact_125``
passed.

Both were fixed in the base before it was closed (commit 2ae39aa):

* The hop hold's groups of the derivative are sized from its own mapping,
  at half again of the need by type and region: the ring group has 210
  NAND2, 72 A21OI and 44 NOR2, and the loop group 14 inverters, 11 NAND2
  and 9 each of A21OI and NOR2. The reserve clusters follow their reach rule
  as before.
* In the derivative the flow does not use ``sg13g2_sdfrbpq_2``, so the
  placer buffers the pin registers' loads instead. The released
  configuration's list is unchanged, because its databases must stay those
  of release 1.4 (its one ``sg13g2_sdfrbpq_2``, the spare flop
  ``spare_reserve_23_q_0``, is listed in the README as a weakness).

Closing the base
----------------

Trial ``c2`` is c1 rebuilt from global placement with both fixes. The
hop hold was built on it again (trial ``c2eco``) before the base was
closed, and sign-off's timing, structure and constrained groups were run
on both under ``fmtrig_compact_125``, with the frozen, equiv, crossings
and antenna checks on the ECO:

=================================  ==========  ==========  ==========
figure at 8.0 ns                   c1          c2          c2eco
=================================  ==========  ==========  ==========
setup, sign-off                    +0.344 ns   +0.258 ns   +0.255 ns
hold, sign-off                     +0.091 ns   +0.091 ns   +0.093 ns
path into the loop, flow           +0.672 ns   +0.568 ns   +0.567 ns
clk skew, slow                     0.503 ns    0.445 ns
clk insertion, slow                2.534 ns    2.403 ns
hold delay cells                   24          82
spares used by the ECO             384         379
structure and constrained          fail        pass        pass
=================================  ==========  ==========  ==========

The base was then closed at commit a56a920, and the release run built it
again from a clean checkout.

The released configuration
--------------------------

The released configuration was rebuilt in the release run and compared
stage by stage with the build of commit d238137 in run
``signoff_release_clean_1_4_a`` by ``scripts/compare_builds.py``. The
netlist and the databases up to the clock tree are equal byte for byte.
From global route on, the databases differ in their bytes but write the
same DEF at every stage, and the final DEF, netlist, SPEF and GDS are the
same, so the two layouts are one. The global router keeps data in the
database that no DEF carries. A rebuild of commit 1c25e2c earlier in the
session (``relchk``) matched 1.4's databases byte for byte at every stage
of both revisions.

::

    EQUAL 4_1_cts.odb              sha256 4dbff07c3df55194
    EQUAL 5_1_global_route.odb     sha256 dc46a92ac0c226c3 against c410e712e2b476b0; same DEF (sha256 5773acb3fa4fd6e2)
    EQUAL 5_4_hold_fix.odb         sha256 212244773cc50b8e against 6a9bebe2a55a7d6b; same DEF (sha256 3be1262525044e5e)
    EQUAL final.def                sha256 3be1262525044e5e
    EQUAL final.v                  sha256 ee46381659ce5355
    EQUAL final.gds                same layout (strmcmp)
    compare_builds: 19 equal, 0 different or missing

The same script run on trial c2 against 1.4's build reports all 19 files
different, with ``strmcmp`` naming a layer that only one layout has.

Routed area
-----------

Standard-cell area of the routed bases by group, from the ``final.v`` of
run ``signoff_release_clean_1_5_a`` by ``scripts/area_groups.py``
(Liberty areas at the slow corner; fill and decap cells are not in the
netlist). The released base is release 1.4's layout.

=====================  ==========  =============  ==========  =============
group                  1.4 cells   1.4 area um2   derivative  derivative um2
=====================  ==========  =============  ==========  =============
synthesized logic      26,875      281,922        25,694      269,983
registers              5,465       347,049        5,263       334,222
clock gates            102         3,146          96          2,961
repair buffers         5,279       47,969         4,690       40,552
reset trees            730         10,596         730         10,596
clock tree             1,994       39,389         1,819       36,259
hold cells             1,030       16,141         442         7,069
ties                   2,753       19,980         2,093       15,190
antenna diodes         65          354            131         713
spare cells            1,186       19,897         1,179       18,030
spare ties and diodes  4,402       27,969         4,502       28,604
total                  49,881      814,412        46,639      764,178
=====================  ==========  =============  ==========  =============

The derivative's die is 2,835,533 um2 against 3,112,014 um2 (8.9% less),
with 841,096 um2 of macros against 956,639 and 764,178 um2 of routed
standard cells against 814,412. The balance stage put 8 buffers on its
tree against 72, and the hold fix 82 delay cells against 374, because
its six SRAM clock taps needed little moving.

Sign-off
--------

The derivative's base passed both sign-offs in run
``signoff_release_clean_1_5_a`` (commit a56a920), and its ECO revision
passed every check but the record in the ECO sign-offs run again on the
same databases (``runs/signoff_release_clean.rst``). Worst paths and the
loop path are in ``runs/timing_compact_base_1_5.rst``,
``runs/timing_compact_base_125_1_5.rst``,
``runs/timing_compact_eco_1_5.rst`` and
``runs/timing_compact_eco_125_1_5.rst``, power in
``runs/power_compact_1_5.rst``. ``runs/route_compact_1_5.png`` is the
routed base of that run, and ``runs/clock_tree_compact_1_5.png`` its clock
tree over the SRAM field, each level in its own colour.

.. image:: route_compact_1_5.png
