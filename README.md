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

![Routed layout of the base, release 1.3](runs/route_1_3_small.png)

Two revisions are delivered. The base has the function of the RTL frozen at
commit 73ab98e, with the clock gates of release 1.1 and the timing changes
of release 1.3 (base RTL of commit dfccc2a), and from release 1.2 it
carries spare cells. The ECO revision adds the hop hold (LOOP_CTRL bits 7
to 3) on the base's routed database, from release 1.2 as a metal-only
change on those spares. Each revision has one layout, closed at 8.000 ns
and signed off in both speed grades: `signoff run` ends SIGNOFF PASS for
`signoff/fmtrig.toml` and `signoff/fmtrig_eco.toml` (117.5 MHz) and for
`signoff/fmtrig_125.toml` and `signoff/fmtrig_125_eco.toml` (125 MHz), and
every own check passes on both layouts. Releases are named by commit
(`doc/release.rst`).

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

## Open items

Nothing stands in `signoff/pending`. What remains open or weak:

- Two mutants survive in the base (the first stage of the ring reset's
  synchronizer into `clk`, and `u_readout.reading_q`, both without a
  reset). No port shows them within the specification, and signoff's
  design check refuses bound assertions inside the design, so they stay
  listed (`runs/mutants.rst`). The RTL and bench of 1.2 are those of 1.1.
- The loop's register-to-register slack is read from the flow's report on
  the same extraction. Sign-off keeps only the worst path into each
  endpoint, which for the loop registers starts at a configuration
  register, so its own reports only bound the loop path from below.
- The ECO uses 21 flops against the requirements' estimate of about ten,
  because the field needs a working copy, a COMMIT transfer register and a
  committed copy beside the counter.
- The metal-only ECO changes nine masks (Metal1 to Metal5, Via1 to Via4),
  because the router's incremental route also moves wires of neighbouring
  nets. Keeping Metal5 by routing the ECO below it was not tried.
- The ECO's binding takes the nearest free spare for each cell on its
  own, so the hop counter's five flip-flops lie up to about 400 um apart
  (two in the loop group, three in reserve clusters). Timing is met, but a
  binding that keeps a register group together was not tried.
- Recovery at the slow corner fell from +0.587 ns in the base of 1.1 to
  +0.313 ns in 1.2, with the spare flops on the reset nets. It keeps the
  +0.10 ns margin.
- The 600 leaves below the clock gates now use `sg13g2_buf_4`, with no
  saving visible in the totals; the clock tree drew 9.9 mW against 9.4 mW
  in 1.1, with the spare flops' leaves added. Cells were not downsized by
  slack (`runs/power_base.rst`).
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
unit, and `scripts/changed_layers.py` lists the layers that the ECO
changes. No `signoff` item is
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
make signoff       # both revisions from a clean checkout, signoff and every own check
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
