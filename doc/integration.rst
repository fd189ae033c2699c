Integration notes
=================

``fmtrig`` is hardened once and placed twice on the acquisition ASIC, one
copy for each receive channel. These notes give what the chip must provide
and what it may assume at the block's boundary. Ports and registers are in
the interface specification, and the function in the specification.

Clocks and port timing
----------------------

* ``clk`` (8.510 ns or 8.000 ns, by speed grade) enters at the southwest corner, where the
  downconverter's clock tap lands beside its data. The block's insertion
  delay from the ``clk`` pin to its registers is at most 3.0 ns at every
  corner, and its skew at most 0.6 ns. The measured figures are in the
  timing hand-off of each revision.
* Every port budget counts from the mean arrival of ``clk`` at the block's
  registers, not from the ``clk`` pin. The chip must therefore balance the
  downconverter's launch and the acquisition controller's capture against
  that arrival. Data launched at the pin edge would see up to 3.0 ns less
  setup margin on the outputs and a hold requirement of that size on I/Q.
* ``ring_clk`` (40 ns) is asynchronous to ``clk``. The ring ports carry
  16 ns of outside delay on each side, counted the same way from the mean
  arrival of ``ring_clk``.
* In scan shift both clocks run at 40 ns.

================================  ======  ==========  ============
ports                             clock   outside     direction
================================  ======  ==========  ============
``iq_*``                          clk     3.0 ns      in
``trig_out``                      clk     3.8 ns      out
``evt_*``, ``rd_*``               clk     4.3 ns      in and out
``rst_n``                         clk     3.0 ns      in
``ring_in*``, ``ring_out*``       ring    16 ns       in and out
================================  ======  ==========  ============

Speed grades
------------

The 125 MHz grade comes with release 1.3. From that release each
revision has one layout, signed off at both sample periods. The grade
changes only the period of ``clk`` and the bound on the crossings
between ``clk`` and ``ring_clk``, which is one period. Port budgets in ns,
uncertainty, derates, the ring clock and scan shift are the same in both.
The chip must time the block with the SDC of the grade it is built for.

=====================  ===============================  ===============================
item                   117.5 MHz                        125 MHz
=====================  ===============================  ===============================
``clk`` period         8.510 ns                         8.000 ns
SDC variable           ``SAMPLE_PERIOD_NS=8.51``        ``SAMPLE_PERIOD_NS=8.0``
hand-off SDC           ``fmtrig_func_117p5.sdc``,       ``fmtrig_func_125.sdc``,
                       ``fmtrig_shift_117p5.sdc``       ``fmtrig_shift_125.sdc``
base sign-off          ``signoff/fmtrig.toml``          ``signoff/fmtrig_125.toml``
ECO sign-off           ``signoff/fmtrig_eco.toml``      ``signoff/fmtrig_125_eco.toml``
power goal (base/ECO)  54.0 / 53.4 mW                   57.4 / 56.8 mW
=====================  ===============================  ===============================

``constraints/func.sdc`` and ``constraints/shift.sdc`` read the period from
``SAMPLE_PERIOD_NS`` and stop with an error when it is not set. The Liberty
views hold no period, so one set serves both grades.

Resets
------

* ``rst_n`` may be asserted at any time but must be released by a chip
  register on ``clk``, within its 3.0 ns budget. Both copies must be
  released on the same edge, so that their timestamps count from the same
  cycle and the cross-channel trigger router sees a constant offset. The
  block times the release into its six reset synchronizers, one for each
  region of the sample domain (recovery and removal), for this reason.
* ``ring_rst_n`` is asynchronous.
* At power-up both resets must be asserted together for at least 4
  ``ring_clk`` cycles with both clocks running. The committed settings
  receive their defaults only when the two resets count as together: they
  overlap, or one is asserted before the second rising edge of ``clk``
  after the other is released. A reset of one domain alone keeps them.
  Other minimum lengths are in the specification's reset table.

Register ring
-------------

The two copies are chained: the ring master drives ``ring_in`` of the first
copy, its ``ring_out`` feeds ``ring_in`` of the second, and the second
returns to the master. The master addresses the first copy with HOP = 0 and
the second with HOP = 1, and takes a packet as performed only if it returns
as exactly three bytes with CONSUMED set. No strap pins are needed. Each
copy adds one ``ring_clk`` cycle of delay.

Power
-----

* The block's supply pins are its vertical TopMetal1 straps: pairs of VDD
  and VSS straps, 4 um wide, at a 75.6 um pitch, over the full height of
  the core.
