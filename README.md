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
of release 1.3 (base RTL of commit 23f3610), and from release 1.2 it
carries spare cells. The ECO revision adds the hop hold (LOOP_CTRL bits 7
to 3) on the base's routed database, from release 1.2 as a metal-only
change on those spares. Each revision has one layout, closed at 8.000 ns
and signed off in both speed grades: `signoff run` ends SIGNOFF PASS for
`signoff/fmtrig.toml` and `signoff/fmtrig_eco.toml` (117.5 MHz) and for
`signoff/fmtrig_125.toml` and `signoff/fmtrig_125_eco.toml` (125 MHz), and
every own check passes on both layouts. Releases are named by commit
(`doc/release.rst`).

## Targets and results

Release 1.2 (commit d83b4b1): every figure of both revisions from one
`make signoff SIGNOFF_FLAGS=--record` of commit a3fbd23 in a clean checkout
(run `signoff_release_clean_1_2`). Release 1.3 (commit RELEASE13): every
figure of both revisions and both speed grades from one
`make signoff SIGNOFF_FLAGS=--record` of commit d1d978f in a clean checkout
that stayed on that commit (run `signoff_release_clean_1_3`,
`runs/signoff_release_clean.rst`). Slacks are sign-off's own unless the row
says otherwise. Releases 1.0 and 1.1 are in `doc/release.rst`.

| target | limit | base 1.2 | ECO 1.2 | base 1.3, 117.5 MHz | ECO 1.3, 117.5 MHz | base 1.3, 125 MHz | ECO 1.3, 125 MHz |
|---|---|---|---|---|---|---|---|
| setup, `func`, slow corner, 5% OCV | 1.2: >= +0.10 ns; 1.3 at 8.0 ns: >= +0.05 ns | +0.225 ns | +0.227 ns | {b117_setup} | {e117_setup} | {b125_setup} | {e125_setup} |
| hold, `func`, fast corner | >= +0.05 ns | +0.088 ns | +0.087 ns | {b117_hold} | {e117_hold} | {b125_hold} | {e125_hold} |
| recovery slow, removal fast | 1.3 at 8.0 ns: >= +0.15 ns base, +0.05 ns ECO; removal >= +0.05 ns | +0.313, +0.195 ns | +0.263, +0.194 ns | {b117_rec} | {e117_rec} | {b125_rec} | {e125_rec} |
| worst path into the loop registers, slow | 1.2: >= +0.2 ns; 1.3 at 8.0 ns: >= +0.10 ns | +0.344 ns | +0.344 ns | {b117_loop} | {e117_loop} | {b125_loop} | {e125_loop} |
| loop register to loop register, slow (flow's report, same extraction) | | +0.919 ns | +0.919 ns | {b117_loopflow} | | {b125_loopflow} | |
| clock insertion delay (`check_clock_tree.py`) | <= 3.0 ns | 2.473 ns | 2.473 ns | {b_ins} | {e_ins} | {b_ins} | {e_ins} |
| clock skew, every corner and mode | <= 0.6 ns | 0.536 ns | 0.533 ns | {b_skew} | {e_skew} | {b_skew} | {e_skew} |
| slew, capacitance, fanout | Liberty's and SDC's | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over |
| throughput | 117.5 MS/s; 125 MS/s at 8.0 ns | 117.51 MS/s | 117.51 MS/s | {b117_tp} | {e117_tp} | {b125_tp} | {e125_tp} |
| trigger latency | constant, <= 18 cycles | 16 cycles | 16 cycles | {b117_lat} | {e117_lat} | {b125_lat} | {e125_lat} |
| outline | 2:1, 53% starting utilization, fixed at RTL freeze | 2,494.80 x 1,247.40 um | unchanged | unchanged, 54.1% at the start (listed miss) | unchanged | unchanged | unchanged |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | unchanged | unchanged | unchanged | unchanged | unchanged |
| TopMetal2 | the chip's | no shape | no shape | no shape | no shape | no shape | no shape |
| static IR drop | <= 3% per rail, shared with the chip | 0.08% (0.9 mV) | 0.08% (0.9 mV) | {b117_ir} | {e117_ir} | {b125_ir} | {e125_ir} |
| power, workload | <= 54.0 / 53.4 mW; 125 MHz: <= 57.4 / 56.8 mW | 42.3 mW | 41.5 mW | {b117_pw} | {e117_pw} | {b125_pw} | {e125_pw} |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | 99.2%, 98.8%; 29 of 30, 19 of 20 | 99.2%, 98.8%; 29 of 30, 19 of 20 | {b117_cov} | {e117_cov} | {b125_cov} | {e125_cov} |
| spare cells | 1.2: about 2 to 3% of the logic cells | 762 logic, 147 flops (3.0%) | 135 used | 772 logic, 149 flops (2.8%) | {e_spares} | as at 117.5 MHz | as at 117.5 MHz |
| ECO size | 1.2: metal only, 0 cells added, removed or moved | | 21 flops and 114 logic cells on spares | | {e_size} | | as at 117.5 MHz |
| masks the ECO changes | metal and via only | | Metal1 to Metal5, Via1 to Via4 | | {e_masks} | | as at 117.5 MHz |
| cell count | about 30,000 | 30,792 logic cells | | {b_cells} logic cells | | as at 117.5 MHz | |

Release 1.3 closes each layout at 8.000 ns and signs the same layout off at
8.510 ns and at 8.000 ns, so the 117.5 MHz columns keep about 0.5 ns more
on every register path. The fixes answer the path classes that sign-off
measured at 8.0 ns on the 1.2 layouts (`runs/timing_classes_1_3.rst`, with
the classes after, and `runs/rtl_1_3.rst`). Worst paths and the loop path
of every configuration are in `runs/timing_base_1_3.rst`,
`runs/timing_base_125_1_3.rst`, `runs/timing_eco_1_3.rst` and
`runs/timing_eco_125_1_3.rst`, the power of both grades in
`runs/power_1_3.rst`, the ECO's spares and masks in `runs/eco_metal.rst`,
the layout in `runs/route_1_3.png` and the clock tree in
`runs/clock_tree_1_3.png`.

## Open items

Nothing stands in `signoff/pending`. What remains open or weak:

- The starting utilization is 54.1% against the requirements' 53% (own
  floorplan check, 52 to 54%). The outline was fixed at 53% at the 1.0
  freeze, and the issue of release 1.3 keeps it, while the 125 MHz changes
  add 6.3% of logic cells. `scripts/check_floorplan.py` prints this as a listed
  miss up to 54.5% and fails above it.
