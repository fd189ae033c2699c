# Twinberry-FMT: FM/PM trigger block

`fmtrig` is the FM/PM trigger of one receive channel of a real-time spectrum
analyzer's acquisition ASIC, in IHP SG13G2 at 117.5 MHz. It takes one 32-bit
complex sample per cycle from the digital downconverter, measures phase and
instantaneous frequency with a pipelined vectoring CORDIC, removes the
carrier offset with a second-order tracking loop, and runs eight
duration-qualified trigger units. A trigger pulses `trig_out` 16 cycles after
the sample, reports a 64-bit event record, and stops a 6,144-sample
pre-trigger capture held in twelve 512x32 SRAMs, which is then read out.
Configuration arrives over an 8-bit register ring on its own 25 MHz clock.
The block is flat, about 30,000 cells, and is placed twice on the chip.

![Routed layout of the base, release 1.1](runs/route_power_small.png)

Two revisions are delivered. The base is the RTL frozen at commit 73ab98e
with the clock gates of release 1.1 (commit f985470). The ECO revision adds
the hop hold (LOOP_CTRL bits 7 to 3) as a patch on the base's routed
database. Both revisions are signed off: `signoff run` ends SIGNOFF PASS for
`signoff/fmtrig.toml` and `signoff/fmtrig_eco.toml`, and every own check
passes on both layouts. Releases are named by commit (`doc/release.rst`).

## Targets and results

Release 1.0 (commit 0bc249c): base figures from `signoff run --record` on
`route_pass8` (commit 7cebbe1), ECO figures from `signoff run --record` on
the ECO layout on `route_pass8` (commit 52b75aa). Release 1.1: both from
`make signoff-base` and `make signoff-eco` with `SIGNOFF_FLAGS=--record`, the
two halves of `make signoff`, in a clean checkout of commit ad99d24
(base flow of commit fc6f3a1, the same final DEF as `power_pass2`), and the
own checks from `make signoff` in a clean checkout of commit afc17ad
(`runs/signoff_release_clean.rst`). Slacks are sign-off's own unless the row
says otherwise.

