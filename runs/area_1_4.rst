Release 1.4 area recovery
=========================

Starting utilization of the fixed outline (core 2,474.40 x 1,224.72 um,
3,030,447 um2) by the floorplan's own figure (``floorplan_start.json``:
every cell of the scan-swapped netlist, each flop at its scan flop's area,
plus the twelve SRAMs of 956,639 um2), and the work that brought it from
54.1% to 52.4%. Every trial is in ``runs/runs.csv``.

Measurement first
-----------------

Area by unit of the frozen 1.3 RTL at 8.0 ns, made by ``make area-by-unit``
(``scripts/unit_area.py``, ``scripts/unit_slack.tcl`` and a synthesis by
``flow/synth.tcl`` with ``SYNTH_KEEP_HIERARCHY=1``, which keeps the RTL
modules through mapping). Columns: cells and flops of the hierarchical
synthesis, its area with flops at the scan flop's area (``sg13g2_sdfrbp_1``,
68.95 um2, in 1.3), the part of it that is not flops, and ABC's buffers;
then the logic and repair cells of the placed database
(``3_3_detail_place.odb`` of run ``signoff_release_clean_1_3_e``, which the
flow rebuilds exactly), each given to the unit of the registers, macro pins
or ports that it reaches first, and the part of their area whose worst setup
slack at the slow corner is within 1 ns of the worst (+0.237 ns, so under
+1.237 ns). The hierarchical synthesis keeps 42 registers that the flat one
merges, and its per-module mapping differs a little from the flat run's, so
its total stands beside the flat netlist's.

Release 1.3 (commit da21d4a):

===============  ======  =====  ========  =========  =======  ============  ==========  ========  ====
unit             cells   flops  area um2  logic um2  buffers  placed cells  placed um2  near um2  near
===============  ======  =====  ========  =========  =======  ============  ==========  ========  ====
ring_regs         4,081  1,395   133,720     37,539      267         2,315      32,023         0    0%
cordic_vec        9,265    512   124,359     89,058      206         9,611      97,044    42,368   44%
event_reporter    4,735    889   103,685     42,391      394         4,183      44,460     3,388    8%
trig_unit x8      6,728    208    82,335     67,994      168         6,797      66,993     2,500    4%
config_shadow     3,160    796    76,291     21,409      232         2,511      21,229        18    0%
readout           1,910    755    68,728     16,673      118         1,314      17,431       201    1%
capture_ctrl        882    620    45,287      2,540       10           497       4,923         7    0%
track_loop        2,885    115    35,418     27,489      235         2,855      27,880    12,619   45%
loop_fanout         104    100     6,924         29        4            23         167         0    0%
freq_diff           169     33     3,770      1,495        2           101       1,196         0    0%
ring_node            99     31     2,916        778        1            34         419         0    0%
iq_input             34     34     2,344          0        0            48         348         0    0%
reset_sync           36     18     1,470        229        0             1           7         0    0%
sram_512x32 x12      48      0       348        348        0           808       8,753         0    0%
trig_combiner        12      1       172        103        0             0           0         0     -
output ports          0      0         0          0        0           133       1,190         0    0%
spares                0      0         0          0        0            15         140         0    0%
top registers         0      0         0          0        0         1,669      16,569       668    4%
total            34,148  5,507   687,768    308,076    1,637        32,915     340,772    61,770   18%
flat netlist     34,372  5,465   682,810    306,014                                                   
===============  ======  =====  ========  =========  =======  ============  ==========  ========  ====

What the table shows:

* Flops are 55% of the area at the floorplan: 5,465 at 68.95 um2 are
  376,800 um2 of 682,869. The ring registers, the reporter, the shadows,
  the readout and the capture control are mostly flops.
* 82% of the placed logic is more than 1 ns from critical. The logic near
  critical is in the CORDIC (44% of its logic), the tracking loop (45%),
  the reporter (8%), the trigger units' compares (4%) and the port
  registers' cones.
* ABC's buffering put 1,637 buffers (11,786 um2) into the netlist that the
  floorplan counts; placement repair then reworked them.

Synthesis trials
----------------

Whole-netlist synthesis of the 1.3 RTL at 8.0 ns with variants of the 1.3
script, starting utilization counted as the floorplan counts it. ABC's own
delay figure is left out: without its buffering it reads every net
unbuffered and says nothing.

=====  ==========================================  =========  =======
trial  change from the 1.3 script                  cells um2  start
=====  ==========================================  =========  =======
1.3    release run (da21d4a)                         682,869   54.10%
x1     no ``buffer``, ``upsize``, ``dnsize``         671,024   53.71%
y2     x1, and logic outside the input cones of      671,839   53.74%
       the 944 endpoints under 1.5 ns at
       placement in 1.3 mapped for area (40% of
       the gate-level cells)
