# Twinberry-FMT: FM/PM trigger block

`fmtrig` is the FM/PM trigger of one receive channel of a real-time spectrum
analyzer's acquisition ASIC, in IHP SG13G2, sold at 117.5 MHz and, from
release 1.3, in a 125 MHz speed grade from the same layout. It takes one 32-bit
complex sample per cycle from the digital downconverter, measures phase and
instantaneous frequency with a pipelined vectoring CORDIC, removes the
carrier offset with a second-order tracking loop, and runs eight
duration-qualified trigger units. A trigger pulses `trig_out` 16 cycles after
the sample, reports a 64-bit event record, and stops a 6,144-sample
pre-trigger capture held in twelve 512x32 SRAMs, which is then read out.
Configuration arrives over an 8-bit register ring on its own 25 MHz clock.
The block is flat, about 30,000 cells, and is placed twice on the chip.

Two revisions are delivered. The base is the RTL with the clock gates of
release 1.1, the spare cells of release 1.2 and the 125 MHz timing changes
of release 1.3 (base RTL frozen at commit 23f3610). The ECO revision adds
the hop hold (LOOP_CTRL bits 7 to 3) on the base's routed database, from
release 1.2 as a metal-only change on those spares. Release 1.4 (commit
1a2a1f7) recovers the area that 1.3 added: both revisions start placement at 52.4% of the outline drawn at the
1.0 freeze for 53%, against 54.1% in 1.3, with the RTL of 1.3. Both
revisions are signed off in both speed grades on one layout each:
`signoff run` ends SIGNOFF PASS for `signoff/fmtrig.toml` and
`signoff/fmtrig_eco.toml` at 117.5 MHz and for `signoff/fmtrig_125.toml`
and `signoff/fmtrig_125_eco.toml` at 125 MHz, and every own check passes on
both layouts. Releases 1.2 (commit d83b4b1) and 1.3 (commit 628a942) stay
buildable from their commits. Releases are named by commit
(`doc/release.rst`).

![Routed layout of the base, release 1.4](runs/route_1_4.png)

## Targets and results

Release 1.3 (commit 628a942): every figure of both revisions at both speed
grades from one `make signoff SIGNOFF_FLAGS=--record` of commit da21d4a in
a clean checkout (run `signoff_release_clean_1_3_e`). Release 1.4 (commit
1a2a1f7): every figure from one `make signoff SIGNOFF_FLAGS=--record` of commit d238137 in
a clean checkout (run `signoff_release_clean_1_4_a`); both runs are in
`runs/signoff_release_clean.rst`. Each layout is signed off at 8.51 ns
(`fmtrig`, `fmtrig_eco`) and at 8.0 ns (`fmtrig_125`, `fmtrig_125_eco`).
Slacks are sign-off's own unless the row says otherwise. Releases 1.0 to
1.2 are in `doc/release.rst`, and the figures of 1.2 in this table as it
stood at release 1.3 (commit 628a942).