* Nothing is drawn on TopMetal2, which belongs to the chip. The chip's
  TopMetal2 straps run east-west across the block, a VDD and a VSS strap
  every 100 um with the first pair 60 um above the block's south edge, and
  join each TopMetal1 strap of the same net where they cross. Chip straps wider than 5 um must
  keep 5 um to a neighbour where they run side by side for over 50 um
  (the kit's TM2.bR).
* The drop analysis takes each crossing of a chip TopMetal2 strap with a
  block TopMetal1 strap of the same net as an ideal feed point. It assumes
  chip straps at least 10 um wide, one VDD and one VSS strap every 100 um,
  and at least ten TopVia2 cuts at each crossing (two columns across the
  4 um TopMetal1 strap by five rows, 2.2 ohm each, so about 0.22 ohm for
  the crossing). At the block's 63 mW each of the roughly 400 crossings of
  a rail carries well under 1 mA, so the cuts add less than 0.1 mV.
* The drops of the two levels add, and the specification's 3% per rail is
  shared between them. The block takes 0.5% (6 mV) of it, and sign-off
  measured 0.19% (2.3 mV) at commit 7cebbe1. The chip's grid must hold its
  own drop, from its pads to the crossing points above the block, to 2.5%
  per rail.

Test
----

* ``test_mode`` high bypasses the reset synchronizers, opens every clock
  gate and deselects every SRAM. ``scan_en`` selects shift.
* Eight chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6
  on ``clk`` and chain 7 on ``ring_clk``. The SRAMs are in no chain and have
  their BIST ports tied off.
* From release 1.2 the spare flip-flops are in the chains, and the ECO
  revision uses spares without changing a chain, so both revisions have
  the same chains. A shift must run for the longest chain, 1,457 flops in
  the released configuration and 1,459 in the compact derivative. The
  lengths below are those of release 1.5 (release 1.4: 594 on chains 0
  to 6, 1,457 on chain 7).

======  ==========  ========  =======
chain   clock       released  compact
======  ==========  ========  =======
0       clk         595       562
1       clk         596       563
2       clk         595       563
3       clk         596       562
4       clk         595       563
5       clk         596       563
6       clk         596       563
7       ring_clk    1457      1459
======  ==========  ========  =======

Revisions
---------

The block is delivered in two revisions with the same pins, outline, power
grid and clock tree. The chip picks one by the views it reads.

* The base revision of release 1.5 is the RTL of commit a7a3b72 in both
  memory configurations (releases 1.2 and 1.3 took f985470 and 23f3610).
  It has the function of the RTL frozen at commit 73ab98e, with the clock
  gates of release 1.1, the timing changes of release 1.3 (six reset
  synchronizers, decoded loop gains, the reporter's precedence matrix and
  the CORDIC stage) and the reset load control of release 1.5 (copies of
  the reset levels on each clock). LOOP_CTRL bits 7 to 3 are reserved,
  read as 0 and ignore writes.
* The ECO revision adds the hop hold (specification, hop hold). LOOP_CTRL
  bits 7 to 3 hold HOP_HOLD, the number of valid samples (0 to 31) for which
  the tracking loop holds its estimate and drift after a frequency-edge
  event with a hop. HOP_HOLD resets to 0, and with 0 the ECO revision
  behaves exactly as the base. Software written for the base must keep
  writing 0 to those bits.

The ECO revision is a metal-only change on the base's routed database, so
its layout has every cell of the base in its place and
differs only in the wiring of Metal1 to Metal5 and Via1 to Via4. Both are built from one
checkout:

========================  ===========================  ===============================
item                      base                         ECO
========================  ===========================  ===============================
design file list          ``design.json``              ``eco/design.json``
125 MHz design file       ``design_125.json``          ``eco/design_125.json``
RTL                       ``rtl/``                     ``rtl/`` with ``eco/rtl.patch``
build                     ``make gds final``           ``make eco-layout``
final database and views  ``build/fmtrig/``            ``build/eco_layout/``
sign-off, 117.5 MHz       ``signoff/fmtrig.toml``      ``signoff/fmtrig_eco.toml``
sign-off, 125 MHz         ``signoff/fmtrig_125.toml``  ``signoff/fmtrig_125_eco.toml``
========================  ===========================  ===============================

Compact derivative
------------------

From release 1.5 the block is also built as a compact derivative, with six
1024x32 SRAMs in a die of 2,381.40 x 1,190.70 um instead of twelve 512x32
in 2,494.80 x 1,247.40 um. Ports, registers, revisions, speed grades and
port budgets are the same, and the cell is still named ``fmtrig``, so a
chip takes one configuration or the other by the views it reads. The
derivative's readout starts one cycle later after DONE (interface
specification). Its SDC carries a multicycle path of 2 on the SRAM
outputs, which a chip that times the block flat from its netlist must
keep. Its pins follow the same edge rules, with the readout and event pins
at other heights on the east edge.

========================  ===================================  ========================================
item                      base                                 ECO
========================  ===================================  ========================================
design file list          ``design_compact.json``              ``eco/design_compact.json``
125 MHz design file       ``design_compact_125.json``          ``eco/design_compact_125.json``
build                     ``make VARIANT=compact gds final``   ``make VARIANT=compact eco-layout``
final database and views  ``build/fmtrig_compact/``            ``build/eco_layout_compact/``
sign-off, 117.5 MHz       ``signoff/fmtrig_compact.toml``      ``signoff/fmtrig_compact_eco.toml``
sign-off, 125 MHz         ``signoff/fmtrig_compact_125.toml``  ``signoff/fmtrig_compact_125_eco.toml``
========================  ===================================  ========================================

