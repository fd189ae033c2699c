RTL changes for the 125 MHz grade, release 1.3
==============================================

Each change answers a failing class of the 8.000 ns measurement on the 1.2
layouts (``runs/timing_classes_1_3.rst``). The outputs stay bit- and
cycle-exact: the locked bench passes every run at 8.51 ns and at 8.0 ns in
both revisions (125 MS/s, 16 cycles of trigger latency at 8.0 ns), and the
ports, latency and reset behaviour are unchanged. The base RTL is frozen at
commit 23f3610 (``make eco-base-unchanged``), and the hop hold patch is
rebased on it with the same changes.

================================  ==========================  ==================================
class at 8.0 ns on 1.2            worst, depth                change
================================  ==========================  ==================================
reset release (recovery)          -0.197 ns base, 20 buffers  one synchronizer for each region
configuration into the loop       -0.166 ns, 25               one-hot gain shadows
event reporter                    -0.285 ns, 22               precedence matrix arbiter
CORDIC stage                      -0.080 ns, 21               both directions of the second rotation
``evt_ready`` to the entries      -0.119 ns, 8                none (five wire buffers, flow)
================================  ==========================  ==================================

Reset release
-------------

One synchronized reset reached all 4,132 ``clk`` registers with a reset,
spares included, so its net crossed the die and ``repair_design`` buffered
it as chains of ``sg13g2_buf_1`` (20 cells, 7.4 ns). ``fmtrig.sv`` now has
six synchronizers of the sample reset, one for each region (input and
CORDIC, loop, units, reporter, capture, readout), each with its own two
stages from ``rst_n``. Every region still leaves reset on the third edge
after ``rst_n`` rises, because the chip releases ``rst_n`` from a register
and its recovery into each first stage is timed. The bench's reset runs
(``reset_sample``, ``reset_both``, ``reset_sweep``, ``reset_ring``), the
four-state reset check and the scan shift simulation pass. The spares take
their region's reset as before, from their group's reference register.

Configuration into the loop
---------------------------

The worst path ran from ``u_config_shadow.global_shadow_q[59]`` (a bit of
``gain_k2``) through the 4-to-16 decode, the AND-OR shift, the carry-save
stage and the adder into ``u_track_loop.drift_q``. The shadow side now
also holds both gains decoded, in ``gain_k1_select_shadow_q`` and
``gain_k2_select_shadow_q`` (32 flops), loaded from the transfer register
on the same COMMIT load as the global shadow and set to the decoded
defaults on a double reset. A COMMIT still reaches the loop on the next
sample, so no multicycle is needed, and the names fall under the COMMIT
bound (``*cfg_xfer*_q*/CLK`` to ``*shadow*_q*/D``) and its crossing entry
like the other shadows. The bench's ``loop`` and ``workload`` cases change
gains through COMMIT and pass.

Event reporter
--------------

The grant compared every slot's group with each group number, picked the
first pending group, ran a 16-bit round-robin search in it and then
formed the record, the lost counts and the buffer's next state, 22 cells
from a slot's group bits. The arbiter now keeps a registered precedence
matrix ``blocked_q`` (56 flops): bit [u][v] is set when unit v is pending
and would be served before unit u, by group first and by the group's
round-robin order within a group. A unit wins when it is pending and no
bit of its row is set, so the grant is one level of logic on registers,
and the record is a one-hot AND-OR. The matrix's next state is formed for
the three cases (row unit granted, column unit granted, neither) and the
grant picks one, so every bit equals what the old search would decide.
Clock gates, their enables, the gated groups and ``evt_ready``'s place
(it only picks between the two prepared next states) are unchanged.

``tests/event_reporter`` simulates the new reporter against the reporter of
eecd205 for 2,000,000 cycles of random traffic with resets, full-buffer
stalls and losses, and fails on the first cycle on which an output
differs. A copy with the group priority reversed is rejected (``make -C
tests/event_reporter check-bad``).

A second restructure was built side by side and judged at global route:
the grant itself precomputed one cycle early into one-hot registers (19
flops, 146 cells more against 968). Its ``evt_ready`` paths then also
reached the grant registers, and at global route it had -0.08 ns on
``evt_ready`` and -1.59 ns of total negative slack, against -0.24 ns with
the matrix, so the matrix was kept.

CORDIC stage
------------

Each stage chained two micro-rotations, and the second took its
direction from the first one's y sign, the last bit of that adder. The
stage now forms the second rotation for both directions from the first
one's result and picks one on that sign with an AND-OR. A multiplexer was
not used, because Yosys's ``opt_share`` folds adders that feed a
multiplexer back into one add-subtract steered by the sign.
``tests/cordic`` proves the new module equivalent to the one of eecd205
register by register (Yosys ``equiv_simple`` and ``equiv_induct``, 588 of
588 cells proven), and a copy with the pick swapped is rejected.

Synthesized alone with the flow's script at 8.0 ns and timed with ideal
clocks at the slow corner, the stage's worst path went from 22 to 18 cells
and from 5.61 to 5.07 ns, for 703 more cells (8,509 to 9,212).

``evt_ready``
-------------

The two logic levels from ``evt_ready`` to an entry's multiplexer were
already at the plan's limit. The 0.12 ns were lost in five
``sg13g2_buf_1`` wire buffers, which the flow's repair at 8.0 ns sizes, so
no RTL change was made.

Icarus
------

The clean checkout's first run of the release (of commit 06a5f2c) stopped
at the four-state reset check: Icarus could not compile the reporter's
``blocked_next[u][v]`` on the left of an assignment with two loop indices,
nor a member of the parameter ``GLOBAL_CFG_DEFAULT``. Commit 23f3610 forms
each row of the matrix on its own and passes the defaults through a
constant net. The bench, the differential simulation and both revisions'
reset checks pass on it, but its netlist is not byte-identical to that of
06a5f2c, so the first run was stopped and the release was run again from
the new freeze.

Cost and mutants
----------------

Synthesis counts 30,792 logic cells for release 1.2 at 8.51 ns, 30,449 at
8.0 ns with the reset and gain changes alone (trial ``t1``), and 32,724
with the reporter and CORDIC changes as well (commit 23f3610,
``synth_logic.rpt`` of each build), 6.3% more than 1.2. Sign-off's mutant check passes on both revisions. Its
survivors in the new reporter logic are listed in ``runs/mutants.rst``
with the test that kills them.
