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

![Routed layout of the base, release 1.2](runs/route_spares_small.png)

Two revisions are delivered. The base is the RTL frozen at commit 73ab98e
with the clock gates of release 1.1, and from release 1.2 it carries spare
cells. The ECO revision adds the hop hold (LOOP_CTRL bits 7 to 3) on the
base's routed database, from release 1.2 as a metal-only change on those
spares. In release 1.2 (commit d83b4b1) both revisions are signed off:
`signoff run` ends SIGNOFF PASS for `signoff/fmtrig.toml` and
`signoff/fmtrig_eco.toml`, and every own check passes on both layouts.
Releases are named by commit (`doc/release.rst`).

Main carries the work of release 1.3, which is not released: the timing
changes for 125 MHz (base RTL of commit 23f3610), the 125 MHz sign-off
configurations `signoff/fmtrig_125.toml` and `signoff/fmtrig_125_eco.toml`,
and a flow that closes at 8.000 ns. Its state is in "Release 1.3 status"
below.

## Targets and results

Release 1.1 (commit 22e2755): both revisions from `make signoff-base` and
`make signoff-eco` with `SIGNOFF_FLAGS=--record` in a clean checkout of
commit ad99d24 (run `record_1_1`, base flow of commit fc6f3a1), and the own
checks from `make signoff` in a clean checkout of commit afc17ad (run
`signoff_release_clean_1_1`). Release 1.2 (commit d83b4b1): every figure of both revisions
from one `make signoff SIGNOFF_FLAGS=--record` of commit a3fbd23 in a clean
checkout (run `signoff_release_clean_1_2`, `runs/signoff_release_clean.rst`).
Slacks are sign-off's own unless the row says otherwise. Release 1.0 is in
`doc/release.rst`.