``make VARIANT=compact views views-eco`` writes the derivative's views
into ``build/fmtrig_compact/views`` and ``build/eco_layout_compact/views``,
in the same form as those of the released configuration below.

Hand-off views
--------------

``make views`` writes the views of the base into ``build/fmtrig/views``,
and ``make views-eco`` those of the ECO revision into
``build/eco_layout/views``:

* GDS and an abstract LEF (pins on Metal2 and Metal3, supply pins on
  TopMetal1, every layer up to TopMetal1 blocked over the outline, antenna
  areas on every signal pin);
* the final netlist, without and with supply pins;
* SPEF for the slow, typical and fast corners, extracted with the kit's
  rules and the capacitance scaled by 1.12 and 0.88 at the slow and fast
  corners;
* Liberty for each corner, each written with that corner alone loaded and
  without the SDC's driving cells and port loads, since the chip times its
  own drivers and loads;
* SDC for the ``func`` and ``shift`` modes, one file for each speed grade
  (``fmtrig_MODE_117p5.sdc`` and ``fmtrig_MODE_125.sdc``).

Each signal pin of the abstract carries the antenna areas of its net inside
the block, given on the pin's own layer. An input pin gives the gate area of
the cell inputs that its net reaches (``ANTENNAGATEAREA`` under the
``OXIDE1`` model), and an output pin the diffusion area of the buffer that
drives it (``ANTENNADIFFAREA``). The areas come from the kit's cell views as
the routed database holds them. No input net has a diode or a driver inside
the block, so the input pins carry no diffusion area. In the base the gate
areas run from 0.1092 square microns (the hold buffers behind ``iq_*``,
``evt_ready`` and ``rd_ready``) to 1.4508 (the clock buffers behind ``clk``
and ``ring_clk``), and every output gives 0.7086. The chip's antenna check
must read the abstract with these areas and protect the nets that fail with
diodes of its own. The abstract gives no partial metal areas, so that check
counts only the chip's own wiring on these nets.

The Liberty arcs carry no OCV derate. ``write_timing_model`` sets the SDC's
derates aside while it times the block, and a model written from the same
SDC without them is identical at every corner. The arcs of the 1.0 views
were compared with OpenSTA runs on the release database (``final.odb`` with
``final_<corner>.spef``) under the views' own model SDC, with and without
the 0.95/1.05 derate, and with sign-off's paths through the same pins
(figures in ns):

=============================  ======  ========  ==========  =========  ========
arc                            corner  1.0 view  no derate   0.95/1.05  sign-off
=============================  ======  ========  ==========  =========  ========
``evt_ready`` fall, setup      slow    1.518     1.518       1.764      1.682
``evt_ready`` fall, setup      typ     0.810     0.810       0.966      0.915
``evt_ready`` fall, setup      fast    0.423     0.423       0.526      0.495
``clk`` to ``trig_out`` rise   slow    4.291     4.291       4.505      4.597
``clk`` to ``trig_out`` rise   typ     2.738     2.738       2.874      2.931
``clk`` to ``trig_out`` rise   fast    1.850     1.846       1.938      1.972
=============================  ======  ========  ==========  =========  ========

The view's clock-to-output figure is its table read at the pin's own
capacitance. The sign-off column keeps the functional SDC's driving cell on
``clk`` and its 10 fF load on ``trig_out``, which the views leave to the
chip. Its ``evt_ready`` figures are read from sign-off's setup reports
(data delay less capture latency plus setup time). Its ``trig_out`` figures
are the arrivals of an OpenSTA run with the functional SDC and the derate,
which gives sign-off's slack (1.823 ns at the slow corner) to the
picosecond.

The base's 1.0 views were written from an older copy of the model SDC that
still drove the data inputs, and the views of both revisions kept the SDC's
port loads, which the nets' delays hold although ``write_timing_model`` sets
the loads aside. At the slow corner the loads added up to 0.10 ns to the
clock-to-output arcs (``rd_valid``), and the driving cells moved the input
checks by up to 0.07 ns (``rd_ready`` hold). The flow now leaves both out,
and a slow view of the base written so gives 1.496 ns for the ``evt_ready``
setup and 4.245 ns from ``clk`` to ``trig_out``, the same as the run without
derate under its SDC. The views of release 1.0 must be written again with
the flow of 1.1.

The chip's timing applies its own derate to the arcs, so it is counted once:

* The clock-to-output arcs are cell delays, which the chip's
  ``-cell_delay`` derate scales, late 1.05 in setup and early 0.95 in hold.
  An OpenSTA top around the new slow view, with propagated clocks and a late
  derate of 1.05, gives 4.457 ns from ``clk`` to ``trig_out``, which is the
  block's own path with 5% OCV.
* The setup and hold arcs of the inputs are timing checks, which a
  ``-cell_delay`` derate does not reach. They hold the block's input paths
  at nominal delay, so the ``evt_ready`` setup arc is 0.25, 0.15 and
  0.10 ns below its OCV value at the slow, typical and fast corners.
  Sign-off times these paths with 5% OCV against the port budgets above,
  so the chip must deliver every input within its budget and never spend
  the arcs' remaining margin on its own paths.