y3     x1, and the low-slack units' logic (by        672,434   53.76%
       source file) mapped for area
D3     x1 with ``dc2`` ahead of the delay mapping    627,994   52.29%
x2     x1 with the whole netlist mapped for area     623,906   52.16%
1.4    x1, every flop ``sg13g2_dfrbpq_1``            632,133   52.40%
=====  ==========================================  =========  =======

Mapping the logic with slack for area (y2, y3) saved nothing: ABC's area
mapping saves area in the adders near critical, where ``dc2`` takes the
Kogge-Stone adders apart (D3, x2), and the 1.0 trial found that 1.9 ns
slower on the loop (AR-4). So all logic keeps the delay mapping, and the
area comes from the two other causes that the table shows:

* The flops map to ``sg13g2_dfrbpq_1``, scan twin ``sg13g2_sdfrbpq_1``
  (63.50 um2 against 68.95), which saves 29,747 um2. No register of 1.3
  uses an inverted output (every ``Q_N`` in the 1.3 netlist was open), and
  at the slow corner the two scan flops' clock to output differs by up to
  0.02 ns and their setup by 0.01 ns or less.
* ABC does no buffering or sizing (x1), which saves 11,786 um2. Mapping
  also changed a little with the flop: 32,436 logic cells against 32,724.

Both are synthesis changes; the RTL stays frozen at 1.3's.

Release 1.4, same measurement (flops at ``sg13g2_sdfrbpq_1``'s 63.50 um2;
placed database of run ``signoff_release_clean_1_4_a``, by ``make area-by-unit`` in
that checkout; the same as the build of commit f419165 at that stage):

===============  ======  =====  ========  =========  =======  ============  ==========  ========  ====
unit             cells   flops  area um2  logic um2  buffers  placed cells  placed um2  near um2  near
===============  ======  =====  ========  =========  =======  ============  ==========  ========  ====
ring_regs         4,092  1,395   124,555     35,966        0         2,728      33,251         0    0%
cordic_vec        8,664    512   117,154     84,640        4         9,191      94,160    45,117   48%
event_reporter    4,228    889    94,051     37,596        6         4,057      42,758     3,371    8%
trig_unit x8      6,712    208    79,298     66,089        0         6,921      67,712     6,191    9%
config_shadow     2,928    796    70,260     19,711        0         2,280      20,027       729    4%
readout           1,729    755    63,155     15,210        0         1,283      17,977       100    1%
capture_ctrl        842    620    41,459      2,086        1           509       5,712       501    9%
track_loop        2,645    115    32,780     25,478        0         2,927      28,426     6,510   23%
loop_fanout         104    100     6,379         29        4            30         341         0    0%
freq_diff           167     33     3,643      1,548        0           114       1,295         0    0%
ring_node           100     31     2,732        764        0            39         457         0    0%
iq_input             34     34     2,159          0        0            47         377         0    0%
reset_sync           36     18     1,372        229        0             1          15         0    0%
sram_512x32 x12      48      0       348        348        0           778       8,301         0    0%
trig_combiner        12      1       167        103        0             0           0         0     -
spares                0      0         0          0        0            17         216         0    0%
output ports          0      0         0          0        0           132       1,176         0    0%
top registers         0      0         0          0        0         1,678      16,034     1,136    7%
total            32,341  5,507   639,514    289,798       15        32,732     338,237    63,655   19%
flat netlist     32,456  5,465   632,078    285,029                                                   
===============  ======  =====  ========  =========  =======  ============  ==========  ========  ====

Judged against 1.3 at the same stage
------------------------------------

The 1.3 base at each stage is the stage database of run
``signoff_release_clean_1_3_e``: the flow repeats exactly at its pinned
thread count, so rebuilding it gives the same database. Placement figures
are the flow's placement report (``flow/report_place.tcl``: placement
parasitics at 8.0 ns, ideal clocks); the tree and global route figures are
the stages' own reports after their repair.

==========================  =========  =========  =========  =========
placement, 8.0 ns           1.3        v0         v2         1.4
==========================  =========  =========  =========  =========
commit                      da21d4a    7d76b01    899e352    f419165
worst setup slack, slow     +0.237     +0.114     +0.239     +0.239
worst recovery slack        +0.53      +0.11      +3.47      +3.47
loop registers, slow        +0.794     +0.653     +0.653     +0.653
cell area um2               784,360    746,079    751,566    756,269
global route usage          23.04%     22.30%     22.62%     22.66%
overflow                    0          0          0          0
==========================  =========  =========  =========  =========

* v0 is the new synthesis alone. Without ABC's fanout buffers, the
  placer's repair strung the capture region's reset net as a chain of up
  to 15 ``sg13g2_buf_1`` (arrival 7.32 ns at ``evt_data[46]_reg``),
  which took recovery from +0.53 to +0.11 ns. ``repair_design
  -buffer_gain`` (trial v1) stopped with EST-0104.
