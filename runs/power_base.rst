Power recovery of the base, release 1.1
=======================================

Release 1.0 drew 63.49 mW on the sustained workload (``runs/power_1_0.rst``).
Two thirds of it went to clocking: 26.2 mW in the registers, almost all at
their clock pins, and 24.0 mW in the clock tree, whose every driving cell
was an ``sg13g2_buf_16``. The configuration shadows, the event reporter and
the ring registers, 2,925 flip-flops that load a few times in the workload,
were clocked every cycle. Release 1.1 attacks both causes and holds every
target and margin of 1.0.

The figures below are sign-off's own, with the insertion delay from
``check_clock_tree.py`` and the power split by
``scripts/power_breakdown.py``. 1.0 is the clean-checkout run of
commit cd518b6 (the design of release 1.0, commit 0bc249c). power_pass1 and
power_pass2 are the trial runs on the way (``runs/runs.csv``, breakdown of
power_pass1 in ``runs/power_pass1.rst``). The 1.1
column is ``make signoff-base SIGNOFF_FLAGS=--record`` in a clean checkout
of commit ad99d24, whose base is built by the flow of commit fc6f3a1 and
whose final DEF is byte-identical to power_pass2's.

Fixes
-----

* Clock gates (commit 01c7091): 82 gates of at most 38 registers on the
  unit shadows and status holding registers, the event slots and output
  buffer, and the ring side's unit working, transfer and status registers.
  Register power fell from 26.19 to 18.35 mW. By unit, u_config_shadow
  went from 7.24 to 0.63 mW, u_event_reporter from 6.49 to 1.42 mW and
  u_ring_regs from 2.59 to 0.29 mW, clock gates and leaf buffers included.
  The global shadows stay on the free tree, as PR-2 asks.
* Leaf buffers: ``sg13g2_buf_4`` in place of ``sg13g2_buf_16``. A trial
  on the 1.0 placement (cts_leaf_buffers) gave 10.9 mW of clock power
  against 18.6 mW in OpenSTA's estimate, for 0.04 ns more insertion delay.
  ``sg13g2_buf_2`` leaves saved 1.5 mW more but added 0.08 ns and a clock
  slew of 0.45 ns at the slow corner, so they were not taken. The clock
  tree fell from 23.95 to 9.38 mW, its ``clk`` leaves from 14.19 to
  4.75 mW and the load cells from 1.29 to 0.40 mW.
* Gate placement: each gate is placed at the centre of its registers
  before the tree is built, and the tree builder hangs it on a leaf net, so
  every gated branch has one level of leaf buffers below its gate, like a
  bank gate. ``clk`` skew at the slow corner went from 0.530 to 0.488 ns.
* Hold at its cause: the tree stage repairs hold only to zero and not on
  paths with less than 0.3 ns of setup, and the post-route stage repairs
  setup first and then hold to 0.08 ns on the kit's extraction. The worst
  setup path of 1.0, into ``u_track_loop.hop_q``, carried two
  ``sg13g2_dlygate4sd3`` cells. In 1.1 none of the twenty worst setup paths
  in sign-off's ``clk`` report carries a delay cell, and the only ones in
  the report are on ``ring_clk`` paths with 17 ns of slack. Delay cells:
  847 in 1.0, 818 in 1.1. In power_pass1 the post-route stage repaired
  hold before setup, and the setup repair then sized up drivers of two
  SRAM data inputs, which ended at +0.047 ns of hold. Setup goes first
  since power_pass2.
* The trunk keeps the default rule (PR-4).
* Downsizing by slack was not run. The goal is met with 12.8 mW to spare,
  and setup at the slow corner (+0.254 ns) is what sizing would spend.

Before and after
----------------