| target | limit | base 1.3, 8.51 ns | base 1.4, 8.51 ns | base 1.3, 8.0 ns | base 1.4, 8.0 ns | ECO 1.3, 8.51 ns | ECO 1.4, 8.51 ns | ECO 1.3, 8.0 ns | ECO 1.4, 8.0 ns |
|---|---|---|---|---|---|---|---|---|---|
| setup, `func`, slow corner, 5% OCV | >= +0.10 ns at 8.51 ns; >= +0.05 ns at 8.0 ns | +0.781 ns | +0.778 ns | +0.271 ns | +0.268 ns | +0.775 ns | +0.775 ns | +0.265 ns | +0.265 ns |
| hold, `func`, fast corner | >= +0.05 ns | +0.079 ns | +0.071 ns | +0.079 ns | +0.071 ns | +0.078 ns | +0.071 ns | +0.078 ns | +0.071 ns |
| recovery slow, removal fast | at 8.0 ns: recovery >= +0.15 ns base, +0.05 ns ECO; removal >= +0.05 ns | +1.127, +0.263 ns | +1.518, +0.362 ns | +0.617, +0.263 ns | +1.008, +0.362 ns | +1.100, +0.258 ns | +1.515, +0.363 ns | +0.590, +0.258 ns | +1.005, +0.363 ns |
| setup and hold, `shift` | >= 0 at 40 ns | +6.425 ns, +0.079 ns | +6.153 ns, +0.089 ns | +5.915 ns, +0.079 ns | +5.643 ns, +0.089 ns | +5.096 ns, +0.078 ns | +6.126 ns, +0.088 ns | +4.586 ns, +0.078 ns | +5.616 ns, +0.088 ns |
| worst path into the loop registers, slow | >= +0.2 ns at 8.51 ns; >= +0.10 ns at 8.0 ns | +0.823 ns | +1.146 ns | +0.313 ns | +0.636 ns | +0.775 ns | +1.147 ns | +0.265 ns | +0.637 ns |
| loop register to loop register, slow (flow's report, same extraction) |  |  |  | +0.574 ns | +0.908 ns |  |  | +0.576 ns | +0.909 ns |
| clock insertion delay (`check_clock_tree.py`) | <= 3.0 ns | 2.645 ns | 2.727 ns | 2.645 ns | 2.727 ns | 2.643 ns | 2.728 ns | 2.643 ns | 2.728 ns |
| clock skew, every corner and mode (`check_clock_tree.py`) | <= 0.6 ns | 0.583 ns | 0.493 ns | 0.583 ns | 0.493 ns | 0.583 ns | 0.494 ns | 0.583 ns | 0.494 ns |
| slew, capacitance, fanout | Liberty's and SDC's | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over |
| throughput | 117.5 MS/s; 125 MS/s at 8.0 ns | 117.51 MS/s | 117.51 MS/s | 125.00 MS/s | 125.00 MS/s | 117.51 MS/s | 117.51 MS/s | 125.00 MS/s | 125.00 MS/s |
| trigger latency | constant, <= 18 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| outline, starting utilization (`floorplan_start.json`) | 2:1; 53% | 2,494.80 x 1,247.40 um; 54.1% (listed miss) | unchanged; 52.4% | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged |
| TopMetal2 | the chip's | no shape | no shape | no shape | no shape | no shape | no shape | no shape | no shape |
| static IR drop | <= 3% per rail, shared with the chip | 0.09% (1.0 mV) | 0.13% (1.5 mV) | 0.09% (1.1 mV) | 0.13% (1.6 mV) | 0.09% (1.0 mV) | 0.13% (1.5 mV) | 0.09% (1.1 mV) | 0.13% (1.6 mV) |
| power, workload | 54.0 mW base, 53.4 mW ECO; at 125 MHz 57.4 and 56.8 mW; 1.4: no more than 1.3 | 44.5 mW | 41.6 mW | 47.2 mW | 44.1 mW | 43.7 mW | 40.8 mW | 46.4 mW | 43.3 mW |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean | clean | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | 99.3%, 98.8%; 27 of 30, 19 of 20 | 99.3%, 98.8%; 27 of 30, 19 of 20 | 99.3%, 98.8%; 27 of 30, 19 of 20 | 99.3%, 98.8%; 27 of 30, 19 of 20 | 99.3%, 98.8%; 27 of 30, 19 of 20 | 99.3%, 98.8%; 27 of 30, 19 of 20 | 99.3%, 98.8%; 27 of 30, 19 of 20 | 99.3%, 98.8%; 27 of 30, 19 of 20 |
| spare cells | the plan's; from 1.4 in counts: reserve clusters by reach, hop hold groups at half again of its need | 888 logic, 149 flops | 1,036 logic, 150 flops |  |  | 205 used, 832 left | 261 used, 925 left |  |  |
| ECO size | about 100 gates and 10 flops, at most 300 cells moved; metal only |  |  |  |  | 21 flops, 153 logic cells and 31 buffers on spares; 0 added, removed or moved | 21 flops, 207 logic cells and 33 buffers on spares; 0 added, removed or moved |  |  |
| masks the ECO changes | metal and via only |  |  |  |  | Metal1 to Metal5, Via1 to Via4 | Metal1 to Metal5, Via1 to Via4 |  |  |
| cell count | about 30,000 | 32,724 logic cells | 32,436 logic cells |  |  |  |  |  |  |

The first synthesis, with the default ABC mapping, gave 25,609 logic cells
(buffers and ties aside) at NUM_UNITS = 8. The delay mapping that the block
is built with gives 30,649 (`runs/place_delay_mapping.rst`), 30,792
with the clock gates of release 1.1, 32,724 with the timing changes of
release 1.3, and 32,436 in release 1.4, where every flop maps to
`sg13g2_dfrbpq_1` and ABC no longer buffers.

Release 1.1 took the workload power down by a third at the same targets
(`runs/power_base.rst`, `runs/power_eco.rst`). Release 1.2 adds spare
cells to the base and makes the hop hold on them in metal alone: the ECO
revision keeps every cell of the base, fill included, in its place
(`runs/spares_base.rst`, `runs/eco_metal.rst`, spares in
`runs/spares_base.png` and, used ones in red, `runs/spares_eco.png`). The
spare flip-flops cost 1.1 mW (`runs/power_1_2.rst`). Worst paths and the
loop path of both revisions are in `runs/timing_base_1_2.rst` and
`runs/timing_eco_1_2.rst`, the layout in `runs/route_spares.png` and the
clock tree in `runs/clock_tree_spares.png`.

## Release 1.4

Release 1.4 brings both revisions back under the 53% starting utilization
that the outline was drawn for at the 1.0 freeze, in the same outline,
pins, macro places and power grid, and at every margin of 1.3 in both
speed grades. The figures above come from run
`signoff_release_clean_1_4_a`, one `make signoff SIGNOFF_FLAGS=--record`
of commit d238137 in a clean checkout (`runs/signoff_release_clean.rst`).

| figure at the floorplan (`floorplan_start.json`) | 1.3 | 1.4 |
|---|---|---|
| standard cells, flops at their scan flop's area | 682,869 um2 | 632,133 um2 |
| logic cells of the synthesized netlist (buffers and ties aside) | 32,724 | 32,436 |
| starting utilization of the core | 54.1% | 52.4% |

The area was measured by unit before anything changed, and that table
chose the changes (`runs/area_1_4.rst`): flops were 55% of the cells' area
at the floorplan, and mapping the logic with slack for area saved nothing.
Every flop now maps to `sg13g2_dfrbpq_1` (scan twin `sg13g2_sdfrbpq_1`,
63.50 against 68.95 um2; no register uses an inverted output), and ABC no
longer buffers or sizes. The reset nets get a buffer tree built by place,
each SRAM's clock follows its bank's data registers, and a clock balance
stage after the post-route repair brings the skew of `clk` to 0.493 ns.
The hop hold's spare groups are sized from the mapping redone on the 1.4
netlists (`runs/spares_base.rst`). The floorplan check now fails above
53.0%, with no lower bound, and CI shows it rejecting the 1.3 report.
Trials are rows `x1` to `w6` of `runs/runs.csv`.

Records of 1.4: area by unit, synthesis trials, stage comparisons against
1.3, routed trials and layout area by group in `runs/area_1_4.rst`; path
classes at 8.0 ns before and after in `runs/timing_classes_1_4.rst`; worst
paths and the loop path of both revisions at both periods in
`runs/timing_base_1_4.rst`, `runs/timing_base_125_1_4.rst`,
`runs/timing_eco_1_4.rst` and `runs/timing_eco_125_1_4.rst`; power of
both grades in `runs/power_1_4.rst`; the ECO's spare use and changed
layers in `runs/eco_metal.rst`; the layout in `runs/route_1_4.png` and the
clock tree in `runs/clock_tree_1_4.png`. No RTL changed.

## Release 1.3

Release 1.3 adds a 125 MHz speed grade: the same GDS of each revision runs
at 125 MHz (8.000 ns) as well as at 117.5 MHz. Which SDC and figures
belong to which grade is in the integration notes. The figures above come
from run `signoff_release_clean_1_3_e` (commit da21d4a), the fifth
clean-checkout run of 1.3 (`runs/signoff_release_clean.rst`):

| run | commit | result |
|---|---|---|
| `signoff_release_clean_1_3_a` | 06a5f2c | stopped: Icarus could not compile two RTL constructs for the four-state reset check |
| `signoff_release_clean_1_3_b` | d1d978f (RTL 23f3610) | every path class passed at 8.0 ns; failed the own clock check (skew 0.774 ns), sign-off's clocks check (151.9 ps at typical) and the ECO stage (fanout) |
| `signoff_release_clean_1_3_c` | bd6cff1 | stopped: trial `q8` on the same placement failed sign-off's clocks check (155 ps at typical) |
| `signoff_release_clean_1_3_d` | 9052dd8 | stopped: trial `q8beco` failed sign-off's electrical check on one ECO net (3.134 ns at slow) |
| `signoff_release_clean_1_3_e` | da21d4a | SIGNOFF PASS of all four configurations and every own check, in 149 minutes |

The path classes that failed at 8.0 ns on the 1.2 layouts, before and
after, are in `runs/timing_classes_1_3.rst`, and the RTL changes with
their reasons in `runs/rtl_1_3.rst`. Worst paths and the loop path of
both revisions at both periods are in `runs/timing_base_1_3.rst`,
`runs/timing_base_125_1_3.rst`, `runs/timing_eco_1_3.rst` and
`runs/timing_eco_125_1_3.rst`; power of both grades in
`runs/power_1_3.rst`; the ECO's spare use and changed layers in
`runs/eco_metal.rst`; the clock tree in `runs/clock_tree_1_3.png`, where
the south channel's registers are no longer reached through some 25 long
wires across the SRAM field as in run `signoff_release_clean_1_3_b`
(`runs/clock_tree_1_3_b.png`). The clock tree trials that led to the fix
are rows `q1` to `q8b` of `runs/runs.csv`.

## Open items

Nothing stands in `signoff/pending`. What remains open or weak in
release 1.4:

- The clock tree builder balances its branches on its own estimates, and
  its skew moves with the placement (0.583 ns in 1.3, 0.844 ns in the
  first routed build of 1.4). The clock balance stage repairs that after
  the post-route repair, on the extracted layout, with 72 buffers on 32
  branches, and the skew of `clk` is 0.493 ns at the slow corner; the
  insertion delay rose to 2.727 ns (1.3: 2.645 ns). The stage moves each
  branch once, on arrivals read before the new wires are routed, and
  leaves a branch alone that has no room to move by all it needs.
- The moved branches cost the hold fix 374 delay cells (1.3: 4 in the hold
  fix, 667 hold cells in all; 1.4: 1,030 hold cells, 16,141 um2): 305 at
  SRAM inputs, whose clocks the stage moved later to bring the SRAMs off
  the earliest sinks, 67 on scan paths and 2 on data inputs.
- The reset trees built in detail placement use `sg13g2_buf_4` at every
  level, 730 buffers and 10,596 um2, where the leaves could be smaller.
- Mapping for area the logic that has slack saved nothing (trials `y2`,
  `y3`, `runs/area_1_4.rst`), so all logic keeps the delay mapping. The
  RTL candidates of the plan (the reporter's precedence matrix of 968
  cells and the CORDIC's two directions) were not needed for the 53% and
  were not taken; the RTL is 1.3's.
- Mutants: two survivors without a reset stay listed as in 1.1 (the first
  stage of the ring reset's synchronizer into `clk`, and
  `u_readout.reading_q`). The arbiter of 1.3 has two more that the
  locked bench does not catch; `tests/event_reporter` catches both in CI
  (`runs/mutants.rst`).
- The loop's register-to-register slack (+0.908 ns at 8.0 ns) is read
  from the flow's report on the same extraction. Sign-off keeps only the
  worst path into each endpoint, which for the loop registers starts
  elsewhere.
- The ECO uses 21 flops against the requirements' estimate of about ten,
  and changes nine masks (Metal1 to Metal5, Via1 to Via4). Keeping Metal5
  by routing the ECO below it was not tried.
- The ECO's binding takes the nearest free spare for each cell on its own,
  so the hop counter's flops lie far apart. 21 long wires from weak
  drivers found no free spare buffer within 200 um and stay as they are,
  within sign-off's electrical limits. The ECO's size report has no line
  of its own for the slew buffers (they are in its binding list).
- The 600 leaves below the clock gates use `sg13g2_buf_4`, with no saving
  visible in the totals (`runs/power_1_2.rst`).
- The hand-off views of release 1.0 carry no antenna data, and the base's
  Liberty arcs include the SDC's driving cells and port loads (integration
  notes). Releases 1.1 to 1.4 write both correctly.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `fmtrig` |
| `eco/` | the ECO revision: RTL and bench patches, its file list, its make fragments |
| `model/` | Python reference model of both revisions and the generator of the bench cases |
| `tb/` | self-checking testbench `fmtrig_tb` |
| `tests/` | generated bench cases, the model's own tests, harnesses of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage and the hand-off views |
| `scripts/` | the project's own checks and report tools |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the open items |
| `runs/` | run table, run records, layout and clock tree pictures, sign-off record |

## Tools

The project needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3.11 with pytest, the IHP
SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off. The
project's own scripts cover what `signoff` does not measure: scan shift
through every chain, a four-state reset simulation, trigger latency, clock
insertion and skew, TopMetal2 and the IR feed points, and
`scripts/power_breakdown.py` splits sign-off's power by cell group and
unit, `scripts/changed_layers.py` lists the layers that the ECO
changes, `scripts/path_classes.py` groups sign-off's timing endpoints
by path class, `scripts/unit_area.py` gives the area by RTL unit
(`make area-by-unit`) and `scripts/area_groups.py` a layout's
standard-cell area by group. No `signoff` item is on the pending list.

## Building and testing

```
make ci            # the test command: model tests, bench, coverage and mutants
                   # under signoff, flow through placement with its checks,
                   # and signoff --early on the placed database
make gds final     # base: synthesis to GDS and timing reports in build/fmtrig
make eco-layout    # ECO: its synthesis, the metal-only change on the routed base, GDS
make views         # hand-off views of the base (see the integration notes)
make views-eco     # hand-off views of the ECO revision
make area-by-unit  # area and cell count by RTL unit, and the share near critical
make signoff       # both revisions from a clean checkout, both speed grades'
                   # sign-offs of each, and every own check
```

`build/` may be a link to a cache folder. Every stage reruns when the
content of its inputs changes, and every stage runs at a pinned thread
count, so a rebuild repeats the database exactly. For release 1.0 the base
flow took 22 minutes from a clean checkout, and its sign-off and the ECO
revision's layout and sign-off, run side by side, 37 minutes more. For
release 1.1 the two sign-offs took 28 minutes each, side by side, on
layouts already built. For release 1.2 the whole `make signoff` from a
clean checkout took 96 minutes, and for release 1.3, with four sign-offs,
149 minutes (`runs/signoff_release_clean.rst`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