* v2 builds each regional reset net's tree by place in the detail
  placement stage (``flow/detail_place.tcl``): the nets of 3,377 and 837
  loads lose 662 chained buffers and get three levels of ``sg13g2_buf_4``
  with eight loads each.
* The loop reads 0.14 ns lower than in 1.3 at placement: ABC's mapping of
  the loop adder differs with the flop change (an AND-OR carry chain
  where 1.3 had AOI/OAI), and placement repair now does the sizing that
  ``upsize`` did. It is settled at sign-off below.
* 1.4 adds the hop hold groups sized on the redone mapping (AR-5).

=======================================  ==============  ==============
later stages, 8.0 ns, worst setup slack  1.3             1.4
=======================================  ==============  ==============
clock tree, after its repair             +0.21 ns        +0.08 ns
global route, before its repair          -0.44 ns        -0.56 ns
global route, after its repair           -0.17 ns        -0.05 ns
=======================================  ==============  ==============

After the tree of v2, bank 5's SRAM read missed setup by 0.07 ns: the
south banks' taps hung on the register tree's nearest nets, clocked 2.93
to 3.04 ns at the slow corner with placement parasitics, while their data
registers, behind the bank clock gates on the free tree, were at 2.39 to
2.51 ns (1.3: SRAMs 2.83 to 2.87 ns, data registers 2.68 to 2.82 ns, read
slack +0.38 to +0.53 ns). Choosing the tap net by arrival at the tap stage
(v3) read arrivals that the later tree edits change and put taps on nets
up to 1,800 um away. Each SRAM's clock now hangs on the leaf net of its
bank's clock gate through two ``sg13g2_buf_4`` beside the gate and the
``sg13g2_buf_8`` tap (v4, ``flow/cts.tcl``), so it follows its data
registers through the same number of levels:

=====  ==============  ==============  ==============  ==============
bank   SRAM clock v2   data clock v2   SRAM clock v4   data clock v4
=====  ==============  ==============  ==============  ==============
0      3.033           2.428           2.249           2.436
1      2.928           2.514           2.332           2.523
2      3.007           2.495           2.302           2.503
3      3.036           2.499           2.326           2.518
4      2.932           2.507           2.343           2.526
5      3.008           2.391           2.206           2.400
6      2.643           2.631           2.453           2.648
7      2.693           2.606           2.454           2.638
8      2.631           2.599           2.460           2.630
9      2.664           2.634           2.457           2.651
10     2.705           2.604           2.454           2.636
11     2.660           2.602           2.451           2.633
=====  ==============  ==============  ==============  ==============

Arrivals in ns at the slow corner after the tree stage, placement
parasitics. The read slack of every bank is +0.80 to +0.84 ns at that
stage in v4, against -0.07 to +0.52 ns in v2.

Routed trials
-------------

The first routed build of the 1.4 flow (w1, commit 8b593ce) passed
sign-off's timing group under both grades (``signoff run --only timing``:
setup +0.365 ns at 8.0 ns and +0.875 ns at 8.51 ns, hold +0.077 ns,
recovery +1.181 ns, removal +0.408 ns), but the own clock tree check
(``scripts/check_clock_tree.py``) failed: the skew of ``clk`` was 0.844 ns
at the slow corner (0.583 ns in 1.3). The registers alone spread over
0.717 ns. The register tree's level-1 branch ``clkbuf_1_0_1_clk_regs``
reached its 1,113 registers between 1.90 and 2.02 ns, and the SRAM clocks,
now on their bank gates' leaf nets, came 0.2 ns before their data
registers, at 1.79 to 2.10 ns, while the reporter's ``time_high_q``
registers were at 2.68 ns. Quantiles of the registers' clock arrivals at
the slow corner (midway between early and late, as the check takes them):

=======  ======  ======  ======  ======  ======  ======  ======
release  min     1%      5%      median  95%     99%     max
=======  ======  ======  ======  ======  ======  ======  ======
1.3      1.944   1.972   1.983   2.149   2.386   2.455   2.519
w1       1.835   1.892   1.936   2.083   2.377   2.425   2.552
=======  ======  ======  ======  ======  ======  ======  ======

The tree builder balances its branches on its own estimates, so its
result moves with the placement; 1.3 met the limit by 17 ps. A clock
balance stage now follows the post-route repair (``flow/clock_balance.tcl``):
on the extracted layout, a branch whose earliest sink is more than
0.45 ns before the clock's latest sink, and which has room to move by all
that it needs, gets buffers at its input, and the new nets are routed. The
hold fix then works on that stage's own extraction, judges the slow corner
as well as the fast one, and gives an endpoint up to three delay cells.
The trials on w1's post-route database:

=====  ===============================================  ==========  ==========
trial  clock balance and hold fix                       clk skew    hold, flow
=====  ===============================================  ==========  ==========
w1     none                                             0.844 ns    +0.077 ns
w2     in the hold fix, two rounds, wires unrouted      not run     -0.080 ns
w3     own stage, routed, two rounds; hold at fast      0.592 ns    -0.127 ns
w4     one round, moves with partial room; hold at      0.660 ns    +0.023 ns
       both corners, one cell an endpoint
w6     one round, only moves with room; up to three     0.493 ns    +0.063 ns
       cells an endpoint
=====  ===============================================  ==========  ==========

Skew at the slow corner by the own check; hold is the worst of the flow's
final report at the slow and fast corners. In w2 and w3 the balance
moved the SRAM clock of bank 3 later and the hold fix, judging only the
fast corner, left its data inputs short at the slow corner. In w3 a second
round, reading the arrivals of unrouted buffers, moved the reporter's slot
5 registers from the earliest to the latest sinks (insertion 2.84 ns).
In w4 a branch moved for part of what it needed left the SRAM of bank 0
the earliest sink. w5 was w6's balance with w4's hold fix and stopped when
the hold fix script changed under it. w6 put 72 buffers on 32 branches and
374 delay cells; sign-off's timing group passed under ``fmtrig_125``
(setup +0.268 ns, hold +0.071 ns) and ``fmtrig`` (setup +0.778 ns) with
insertion 2.727 ns, and its ECO (trial ``w6eco``, ``make eco-layout`` on
w6) passed the timing group and the frozen, equiv, crossings and antenna
checks under ``fmtrig_125_eco`` (setup +0.265 ns) and the timing group
under ``fmtrig_eco`` (+0.775 ns) before the clean run was started.

In w1 the level-1 branch ``clkbuf_1_0_1_clk_regs`` reached its 1,113
registers between 1.90 and 2.02 ns at the slow corner, while the latest
register of clk was at 2.68 ns (0.717 ns of skew among the registers
alone). The rule that w6 settled on, and that the stage keeps: a branch
moves only if its own latest sink leaves room for all that it needs (less
0.05 ns, and short of 0.25 ns before the latest sink); buffers go in one at
a time until its earliest sink is within 0.45 ns of the latest or its
latest sink comes within 0.3 ns of it, four at most.

Layout area
-----------

Standard-cell area of the routed base by group, from ``final.v`` by
``scripts/area_groups.py`` (Liberty areas; fill and decap cells are not in
the netlist and are not counted). Release 1.3 is run
``signoff_release_clean_1_3_e`` (da21d4a), release 1.4 run
``signoff_release_clean_1_4_a`` (d238137). The ECO revision of each
release has the same cells in the same places, so the same table.

=====================  ==========  ==========  ==========  ==========
group                  1.3 cells   1.3 um2     1.4 cells   1.4 um2
=====================  ==========  ==========  ==========  ==========
synthesized logic      27,173      291,103     26,875      281,922
registers              5,465       376,800     5,465       347,049
clock gates            102         3,146       102         3,146
repair buffers         5,867       51,594      5,279       47,969
reset trees            0           0           730         10,596
clock tree             1,903       38,269      1,994       39,389
hold cells             667         10,885      1,030       16,141
ties                   2,751       19,966      2,753       19,980
antenna diodes         51          278         65          354
spare cells            1,037       19,557      1,186       19,897
spare ties and diodes  3,796       24,121      4,402       27,969
total                  48,812      835,719     49,881      814,412
total without spares   43,979      792,041     44,293      766,547
=====================  ==========  ==========  ==========  ==========

At the floorplan the cells are 632,133 um2 against 682,869 (52.4% against
54.1% of the core). Routed, the base without spares is 25,494 um2 (3.2%)
smaller. Of the 50,736 um2 saved at the floorplan, the reset trees (all
``sg13g2_buf_4``) and the hold cells of the clock balance took back about
16,000 um2 after placement; the placer's repair buffers fell by 3,625 um2
with ABC's buffers gone.

Result
------

Run ``signoff_release_clean_1_4_a`` (commit d238137) starts at 52.43% of
the core (632,133 um2 of cells and 956,639 um2 of SRAMs in 3,030,447 um2),
and the floorplan check, which now fails above 53.0%, passes in that
checkout. All four configurations end SIGNOFF PASS with every margin of
1.3 (README, targets and results); the path classes at 8.0 ns before and
after are in ``runs/timing_classes_1_4.rst``, the power in
``runs/power_1_4.rst``. The layout is ``runs/route_1_4.png`` and the clock
tree ``runs/clock_tree_1_4.png``.