=====================================  =========  =========  =========  ==========
figure                                 1.0        pass1      pass2      1.1
=====================================  =========  =========  =========  ==========
workload power                         63.49 mW   41.18 mW   41.18 mW   41.18 mW
registers                              26.19 mW   18.35 mW   18.35 mW   18.35 mW
clock tree buffers and inverters       23.95 mW   9.38 mW    9.38 mW    9.38 mW
clock gates                            0.07 mW    0.17 mW    0.17 mW    0.17 mW
hold delay cells (count)               847        804        818        818
other logic                            6.90 mW    7.00 mW    7.00 mW    7.00 mW
SRAMs                                  5.75 mW    5.75 mW    5.75 mW    5.75 mW
setup, ``func``, slow                  +0.225 ns  +0.254 ns  +0.254 ns  +0.254 ns
hold, ``func``, fast                   +0.084 ns  +0.047 ns  +0.056 ns  +0.056 ns
worst path into the loop registers     +0.496 ns  +0.441 ns  +0.441 ns  +0.441 ns
``clk`` skew, slow                     0.530 ns   0.486 ns   0.488 ns   0.488 ns
``clk`` insertion, slow                2.277 ns   2.380 ns              2.381 ns
cell area                              787,627    782,530    782,754    782,754
=====================================  =========  =========  =========  ==========

What was not checked
--------------------

* The 763 leaf buffers below the clock gates are still ``sg13g2_buf_16``:
  the tree builder applies the leaf buffer only to the register tree, and
  not to the trees that it builds below each gate. The ``sg13g2_buf_16``
  cells of both clocks, leaves and upper levels together, draw 5.24 mW.
  Those below a closed gate draw almost nothing, so the saving left there
  was not estimated.
