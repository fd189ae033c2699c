Spare cells in the base, release 1.2
====================================

Release 1.2 puts spare cells into the base so that the hop hold, and a fix
not yet known, can go in as a metal-only change. They are sized from a
mapping of the hop hold onto the spare types, not from an estimate, and
inserted by ``flow/spares.tcl`` after global placement.

Mapping
-------

The hop hold's patch is what ``scripts/eco_cones.py`` writes for the ECO
netlist against the base: 21 flip-flops and 81 logic cells of 17 types.
``scripts/eco_spares.py`` writes those cells as one combinational module,
maps it with ABC onto the eight spare logic types alone and proves the
result equal to the patch with a SAT miter in Yosys. ABC's default script
gave 122 cells; the area-oriented script that the script uses keeps ten of
the muxes whole and gives 113. Each cell is counted in the region of the
nearest register that it feeds. The patch of the first base with spares
(``spares_pass1``) is identical to the 1.1 patch, so the count below holds
for both.

The command was::

    python3 scripts/eco_spares.py --patch build/eco_layout/eco/patch.txt \
        --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        --out patch_spares.txt --report eco_spares.rpt --work mapping

=======  ===========================  ====  ======
region   type                         need  spares
=======  ===========================  ====  ======
ring     ``sg13g2_sdfrbp_1``, reset   5     8
ring     ``sg13g2_sdfrbp_1``          5     8
ring     ``sg13g2_mux2_1``            10    15
ring     ``sg13g2_a21oi_1``           9     14
ring     ``sg13g2_inv_1``             8     12
ring     ``sg13g2_nand2_1``           6     9
ring     ``sg13g2_o21ai_1``           6     9
ring     ``sg13g2_nor2_1``            5     8
shadows  ``sg13g2_sdfrbp_1``          5     8
shadows  ``sg13g2_a21oi_1``           5     8
shadows  ``sg13g2_inv_1``             5     8
shadows  ``sg13g2_o21ai_1``           5     8
loop     ``sg13g2_sdfrbp_1``, reset   6     9
loop     ``sg13g2_inv_1``             10    15
loop     ``sg13g2_nor2_1``            8     12
loop     ``sg13g2_a21oi_1``           7     11
loop     ``sg13g2_o21ai_1``           6     9
loop     ``sg13g2_nand2_1``           5     8
loop     ``sg13g2_xnor2_1``           3     5
loop     ``sg13g2_xor2_1``            1     2
units    ``sg13g2_nand2_1``           10    15
units    ``sg13g2_a21oi_1``           2     3
units    ``sg13g2_inv_1``             1     2
units    ``sg13g2_nor2_1``            1     2
=======  ===========================  ====  ======

The need is 113 logic cells and 21 flip-flops. That is more than the
plan's 75 to 90 cells and only a tenth of it is MUX2: ABC breaks most of
the recirculating load enables into AOI21, OAI21 and inverters. The
spares column is half again the need, rounded up. Each group also has
``sg13g2_buf_4`` and ``sg13g2_buf_8`` cells for long nets and
``sg13g2_dlygate4sd3_1`` delay cells for hold (ring side 2, 1, 2; shadows
2, 0, 3; loop 2, 1, 3; trigger units 1, 0, 0).

Inventory
---------

From ``reports/spares.rpt`` of run ``signoff_release_clean_1_2`` (the same
in ``spares_pass2``).

=====================================  ======
item                                   count
=====================================  ======
hop hold groups, logic cells           192
hop hold groups, flip-flops            33
reserve clusters                       114
reserve, logic cells                   570
reserve, flip-flops                    114
spare logic cells in all               762
spare flip-flops in all                147
tie cells of spare inputs              1,768
antenna diodes of spare inputs         1,752
farthest register from a cluster       98.0 um
=====================================  ======

