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

![Routed layout of the base, route_pass8](runs/route_small.png)

Two revisions are delivered. The base is the RTL frozen at commit 73ab98e.
The ECO revision adds the hop hold (LOOP_CTRL bits 7 to 3) as a patch on
the base's routed database. Both revisions are signed off: `signoff run` ends SIGNOFF PASS for `signoff/fmtrig.toml` and `signoff/fmtrig_eco.toml`, and every own check passes on both layouts.

## Targets and results

Base figures are from `signoff run --record` on `route_pass8` (commit
7cebbe1, `runs/closure_base.rst`), ECO figures from `signoff run --record` on the ECO layout built on `route_pass8` (commit 52b75aa, `runs/eco_layout.rst`). Slacks are
sign-off's own unless the row says otherwise.

| target | limit | base | ECO |
|---|---|---|---|
| setup, `func`, slow corner, 5% OCV | >= 0 at 8.51 ns | +0.225 ns | +0.231 ns |
| hold, `func`, fast corner | >= 0 | +0.084 ns | +0.084 ns |
| setup and hold, `shift` | >= 0 at 40 ns | +6.976 ns, +0.093 ns | +6.935 ns, +0.101 ns |
| worst path into the loop registers, slow | >= +0.2 ns | +0.496 ns | +0.492 ns |
| loop register to loop register, slow (flow's report, same extraction) | | +0.688 ns | +0.693 ns |
| clock insertion delay (`check_clock_tree.py`) | <= 3.0 ns | 2.277 ns at slow | 2.277 ns at slow |
| clock skew, every corner and mode | <= 0.6 ns | 0.530 ns at slow | 0.532 ns at slow |
| slew, capacitance, fanout | Liberty's and SDC's | no pin over | no pin over |
| throughput | 117.5 MS/s | 117.51 MS/s (`workload` run) | 117.51 MS/s (`workload,eco_workload` run) |
| trigger latency | constant, <= 18 cycles | 16 cycles on every trigger | 16 cycles |
| outline | 2:1, 53% starting utilization | 2,494.80 x 1,247.40 um | unchanged |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | unchanged |
| TopMetal2 | the chip's | no shape (`check_top_metal.py`) | no shape |
| static IR drop | <= 3% per rail, shared with the chip | 0.19% (2.3 mV) | 0.19% (2.3 mV) |
| power, workload | | 63.5 mW | 62.8 mW |
| DRC, LVS | clean, no waiver | clean | clean |
| coverage, mutants | 90%; 85% and 70% | 99.4%, 99.3%; 28 of 30, 19 of 20 | 99.4%, 99.3%; 28 of 30, 19 of 20 |
| ECO size | about 100 gates and 10 flops, at most 300 cells moved | | 21 flops, 81 logic and 10 tie cells added, 10 removed, 0 moved |
| cell count | about 30,000 | 30,649 logic cells at NUM_UNITS = 8 | |

The first synthesis, with the default ABC mapping, gave 25,609 logic cells
(buffers and ties aside) at NUM_UNITS = 8. The delay mapping that the block
is built with gives 30,649 (`runs/place_delay_mapping.rst`).

## Open items

Nothing stands in `signoff/pending`. What remains open or weak:

- Three mutants survive in both revisions (`runs/mutants.rst`). No port
  shows them within the specification, and signoff's design check refuses
  bound assertions inside the design, so they stay listed.
- The loop's register-to-register slack is read from the flow's report on
  the same extraction. Sign-off keeps only the worst path into each
  endpoint, which for the loop registers starts at a configuration
  register, so its own reports only bound the loop path from below.
- The ECO adds 21 flops against the requirements' estimate of about ten,
  because the field needs a working copy, a COMMIT transfer register and a
  committed copy beside the counter.
- The Liberty views carry no OCV derate, and the LEF abstract carries no
  antenna data (integration notes, hand-off views).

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
insertion and skew, TopMetal2 and the IR feed points. No `signoff` item is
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
count, so a rebuild repeats the database exactly. From a clean checkout the
base flow took 22 minutes, and its sign-off and the ECO revision's layout
and sign-off, run side by side, 37 minutes more
(`runs/signoff_release_clean.rst`).
