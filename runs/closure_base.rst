Closure of the base revision, by class of violation
===================================================

The whole sign-off run at commit 9bf8303 (``signoff_second_pass.rst``) ended
SIGNOFF OPEN with 14 pins over slew, 3 over capacitance and the clock skew
over 0.6 ns. Each class was traced to its cause, and every fix went into
the runs ``route_pass5`` to ``route_pass8``. The RTL is unchanged (commit
73ab98e). Every fix is in the flow scripts, so ``make`` repeats it.

Clock skew
----------

The latest sinks were bank 4's output registers (2.36 to 2.51 ns at slow)
and the earliest bank 7's (1.57 ns). The placer had pulled bank 4's and bank
5's registers half into the south channel, at their pins, and half into the
north channel, toward the readout multiplexer, and put their clock gate in
the north channel::

   bank 4 x 1566.72..1922.88 y 385.56..884.52 gate 1753 846
   bank 5 x 1880.16..2121.6  y 385.56..873.18 gate 2006 846

So each of those gated branches spanned both channels across the middle
SRAM pair. The fix is the placement of the SRAM field (below): every bank's
32 output registers and its clock gate sit in the rows in front of its
pins, so every gated branch has the same shape, one gate and four or five
leaf buffers over 400 um of row. The tree builder then needed no further
help. The SRAM clock taps stay on the leaf-parent nets (``cts.tcl``).

.. list-table::
   :header-rows: 1

   * - ``check_clock_tree.py``, func and shift
     - 9bf8303
     - route_pass5
   * - skew, slow / typical / fast (ns)
     - 0.894 / 0.622 / 0.447
     - 0.318 / 0.222 / 0.177
   * - insertion, slow (ns)
     - 2.505
     - 1.835

The picture ``runs/clock_tree_field.png`` (``route_pass8``) shows the tree over the SRAM
field, each level in its own colour and the bank clock gates in red.

SRAM pin limits
---------------

``global_place.tcl`` now places, before global placement and by query of
each macro's pins:

* the bank's ``data_q`` registers in the two nearest rows outside the 20 um
  halo, each under its ``A_DOUT`` pin,
* the clock gate, the enable register and its next-state gate, and the
  drivers of ``A_MEN``, ``A_REN``, ``A_WEN`` and ``A_ADDR`` in the third
  row, centred on the control pins,
* a driver for each ``A_DIN`` pin in the fourth row under its pin.

Address, data and the write enable are shared by the six banks of a
channel, so each bank gets a buffer of its own on those nets (41 a bank),
and the shared net to the six buffers is left to repair. In
``route_pass5`` the control drivers alone were placed, and sign-off still
found the shared address and data nets over the limit::

   fail slew/func/slow_1p08V_125C: 14 pins over; worst
   g_bank[4].u_sram.u_macro/A_ADDR[2] 1.455 ns (at most 0.5952)

With a driver at every input (``route_pass6`` on) no SRAM pin is over its
limit at any corner. ``A_DOUT`` now carries the register's input and a
short wire, against 84.9 fF before.

Long nets
---------

The 465 um net of 9bf8303 ran from an ``o21ai_1`` to
``u_capture_ctrl.enable_pin_q[0]``. The twelve next-state gates of the bank
enable registers share their inputs (the capture state), so the placer
gathered all twelve at the capture state registers in the north channel,
and each drove its own register wherever the bank pulled it. The gate is
now placed beside its register at the bank's pin edge, so the long wires
are the shared state nets, which repair buffers as trees.

Two more kinds of long net turned up once the banks' registers were at
their pins: the bank registers' outputs to the readout multiplexer (up to
334 fF against 300 fF in ``route_pass5``), and one ``o21ai_1`` driving a
single load 480 um across the middle SRAM pair (2.67 ns against 2.51 ns in
``route_pass6``). The first is repaired at placement with a 500 um wire
limit. For the second the resizer gave up (``RSZ-0075 makeBufferedNet
failed``), since the route crosses the macros, and the post-route stage now
puts a buffer beside any driver still over its slew limit.

Setup and hold margin
---------------------

The flow's extraction read 0.22 ns better than sign-off on the same
layout. Three causes, all in the flow:

* the flow used the platform's ``rcx_patterns.rules``, sign-off the kit's
  ``IHP_rcx_patterns.rules``,
* the platform's ``setRC.tcl`` stores a tenth of the kit's via resistance
  in the database (2 ohm on Via1 against 20), which the flow's extraction
  then used,
* sign-off reads its slow and fast corners with the capacitance scaled by
  1.12 and 0.88 (``*C_UNIT``), the flow read one nominal file.

``flow/parasitics.tcl`` now does all three as sign-off does, and the
post-route stage and the final reports read its corner files. From
``route_pass6`` on, the flow's final report and sign-off's agree on the
worst slew to the picosecond.