* Activity comes from the bench's workload run without cell delays, so
  glitch power is not in any figure (sign-off's note).

Release 1.1 breakdown
---------------------

Written by ``make signoff-base`` (``$(OUT)/reports/power_breakdown.rst``)
in the clean checkout of commit ad99d24. The breakdown of 1.0 is in
``runs/power_1_0.rst``.

Generated by scripts/power_breakdown.py from power/instances.tsv, layout/final.v and report.json in build/signoff/fmtrig.

By group
~~~~~~~~

Registers are the cells named ``sg13g2_*df*`` (flip-flops) and ``sg13g2_dlh*`` or ``sg13g2_dll*`` (latches). This netlist uses sg13g2_sdfrbp_1, sg13g2_sdfrbp_2.
Clock tree cells are taken from final.v as described below, and delay cells off the clock nets count as hold delay cells.

================================  ======  ======  ==========
group                             cells   mW      % of total
================================  ======  ======  ==========
Registers                         5385    18.345  44.6
Clock tree buffers and inverters  1667    9.380   22.8
Clock gates                       102     0.170   0.4
Hold delay cells                  818     0.528   1.3
SRAM macros                       12      5.751   14.0
Other logic                       33710   7.004   17.0
Fill cells (physical only)        100716  0.000   0.0
Total                             142410  41.177  100.0
================================  ======  ======  ==========

Clock tree
~~~~~~~~~~

A net is a clock net when it reaches a register clock pin (CLK, or GATE for a latch), a clock gate CLK or an SRAM A_CLK through buffers, inverters and clock gates only. The buffers and inverters driving those nets are the clock tree, together with the buffers and inverters that hang on a clock net and drive nothing (load cells). A leaf drives at least one register clock pin. Each cell's clock is the input port at the root of its tree, traced through clock gates.

==========  ===========
clock root  clock sinks
==========  ===========
clk         4036
ring_clk    1463
==========  ===========

========  =======================  =====  ===========  =====  ==========
clock     level                    cells  mean fanout  mW     % of total
========  =======================  =====  ===========  =====  ==========
clk       leaf (drives registers)  793    5.4          4.749  11.5
clk       upper levels             181    5.0          3.770  9.2
clk       SRAM clock taps          12     1.0          0.118  0.3
clk       load cells (no fanout)   247    0.0          0.398  1.0
ring_clk  leaf (drives registers)  316    4.7          0.158  0.4
ring_clk  upper levels             71     5.5          0.185  0.4
ring_clk  load cells (no fanout)   47     0.0          0.001  0.0
all                                1667                9.380  22.8
========  =======================  =====  ===========  =====  ==========

=============  ====  =====  ========  ====  =====  ==========
cell           leaf  upper  SRAM tap  load  mW     % of total
=============  ====  =====  ========  ====  =====  ==========
sg13g2_buf_16  763   226    0         0     5.244  12.7
sg13g2_buf_4   346   26     0         8     3.652  8.9
sg13g2_buf_8   0     0      12        32    0.389  0.9
sg13g2_inv_4   0     0      0         47    0.054  0.1
sg13g2_inv_1   0     0      0         182   0.027  0.1
sg13g2_inv_2   0     0      0         25    0.015  0.0
=============  ====  =====  ========  ====  =====  ==========

Depth counts the tree's buffers and inverters from the root port, the cell itself included, and does not count the clock gates.

========  =====  =====  =================================================  =====
clock     depth  cells  cell types                                         mW
========  =====  =====  =================================================  =====
clk       1      1      1 buf_16                                           0.035
clk       2      1      1 buf_16                                           0.047
clk       3      2      2 buf_16                                           0.055
clk       4      3      3 buf_16                                           0.088
clk       5      4      4 buf_16                                           0.124
clk       6      7      5 buf_16, 2 buf_4                                  0.231
clk       7      18     10 buf_4, 8 buf_16                                 0.302
clk       8      63     59 buf_16, 2 buf_4, 1 buf_8, 1 inv_2               0.451
clk       9      207    206 buf_16, 1 buf_4                                0.719
clk       10     159    118 buf_16, 40 inv_1, 1 buf_4                      0.527
clk       11     63     33 buf_16, 28 inv_1, 2 buf_4                       0.602
clk       12     98     95 buf_16, 3 inv_1                                 2.041
clk       13     459    353 buf_4, 76 buf_16, 17 inv_1, 12 buf_8, 1 inv_2  3.474
clk       14     148    47 inv_1, 47 inv_4, 31 buf_8, 23 inv_2             0.340
ring_clk  1      1      1 buf_16                                           0.008
ring_clk  2      2      2 buf_16                                           0.011
ring_clk  3      3      3 buf_16                                           0.018
ring_clk  4      7      3 buf_16, 3 buf_4, 1 inv_1                         0.031
ring_clk  5      20     14 buf_16, 6 buf_4                                 0.029
ring_clk  6      111    111 buf_16                                         0.010
ring_clk  7      206    198 buf_16, 8 inv_1                                0.006
ring_clk  8      29     24 inv_1, 5 buf_16                                 0.004
ring_clk  9      1      1 buf_16                                           0.012
ring_clk  10     8      8 buf_16                                           0.056
ring_clk  11     32     32 buf_16                                          0.156
ring_clk  12     14     14 inv_1                                           0.001
========  =====  =====  =================================================  =====

The CTS name patterns are ``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``sram_clock_tap_*`` and ``*_pin_buffer*``.

================================================  =====  ============================================================================================================================================
clock tree cells                                  cells  names
================================================  =====  ============================================================================================================================================
in final.v's clock tree and named like CTS cells  1666
in final.v's clock tree only                      1      ``wire13536`` (sg13g2_buf_16)
named like CTS cells only                         0
buffers fed by a clock net that drive logic       0
named ``clkbuf_leaf_*`` but driving no register   26     ``clkbuf_leaf_0_clk`` (sg13g2_buf_4), ``clkbuf_leaf_0_ring_clk`` (sg13g2_buf_4), ``clkbuf_leaf_10_clk`` (sg13g2_buf_4) and 23 more
leaves not named ``clkbuf_leaf_*``                763    ``clkbuf_2_0__f__32122_`` (sg13g2_buf_16), ``clkbuf_2_0__f__32123_`` (sg13g2_buf_16), ``clkbuf_2_0__f__32124_`` (sg13g2_buf_16) and 760 more
================================================  =====  ============================================================================================================================================

By unit
~~~~~~~

A unit is the first level of the instance name, or the module instance inside a generate scope (``g_unit[*].u_trig_unit``), and top holds the registers at the top level. Each leaf clock buffer goes to the unit that owns most of the registers it drives (88 of 1109 leaves drive registers of more than one unit). Tie cells named after a register or SRAM pin count as the unit's other cells.

=====================  =========  ===========  =============  ==============  =======  ========  ========  ==========
unit                   registers  register mW  clock gate mW  leaf buffer mW  SRAM mW  other mW  total mW  % of total
=====================  =========  ===========  =============  ==============  =======  ========  ========  ==========
u_capture_ctrl         616        5.817        0.000          1.191           0.000    0.000     7.008     17.0
u_cordic_vec           500        5.161        0.000          0.900           0.000    0.000     6.061     14.7
g_bank[*].u_sram       0          0.000        0.000          0.000           5.751    0.000     5.751     14.0
u_readout              721        1.922        0.023          0.665           0.000    0.000     2.610     6.3
g_unit[*].u_trig_unit  208        1.007        0.050          0.767           0.000    0.000     1.824     4.4
u_event_reporter       774        0.934        0.047          0.441           0.000    0.000     1.423     3.5
u_track_loop           115        0.970        0.000          0.242           0.000    0.000     1.212     2.9
u_loop_fanout          100        0.993        0.000          0.142           0.000    0.000     1.134     2.8
u_config_shadow        760        0.393        0.037          0.195           0.000    0.000     0.625     1.5
u_iq_input             34         0.365        0.000          0.056           0.000    0.000     0.421     1.0
top                    103        0.270        0.000          0.113           0.000    0.000     0.383     0.9
u_freq_diff            33         0.307        0.000          0.049           0.000    0.000     0.356     0.9
u_ring_regs            1391       0.155        0.014          0.125           0.000    0.000     0.294     0.7
u_ring_node            22         0.024        0.000          0.019           0.000    0.000     0.043     0.1
u_ring_rst_to_clk      2          0.011        0.000          0.000           0.000    0.000     0.011     0.0
u_rst_sync             2          0.010        0.000          0.000           0.000    0.000     0.010     0.0
u_rst_to_ring          2          0.002        0.000          0.000           0.000    0.000     0.002     0.0
u_ring_rst_sync        2          0.002        0.000          0.000           0.000    0.000     0.002     0.0
all units              5385                                                                      29.173    70.8
=====================  =========  ===========  =============  ==============  =======  ========  ========  ==========

Cells outside every unit:

======================================  ======  ======  ==========
cells                                   count   mW      % of total
======================================  ======  ======  ==========
synthesised logic (``_N_``)             25319   4.903   11.9
clock tree, upper levels                252     3.955   9.6
placement repair buffers (``placeN``)   3066    0.866   2.1
wire buffers (``wireN``)                661     0.700   1.7
hold buffers (``holdN``)                818     0.528   1.3
clock tree, load cells (no fanout)      294     0.399   1.0
SRAM pin drivers (``bankN_*_driver``)   516     0.332   0.8
clock tree, SRAM clock taps             12      0.118   0.3
port buffers (``inputN``, ``outputN``)  167     0.082   0.2
fanout buffers (``fanoutN``)            1065    0.046   0.1
rebuffers (``rebufferN``)               65      0.044   0.1
max-length buffers (``max_lengthN``)    43      0.032   0.1
other cells outside every unit          1       0.000   0.0
synthesised tie cells (``_N__N``)       6       0.000   0.0
antenna diodes (``ANTENNA_N``)          80      0.000   0.0
fill cells                              100716  0.000   0.0
all cells outside units                 133081  12.004  29.2
======================================  ======  ======  ==========

Sign-off's split
~~~~~~~~~~~~~~~~

The figures of report.json set against the sums of the groups above that match them.

======================  ===========  ===========================================  ======  =============
figure                  sign-off mW  groups here                                  mW      difference mW
======================  ===========  ===========================================  ======  =============
sequential_power_mw     18.345       registers                                    18.345  0.000
clock_power_mw          9.550        clock tree + clock gates                     9.550   0.000
combinational_power_mw  7.532        hold delay cells + other logic + fill cells  7.532   0.000
macro_power_mw          5.751        SRAM macros                                  5.751   0.000
pad_power_mw            0.000        none                                         0.000   0.000
power_mw                41.177       all groups                                   41.177  0.000
======================  ===========  ===========================================  ======  =============

Checks
~~~~~~

===================================================  ===========  =====  ======
check                                                difference   limit  result
===================================================  ===========  =====  ======
sum of groups against sum of total_w                 3.47e-11 uW  1 uW   pass
sum of unit table against sum of total_w             3.47e-11 uW  1 uW   pass
sum of total_w 41.177 mW against power_mw 41.177 mW  0.0000 %     0.1 %  pass
===================================================  ===========  =====  ======