| target | limit | base 1.0 | base 1.1 | ECO 1.0 | ECO 1.1 |
|---|---|---|---|---|---|
| setup, `func`, slow corner, 5% OCV | >= 0 at 8.51 ns; 1.1: >= +0.10 ns | +0.225 ns | +0.254 ns | +0.231 ns | +0.254 ns |
| hold, `func`, fast corner | >= 0; 1.1: >= +0.05 ns | +0.084 ns | +0.056 ns | +0.084 ns | +0.057 ns |
| setup and hold, `shift` | >= 0 at 40 ns | +6.976 ns, +0.093 ns | +6.767 ns, +0.056 ns | +6.935 ns, +0.101 ns | +6.767 ns, +0.057 ns |
| worst path into the loop registers, slow | >= +0.2 ns | +0.496 ns | +0.441 ns | +0.492 ns | +0.442 ns |
| loop register to loop register, slow (flow's report, same extraction) | | +0.688 ns | +1.037 ns | +0.693 ns | +1.037 ns |
| clock insertion delay (`check_clock_tree.py`) | <= 3.0 ns | 2.277 ns | 2.381 ns | 2.277 ns | 2.380 ns |
| clock skew, every corner and mode | <= 0.6 ns | 0.530 ns | 0.488 ns | 0.532 ns | 0.484 ns |
| slew, capacitance, fanout | Liberty's and SDC's | no pin over | no pin over | no pin over | no pin over |
| throughput | 117.5 MS/s | 117.51 MS/s | 117.51 MS/s | 117.51 MS/s | 117.51 MS/s |
| trigger latency | constant, <= 18 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| outline | 2:1, 53% starting utilization | 2,494.80 x 1,247.40 um | unchanged | unchanged | unchanged |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | unchanged | unchanged | unchanged |
| TopMetal2 | the chip's | no shape | no shape | no shape | no shape |
| static IR drop | <= 3% per rail, shared with the chip | 0.19% (2.3 mV) | 0.09% (1.1 mV) | 0.19% (2.3 mV) | 0.09% (1.1 mV) |
| power, workload | 1.1: <= 54.0 mW base, <= 53.4 mW ECO | 63.5 mW | 41.2 mW | 62.8 mW | 40.5 mW |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | 99.4%, 99.3%; 28 of 30, 19 of 20 | 99.2%, 98.8%; 29 of 30, 19 of 20 | 99.4%, 99.3%; 28 of 30, 19 of 20 | 99.2%, 98.8%; 29 of 30, 19 of 20 |
| ECO size | about 100 gates and 10 flops, at most 300 cells moved | | | 21 flops, 81 logic and 10 tie cells added, 10 removed, 0 moved | 21 flops, 81 logic and 10 tie cells added, 8 removed, 0 moved |
| cell count | about 30,000 | 30,649 logic cells | 30,792 logic cells | | |

The first synthesis, with the default ABC mapping, gave 25,609 logic cells
(buffers and ties aside) at NUM_UNITS = 8. The delay mapping that the block
is built with gives 30,649 (`runs/place_delay_mapping.rst`), and 30,792
with the clock gates of release 1.1.

Release 1.1 took the workload power down by a third at the same targets:
clock gates on the register groups that load rarely, `sg13g2_buf_4` clock
leaves in place of `sg13g2_buf_16`, and hold repaired on extracted
parasitics after routing (`runs/power_base.rst`, `runs/power_eco.rst`,
clock tree in `runs/clock_tree_power.png`). Registers went from 26.2 to
18.3 mW and the clock tree from 24.0 to 9.4 mW in the base.

## Open items

Nothing stands in `signoff/pending`. What remains open or weak:

- Two mutants survive in the base of 1.1 (the first stage of the ring
  reset's synchronizer into `clk`, and `u_readout.reading_q`, both without
  a reset). No port shows them within the specification, and signoff's
  design check refuses bound assertions inside the design, so they stay
  listed (`runs/mutants.rst`).
- The loop's register-to-register slack is read from the flow's report on
  the same extraction. Sign-off keeps only the worst path into each
  endpoint, which for the loop registers starts at a configuration
  register, so its own reports only bound the loop path from below.
- The ECO adds 21 flops against the requirements' estimate of about ten,
  because the field needs a working copy, a COMMIT transfer register and a
  committed copy beside the counter.
- Hold at the fast corner is +0.056 ns in the base of 1.1 against +0.084 ns
  in 1.0, on two SRAM data inputs of bank 10. It meets the 1.0 margin of
  +0.05 ns with 6 ps to spare.
- The trees below the clock gates still use `sg13g2_buf_16` leaves, and
  cells were not downsized by slack (`runs/power_base.rst`).
- The hand-off views of release 1.0 carry no antenna data, and the base's
  Liberty arcs include the SDC's driving cells and port loads (integration
  notes). Release 1.1 writes both correctly.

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
unit. No `signoff` item is
on the pending list.

## Building and testing

```
make ci            # the test command: model tests, bench, coverage and mutants
                   # under signoff, flow through placement with its checks,
                   # and signoff --early on the placed database
make gds final     # base: synthesis to GDS and timing reports in build/fmtrig
make eco-layout    # ECO: its synthesis, the patch on the routed base, GDS
make views         # hand-off views of the base (see the integration notes)
make signoff       # both revisions from a clean checkout, signoff and every own check
```

`build/` may be a link to a cache folder. Every stage reruns when the
content of its inputs changes, and every stage runs at a pinned thread
count, so a rebuild repeats the database exactly. For release 1.0 the base
flow took 22 minutes from a clean checkout, and its sign-off and the ECO
revision's layout and sign-off, run side by side, 37 minutes more. For
release 1.1 the two sign-offs took 28 minutes each, side by side, on
layouts already built (`runs/signoff_release_clean.rst`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