| target | limit | base 1.1 | base 1.2 | ECO 1.1 | ECO 1.2 |
|---|---|---|---|---|---|
| setup, `func`, slow corner, 5% OCV | >= +0.10 ns at 8.51 ns | +0.254 ns | +0.225 ns | +0.254 ns | +0.227 ns |
| hold, `func`, fast corner | >= +0.05 ns | +0.056 ns | +0.088 ns | +0.057 ns | +0.087 ns |
| recovery slow, removal fast | as setup and hold | +0.587, +0.222 ns | +0.313, +0.195 ns | +0.290, +0.223 ns | +0.263, +0.194 ns |
| setup and hold, `shift` | >= 0 at 40 ns | +6.767 ns, +0.056 ns | +6.709 ns, +0.088 ns | +6.767 ns, +0.057 ns | +6.544 ns, +0.087 ns |
| worst path into the loop registers, slow | >= +0.2 ns | +0.441 ns | +0.344 ns | +0.442 ns | +0.344 ns |
| loop register to loop register, slow (flow's report, same extraction) | | +1.037 ns | +0.919 ns | +1.037 ns | +0.919 ns |
| clock insertion delay (`check_clock_tree.py`) | <= 3.0 ns | 2.381 ns | 2.473 ns | 2.380 ns | 2.473 ns |
| clock skew, every corner and mode | <= 0.6 ns | 0.488 ns | 0.536 ns | 0.484 ns | 0.533 ns |
| slew, capacitance, fanout | Liberty's and SDC's | no pin over | no pin over | no pin over | no pin over |
| throughput | 117.5 MS/s | 117.51 MS/s | 117.51 MS/s | 117.51 MS/s | 117.51 MS/s |
| trigger latency | constant, <= 18 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| outline | 2:1, 53% starting utilization | 2,494.80 x 1,247.40 um | unchanged | unchanged | unchanged |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | unchanged | unchanged | unchanged |
| TopMetal2 | the chip's | no shape | no shape | no shape | no shape |
| static IR drop | <= 3% per rail, shared with the chip | 0.09% (1.1 mV) | 0.08% (0.9 mV) | 0.09% (1.1 mV) | 0.08% (0.9 mV) |
| power, workload | <= 54.0 mW base, <= 53.4 mW ECO | 41.2 mW | 42.3 mW | 40.5 mW | 41.5 mW |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | 99.2%, 98.8%; 29 of 30, 19 of 20 | 99.2%, 98.8%; 29 of 30, 19 of 20 | 99.2%, 98.8%; 29 of 30, 19 of 20 | 99.2%, 98.8%; 29 of 30, 19 of 20 |
| spare cells | 1.2: about 2 to 3% of the logic cells | | 762 logic, 147 flops (3.0%) | | 135 used, 774 left |
| ECO size | about 100 gates and 10 flops, at most 300 cells moved; 1.2: metal only | | | 21 flops, 81 logic and 10 tie cells added, 8 removed, 0 moved | 21 flops and 114 logic cells on spares; 0 added, removed or moved |
| masks the ECO changes | 1.2: metal and via only | | | every base layer | Metal1 to Metal5, Via1 to Via4 |
| cell count | about 30,000 | 30,792 logic cells | 30,792 logic cells | | |

The first synthesis, with the default ABC mapping, gave 25,609 logic cells
(buffers and ties aside) at NUM_UNITS = 8. The delay mapping that the block
is built with gives 30,649 (`runs/place_delay_mapping.rst`), and 30,792
with the clock gates of release 1.1.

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

## Release 1.3 status

Release 1.3 (a 125 MHz speed grade of both revisions, each on one layout
signed off at 8.510 ns and 8.000 ns) is not released. Main holds its RTL,
constraints, flow and sign-off configurations, but no clean-checkout run
has yet passed every check, so release 1.2 (commit d83b4b1) stays the
signed-off product. The runs so far (`runs/signoff_release_clean.rst`,
`runs/runs.csv`):

| run | commit | what passed | what failed |
|---|---|---|---|
| `t2` (trial in the working build) | dfccc2a RTL, hold fix of 7d59346 | full sign-off of the base under `fmtrig` and `fmtrig_125` but the record: setup +0.915 ns at 8.51 ns and +0.405 ns at 8.0 ns, hold +0.090 ns, recovery +0.460 ns at 8.0 ns, worst path into the loop +0.405 ns, power 43.6 and 46.2 mW | clock skew 0.635 ns (own check), from 15 clock leaf buffers of the hold fix; the four-state reset check (Icarus cannot compile that RTL) |
| `p4`, `t2c` (trials) | dfccc2a RTL, hold fix of 49dc4e4, ECO of 06a5f2c | base clock skew 0.492 ns with three leaves sized up; ECO under `fmtrig_125_eco` and `fmtrig_eco`: slack and electrical (+0.403 and +0.913 ns), frozen, equiv, crossings, antenna, routing | not run in full; the reset check as above |
| `signoff_release_clean_1_3_a` | 06a5f2c | base flow | stopped at the four-state reset check (Icarus), see above |
| `signoff_release_clean_1_3_b` | d1d978f (RTL 23f3610) | base flow, scan shift, reset check, RTL and netlist unchanged, every path class at 8.0 ns (worst +0.263 ns) | clock skew 0.774 ns at the slow corner (own check, limit 0.6 ns); sign-off's clocks check (two spare clock pins at 151.9 ps of slew, typical, limit 150); the ECO stage (a net left over the fanout limit) |
| `p6eco` (trial) | 5f452de, on the base of the run above | the ECO stage; frozen, equiv, antenna and slack under `fmtrig_125_eco` | sign-off's electrical check: one rewired net at 3.257 ns of slew, slow |

The path classes that failed at 8.0 ns on the 1.2 layouts all pass in the
trial layouts (`runs/timing_classes_1_3.rst`), so the RTL changes do what
they were made for (`runs/rtl_1_3.rst`). What remains is layout closure of
the Icarus-compatible RTL: the clock tree's skew and two spare pins' slew
in the base, and the ECO's repair of fanout and slew on the nets it
rewires. Commit 5f452de repairs the ECO's fanout case, and commit c191b86
has the hold fix judge clock pins at the typical corner as sign-off does:
on the clean run's post-route database (trial `p8b`) sign-off's clocks,
slack and electrical checks then pass at 8.0 ns. The skew and the ECO's
slew repair are still open: the ECO ran out of free spare buffers near the
weak drivers (trials `p6eco` and `p6eco_2`).

## Open items

Nothing stands in `signoff/pending` for release 1.2. What remains open or
weak:

- Release 1.3 is not closed (above). Its clean run's base has 0.774 ns of
  clock skew at the slow corner against 0.6 ns: the event reporter's and
  readout's registers arrive at up to 2.663 ns and some spare flip-flops of
  the reserve at 1.850 ns. The tree builder's own estimate already showed
  1.40 ns of skew there, against 0.91 ns in trial `t2`, whose final skew was
  0.492 ns. The cause in the tree was not found this session.
- In release 1.3's RTL the starting utilization is 54.1% against the
  requirements' 53% (own floorplan check, 52 to 54%). The outline was fixed
  at 53% at the 1.0 freeze and release 1.3 keeps it, while its changes add
  6.3% of logic cells. `scripts/check_floorplan.py` prints this as a listed
  miss up to 54.5% and fails above it.
- The reporter's precedence matrix costs 968 cells and 56 flops. A variant
  that precomputes the grant (146 cells, 19 flops) was judged at global
  route, where its `evt_ready` paths were worse, and was not kept, although
  its trial layout reached +0.430 ns at sign-off (`runs/rtl_1_3.rst`, run
  `t3`). With it the starting utilization would have been lower.
- Mutants: two survivors without a reset stay listed as in 1.1 (the first
  stage of the ring reset's synchronizer into `clk`, and
  `u_readout.reading_q`). The new arbiter of 1.3 has two more that the
  locked bench does not catch; `tests/event_reporter` catches both in CI
  (`runs/mutants.rst`).
- The loop's register-to-register slack is read from the flow's report on
  the same extraction. Sign-off keeps only the worst path into each
  endpoint, which for the loop registers starts elsewhere.
- The ECO uses 21 flops against the requirements' estimate of about ten.
- The metal-only ECO changes nine masks (Metal1 to Metal5, Via1 to Via4).
  Keeping Metal5 by routing the ECO below it was not tried.
- The ECO's binding takes the nearest free spare for each cell on its own,
  so the hop counter's flops lie up to about 400 um apart. From 1.3 an
  input that lands more than 200 um from a weak driver moves behind a free
  spare buffer where one is within 200 um of that driver; the others stay
  on their long wires.
- Recovery at the slow corner fell from +0.587 ns in the base of 1.1 to
  +0.313 ns in 1.2, with the spare flops on the reset nets. Release 1.3's
  regional reset synchronizers bring it to +0.460 ns at 8.0 ns (trial
  `t2`).
- The 600 leaves below the clock gates use `sg13g2_buf_4`, with no saving
  visible in the totals (`runs/power_1_2.rst`).
- The hand-off views of release 1.0 carry no antenna data, and the base's
  Liberty arcs include the SDC's driving cells and port loads (integration
  notes). Releases 1.1 and 1.2 write both correctly.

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
changes, and `scripts/path_classes.py` groups sign-off's timing endpoints
by path class. No `signoff` item is
on the pending list.

## Building and testing

```
make ci            # the test command: model tests, bench, coverage and mutants
                   # under signoff, flow through placement with its checks,
                   # and signoff --early on the placed database
make gds final     # base: synthesis to GDS and timing reports in build/fmtrig
make eco-layout    # ECO: its synthesis, the metal-only change on the routed base, GDS
make views         # hand-off views of the base (see the integration notes)
make views-eco     # hand-off views of the ECO revision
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
clean checkout took 96 minutes (`runs/signoff_release_clean.rst`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