- The reporter's precedence matrix costs 968 cells and 56 flops. A variant
  that precomputes the grant (146 cells, 19 flops) was judged at global
  route, where its `evt_ready` paths were worse, and was not kept, although
  its trial layout reached +0.430 ns at sign-off (`runs/rtl_1_3.rst`, run
  `t3`). With it the starting utilization would have been lower.
- Mutants: two survivors without a reset stay listed as in 1.1 (the first
  stage of the ring reset's synchronizer into `clk`, and
  `u_readout.reading_q`). The new arbiter has two more that the locked
  bench does not catch; `tests/event_reporter` catches both in CI
  (`runs/mutants.rst`).
- The loop's register-to-register slack is read from the flow's report on
  the same extraction. Sign-off keeps only the worst path into each
  endpoint, which for the loop registers starts elsewhere.
- The ECO uses 21 flops against the requirements' estimate of about ten.
- The metal-only ECO changes nine masks (Metal1 to Metal5, Via1 to Via4).
  Keeping Metal5 by routing the ECO below it was not tried.
- The ECO's binding takes the nearest free spare for each cell on its own.
  Inputs that land more than 200 um from a weak driver move behind a free
  spare buffer where one is within 200 um of the driver; the others stay
  on their long wires, and sign-off's slew check passes on them.
- The hold fix stage sizes up three clock leaves at 8.0 ns; a pin still
  over 0.24 ns of slow-corner slew would get a leaf buffer that adds to
  its insertion delay, and skew has 0.1 ns of room.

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
{runtime} minutes (`runs/signoff_release_clean.rst`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