A reserve cluster has a flip-flop, INV, NAND2, NOR2 and MUX2, and one of
AOI21, OAI21, XOR2 and XNOR2 in turn (29, 29, 28 and 28 clusters). Spare
logic and flip-flops together are 909 cells. Against the base's 30,792
logic cells after synthesis (sign-off's ``logic_cells``) that is 3.0%, and
the spare logic alone is 2.5%.

The reserve grid has a 140 um pitch. A point inside an SRAM or its 22 um
halo moves to the nearest free edge of the halo, which places clusters at
the mouths of both channels and along the strip east of the field.
Points with no register within 100 um were dropped, and no register was
left beyond 100 um, so no cluster had to be added for reach.

Insertion
---------

* Spares are inserted after global placement and before the chains are
  stitched, under the prefix ``spare_``. The scan stage's clean-up of
  unloaded buffers and tie cells skips that prefix (SR-4), so the spare
  buffers survive with their outputs open.
* Every logic input and every flip-flop's D has a tie cell and an antenna
  diode of its own (SR-2). The diode stands on the tie net in the base and
  moves with its input to the new net in an ECO. A tie net is named
  ``<spare>_<pin>_tie_net``, since a net and a cell of the same name made
  the netlist unreadable to sign-off's Yosys and split the net's
  parasitics from its cell in the SPEF (``spares_pass1``).
* Spare logic, its ties and the tie nets are ``dont_touch``. The supplies
  are connected before, because ``global_connect`` skips ``dont_touch``
  cells.
* Spare flip-flops take their domain's clock port net before the tree is
  built and join the tree's leaves like any register, then their domain's
  scan chain. RESET_B of the ring group's eight reset flops is the reset of
  ``u_ring_regs`` (the ring reset synchronized to ``ring_clk``), that of
  the loop group's nine the sample reset of ``u_track_loop`` (SR-5). A
  reserve flop takes the nearest synchronized reset of its domain. In
  ``spares_pass1`` two loop spares took the reset synchronizer's own
  input, ``rst_n`` through buffers, and sign-off's crossing check took them
  for synchronizer stages that fed nothing. A net that reaches a port
  through buffers alone is no longer taken.
* The ring group's flip-flops are named ``spare_ring_cfg_xfer_q_N`` and the
  shadow group's ``spare_shadow_q_N``, so the COMMIT crossing's bound from
  ``*cfg_xfer*_q*`` to ``*shadow*_q*`` covers a transfer bit on them
  (SR-1).

The picture ``runs/spares_base.png`` shows the base of
``signoff_release_clean_1_2``:
SRAMs in grey, registers in light blue, reserve spares in blue and the hop
hold's groups in orange.

Release 1.4: mapping redone
---------------------------

Release 1.4 maps every flop to ``sg13g2_dfrbpq_1`` and leaves buffering to
placement, so the base and ECO netlists change and the hop hold's patch with
them: 21 flops and 120 logic cells (108 in 1.3), which map onto 207 spare
cells (153 in 1.3). The patch was written by ``scripts/eco_cones.py`` for the
1.4 ECO netlist against the 1.4 base, on a dump of the placed base of trial
v2 (the dump records the registers and each net's driver through buffers,
which placement repair does not change), and mapped with the command above.
The ring side's cones now take many more NAND2, since the new mapping's
wide gates are broken into the spare types. The hop hold's groups in
``flow/spares.tcl`` hold half again each need, rounded up; the reserve
clusters are those of 1.3, with their buffers (AR-5). In the release run the
ECO used its own mapping of the same patch.

=======  ===========================  ====  ======
region   type                         need  spares
=======  ===========================  ====  ======
ring     sg13g2_a21oi_1                 23      35
ring     sg13g2_inv_1                   19      29
ring     sg13g2_mux2_1                  10      15
ring     sg13g2_nand2_1                 67     101
ring     sg13g2_nor2_1                  17      26
ring     sg13g2_o21ai_1                  8      12
ring     sg13g2_sdfrbpq_1 (no reset)     5       8
ring     sg13g2_sdfrbpq_1 (reset)        5       8
shadows  sg13g2_a21oi_1                  5       8
shadows  sg13g2_inv_1                    5       8
shadows  sg13g2_o21ai_1                  5       8
shadows  sg13g2_sdfrbpq_1 (no reset)     5       8
loop     sg13g2_a21oi_1                  5       8
loop     sg13g2_inv_1                    7      11
loop     sg13g2_nand2_1                  6       9
loop     sg13g2_nor2_1                   8      12
loop     sg13g2_o21ai_1                  5       8
loop     sg13g2_sdfrbpq_1 (reset)        6       9
loop     sg13g2_xnor2_1                  1       2
loop     sg13g2_xor2_1                   1       2
units    sg13g2_nand2_1                 13      20
units    sg13g2_nor2_1                   2       3
=======  ===========================  ====  ======