The new post-route stage (``flow/post_route.tcl``) reads that extraction,
repairs slew, capacitance, hold (0.07 ns margin) and setup (0.25 ns
margin) with every placed cell locked, routes the changed nets again and
writes ``5_3_post_route.odb``.

A trap cost one run. The router writes back the wires that it does not
route, and dropped the tapered segments of the clock trunk's nets, which
had a double-width rule. 121 trunk nets were left open at their pins, the
clock port's among them, and the extraction showed it as a net with no
connections. Routing those nets again closed them, but moved clock arrivals
by up to 0.2 ns after the repair had run, which took the event reporter's
arbiter path from above 0.25 ns to +0.028 ns (``route_pass7``). Keeping a
copy of each trunk wire and putting it back after the router left 6 shorts
where the router had moved a trunk (sign-off's routing check on a trial
database). The trunk now keeps the default rule, and the post-route stage
stops if any net has a non-default rule. The finish stage stops on any net
that extracts with no connections.

Result
------

``route_pass8`` (commit 7cebbe1) signs off. Sign-off's own lines, with
``--record``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1354 s
   SIGNOFF PASS fmtrig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same database all pass: clock tree (func
and shift, three corners), TopMetal2, latency (16 cycles), the scan shift
simulation of all eight chains, the four-state reset simulation and the IR
feed points.

.. list-table::
   :header-rows: 1

   * - figure
     - 9bf8303 (sign-off)
     - route_pass8 (sign-off)
   * - setup, func, slow (ns)
     - +0.026
     - +0.225
   * - hold, func, fast (ns)
     - +0.024
     - +0.084
   * - worst path into the loop registers, slow (ns)
     - +0.374
     - +0.496
   * - loop register to loop register, slow (ns, flow's report)
     - +1.124
     - +0.688
   * - pins over slew / capacitance, any corner
     - 14 / 3
     - 0 / 0
   * - clk skew, slow / typical / fast (ns)
     - 0.894 / 0.622 / 0.447
     - 0.530 / 0.394 / 0.306
   * - clk insertion, slow (ns)
     - 2.505
     - 2.277
   * - cell area (um2)
     - 775,667
     - 787,627
   * - power, workload (mW)
     - 62.8
     - 63.5
   * - static IR drop
     - 0.10%
     - 0.19% (2.3 mV)

Skew is higher than in ``route_pass5`` (0.318 ns), because the trunk lost
its double-width rule. The worst pair is now two capture delay-line
registers, not the banks.

Worst paths
-----------

The ten worst setup endpoints at slow, from sign-off's ``sta.tsv``, with
depth and wire share from the flow's report of the same paths with input
pins (``scripts/path_profile.py`` on
``final_func_worst_setup_slow.rpt``, same extraction). The wire share is
the RC delay of the nets. Their capacitance shows in the cell delays,
which is why it stays at a few percent::

   slack  depth   delay   wire  start -> end
   0.225     24   7.926     0%  u_freq_diff.freq_q[2] -> u_track_loop.hop_q
   0.421     18   7.250     0%  u_cordic_vec.vector_q[79] -> u_cordic_vec.vector_q[153]
   0.438     10   3.202     1%  evt_ready -> u_event_reporter.buffer_q[140]
   0.461     10   3.181     1%  evt_ready -> u_event_reporter.buffer_q[139]
   0.473      9   3.147     1%  evt_ready -> u_event_reporter.buffer_q[123]
   0.474     18   7.495     2%  u_config_shadow.global_shadow_q[7] -> u_capture_ctrl.enable_pin_q[5]
   0.491      9   3.133     1%  evt_ready -> u_event_reporter.buffer_q[122]
   0.492      9   3.132     1%  evt_ready -> u_event_reporter.buffer_q[138]
   0.492      9   3.130     1%  evt_ready -> u_event_reporter.buffer_q[120]
   0.496     24   7.264     0%  u_config_shadow.global_shadow_q[60] -> u_track_loop.drift_q[6]

Sign-off's own list differs only in the order below the first (its
``evt_ready`` paths read 0.12 ns worse, because its port budget follows the
mean arrival at the port registers, and the two ``rd_ready`` paths at
0.38 ns). The worst path, into ``hop_q``, carries two hold delay cells
(``dlygate4sd3``, 0.65 ns each) that the tree stage's hold repair put on a
branch that it shares with a short path. The ten worst hold endpoints at
fast are the channel registers into the SRAM data inputs (+0.084 to
+0.109 ns, depth 2), a port register into ``scan_out[1]`` and one
delay-line register.

Not done: the loop register to loop register slack is taken from the
flow's report, since sign-off keeps only the worst path into each
endpoint, and every loop endpoint's worst path starts at a configuration
register. Sign-off's own reports bound it from below by +0.496 ns.
