# Twinberry-FMT: FM/PM trigger block

`fmtrig` is the FM/PM trigger of one receive channel of a real-time spectrum
analyzer's acquisition ASIC, in IHP SG13G2. It takes one 32-bit complex
sample per cycle from the digital downconverter, measures phase and
instantaneous frequency with a pipelined vectoring CORDIC, removes the
carrier offset with a second-order tracking loop, and runs eight
duration-qualified trigger units. A trigger pulses `trig_out` 16 cycles after
the sample, reports a 64-bit event record, and stops a 6,144-sample
pre-trigger capture, which is then read out. Configuration arrives over an
8-bit register ring on its own 25 MHz clock. The block is flat, about
30,000 cells, and is placed twice on the chip.

The one design is built in two memory configurations. The released
configuration holds the capture in twelve 512x32 SRAMs in a die of
2,494.80 x 1,247.40 um, and is release 1.4 (commit 1a2a1f7). The compact
derivative of the coming release 1.5 (`make VARIANT=compact`,
`design_compact.json`) holds it in six 1024x32 SRAMs, read over two
cycles, in a die of 2,381.40 x 1,190.70 um, 8.9% smaller. Each
configuration has two revisions, the base and the ECO revision with the
hop hold (LOOP_CTRL bits 7 to 3) as a metal-only change on the base's
spare cells, and each layout is signed off at 117.5 MHz (8.51 ns) and at
125 MHz (8.0 ns). Releases are named by commit (`doc/release.rst`), where
earlier releases' tables and histories are kept.

![Routed layout of the compact derivative's base](runs/route_compact_1_5_small.png)

## Targets and results

Release 1.4 (commit 1a2a1f7) is the signed-off product. Release 1.5 is
not complete: its one clean `make signoff SIGNOFF_FLAGS=--record` of
commit a56a920 (run `signoff_release_clean_1_5_a`) passed the four base
sign-offs and every own check of both bases, and stopped in the ECO
revisions' sign-offs when the disk filled up
(`runs/signoff_release_clean.rst`). The base columns below come from that
run. The ECO columns come from the ECO sign-offs run again in the same
checkout on the same databases, not from one uninterrupted run. Slacks are
sign-off's own. The released configuration's layouts equal release 1.4's
in both revisions (`runs/compact_1_5.rst`), and so do its figures.

| target | limit | released base, 8.51 ns | released base, 8.0 ns | released ECO, 8.51 ns | released ECO, 8.0 ns | compact base, 8.51 ns | compact base, 8.0 ns | compact ECO, 8.51 ns | compact ECO, 8.0 ns |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (2) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | every check but record passes (1) | every check but record passes (1) |
| setup, `func`, slow corner, 5% OCV | >= +0.10 ns at 8.51 ns; >= +0.05 ns at 8.0 ns | +0.778 ns | +0.268 ns | +0.775 ns | +0.265 ns | +0.768 ns | +0.258 ns | +0.765 ns | +0.255 ns |
| hold, `func`, fast corner | >= +0.05 ns | +0.071 ns | +0.071 ns | +0.071 ns | +0.071 ns | +0.091 ns | +0.091 ns | +0.093 ns | +0.093 ns |
| recovery slow, removal fast | at 8.0 ns: recovery >= +0.15 ns base, +0.05 ns ECO; removal >= +0.05 ns | +1.518 ns, +0.362 ns | +1.008 ns, +0.362 ns | +1.515 ns, +0.363 ns | +1.005 ns, +0.363 ns | +2.407 ns, +0.187 ns | +1.897 ns, +0.187 ns | +2.410 ns, +0.186 ns | +1.900 ns, +0.186 ns |
| setup and hold, `shift` | >= 0 at 40 ns | +6.153 ns, +0.089 ns | +5.643 ns, +0.089 ns | +6.126 ns, +0.088 ns | +5.616 ns, +0.088 ns | +6.111 ns, +0.092 ns | +5.601 ns, +0.092 ns | +5.578 ns, +0.094 ns | +5.068 ns, +0.094 ns |
| worst path into the loop registers, slow | >= +0.2 ns at 8.51 ns; >= +0.10 ns at 8.0 ns | +1.146 ns | +0.636 ns | +1.147 ns | +0.637 ns | +1.078 ns | +0.568 ns | +1.077 ns | +0.567 ns |
| throughput; trigger latency | 117.5 MS/s, 125 MS/s at 8.0 ns; constant, <= 18 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles |
| static IR drop | <= 3% per rail | 0.13% (1.5 mV) | 0.13% (1.6 mV) | 0.13% (1.5 mV) | 0.13% (1.6 mV) | 0.08% (0.9 mV) | 0.08% (1.0 mV) | 0.08% (0.9 mV) | 0.08% (1.0 mV) |
| power, workload | 54.0 mW base, 53.4 mW ECO; at 8.0 ns 57.4 and 56.8 mW | 41.6 mW | 44.1 mW | 40.8 mW | 43.3 mW | 38.9 mW | 41.3 mW | 37.9 mW | 40.2 mW |
| DRC violations | 0, no waiver | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| coverage lines, branches; mutants all, control | 90%; 26 of 30 and 14 of 20 | 99.3%, 98.8%; 90.0%, 95.0% | 99.3%, 98.8%; 90.0%, 95.0% | 99.3%, 98.8%; 90.0%, 95.0% | 99.3%, 98.8%; 90.0%, 95.0% | 99.3%, 98.8%; 86.7%, 100.0% | 99.3%, 98.8%; 86.7%, 100.0% | 99.3%, 98.8%; 86.7%, 100.0% | 99.3%, 98.8%; 86.7%, 100.0% |
| clock insertion and skew, every corner and mode (`check_clock_tree.py`) | <= 3.0 ns; <= 0.6 ns | 2.727 ns; 0.493 ns | 2.727 ns; 0.493 ns | 2.728 ns; 0.494 ns | 2.728 ns; 0.494 ns | 2.403 ns; 0.445 ns | 2.403 ns; 0.445 ns | 2.404 ns; 0.453 ns | 2.404 ns; 0.453 ns |
| die; starting utilization (`floorplan_start.json`) | 2:1 at 53%; compact die at most 2,890,000 um2 | 2,494.80 x 1,247.40 um; 52.43% | same | same | same | 2,381.40 x 1,190.70 um; 52.51% | same | same | same |
| spare cells; ECO | hop hold groups at half again of its need; metal only, no cell added, removed or moved | 1,036 logic, 150 flops | same | 261 spares used; 0 cells added, removed or moved; Metal1 to Metal5, Via1 to Via4 | same | 1,053 logic, 126 flops | same | 379 spares used; 0 cells added, removed or moved; Metal1 to Metal5, Via1 to Via4 | same |

(1) The interrupted run had written these configurations' figures into
`runs/signoff.csv` without `power_mw`, so the record check of the runs made
again fails on that one figure. Every other check passed.
(2) The released ECO revision at 8.51 ns was cut off in the first attempt, and run again alone: SIGNOFF PASS.
## Open items

Nothing stands in `signoff/pending`. What remains open or weak:

- Release 1.5 needs one clean `make signoff SIGNOFF_FLAGS=--record` that
  runs to the end. The first stopped on a full disk after the four base
  sign-offs had passed. It also needs the derivative's hand-off views,
  which `make VARIANT=compact views views-eco` writes after that run.
- When the four ECO sign-offs were run again at once, the machine ran out
  of memory in their DRC and the kernel stopped the released ECO's
  sign-off at 8.51 ns after its LVS had passed. `make signoff` now runs the
  compact derivative's sign-offs after the released configuration's, two
  at a time, while the derivative's layouts are built beside the released
  ones. That run has not been made yet.
- A rebuild of the released base in the first attempt at 1.5 wrote
  databases that differ from 1.4's in their bytes from global route on,
  with the same DEF at every stage. A rebuild of commit 1c25e2c the same
  day matched byte for byte. The derivative's tree stage once placed one
  clock buffer in another orientation between two builds (trial `c2` and
  the first attempt), with the same DEF from global route on. So the flow
  repeats its layouts exactly, but not always its database bytes.
- Compact derivative, verification:
  - Sign-off's mutant draw on the derivative leaves four survivors, within
    its bar (26 of 30 caught). Tests outside the locked bench catch all
    four: `tests/event_reporter` the two arbiter mutants, `tests/reset_sync`
    the ring reset synchronizer's first stage without reset, and
    `tests/capture_path` the lost reset of bank 5's output register.
    Sign-off does not count them, because these benches do not instantiate
    `fmtrig`.
  - The formal proof of the bank rule (`tests/bank_rule`) cuts the data of
    the bank output registers, so it says nothing about data values, which
    the benches cover. It needs nine helper invariants for the induction.
    The broken copies fail it in the induction step; only the early-load
    copy was also seen to fail from reset, by hand in the capture path
    bench.
- Compact derivative, layout:
  - The hop hold's patch on the derivative's netlists is 171 logic cells,
    mapped onto 316 spare cells, against 120 and 207 on the released
    netlists, because synthesis maps the ring registers' load enables
    differently. The derivative's spare groups are sized to it, and the ECO
    uses 379 spares (trial `c2eco`).
  - In the derivative the flow never uses `sg13g2_sdfrbpq_2`, because the
    scan chains, the tree and the ECO take registers by
    `sg13g2_sdfrbpq_1` alone. The released configuration keeps its list as
    built, and its spare flop `spare_reserve_23_q_0` is an
    `sg13g2_sdfrbpq_2`, which the ECO does not count as a spare flop.
  - The readout and event pins sit in the mouth of the derivative's one
    channel. The plan's risk of pins beside the macros did not arise.
- Released configuration, from release 1.4:
  - The clock balance stage repairs the tree builder's balance after the
    post-route repair, each branch once, on arrivals read before the new
    wires are routed. It cost the released layout 72 buffers and 374 hold
    delay cells, 305 of them at SRAM inputs (1,030 hold cells in all), and
    the insertion delay rose to 2.727 ns.
  - The reset trees use `sg13g2_buf_4` at every level (730 cells,
    10,596 um2), and the 600 leaves below the clock gates `sg13g2_buf_4`.
  - `rd_ready` to `rd_data` is the released layout's worst class at 8.0 ns
    (+0.268 ns).
  - The RTL candidates of release 1.4 (the reporter's precedence matrix of
    968 cells and the CORDIC's two directions) were not taken.
- Both configurations:
  - The loop's register-to-register slack is read from the flow's report
    on the same extraction. Sign-off keeps only the worst path into each
    endpoint, which for the loop registers starts elsewhere.
  - The ECO uses 21 flops against the requirements' estimate of about ten,
    and changes nine masks (Metal1 to Metal5, Via1 to Via4).
  - The ECO's binding takes the nearest free spare for each cell on its
    own, so some long wires from weak drivers find no free spare buffer
    within 200 um and stay as they are, within sign-off's electrical
    limits. The ECO's size report has no line of its own for its slew
    buffers.
  - The hand-off views of release 1.0 carry no antenna data, and the
    base's Liberty arcs include the SDC's driving cells and port loads
    (integration notes).

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `fmtrig`; `FMTRIG_COMPACT` selects the compact derivative's memory configuration |
| `eco/` | the ECO revision: RTL and bench patches, its file list, its make fragments |
| `model/` | Python reference model of both revisions and the generator of the bench cases |
| `tb/` | self-checking testbench `fmtrig_tb` |
| `tests/` | generated bench cases, the model's own tests, harnesses of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage and the hand-off views |
| `scripts/` | the project's own checks and report tools |
| `signoff/` | sign-off configurations of both configurations and revisions, the locked limits and the open items |
| `runs/` | run table, run records, layout and clock tree pictures, sign-off record |

## Tools

The project needs Yosys with `read_slang`, SymbiYosys with Z3, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module and `strmcmp`,
Python 3.11 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. The
project's own scripts cover what `signoff` does not measure: scan shift
through every chain, a four-state reset simulation, trigger latency, clock
insertion and skew, TopMetal2 and the IR feed points, and
`tests/bank_rule` proves the derivative's bank rule,
`scripts/compare_builds.py` compares two builds stage by stage,
`scripts/power_breakdown.py` splits sign-off's power by cell group and
unit, `scripts/changed_layers.py` lists the layers that the ECO
changes, `scripts/path_classes.py` groups sign-off's timing endpoints
by path class, `scripts/unit_area.py` gives the area by RTL unit
(`make area-by-unit`) and `scripts/area_groups.py` a layout's
standard-cell area by group. No `signoff` item is on the pending list.

## Building and testing

```
make ci            # the test command: model tests, proofs and benches, bench,
                   # coverage and mutants under signoff, flow through
                   # placement with its checks and signoff --early, for both
                   # configurations
make gds final     # base: synthesis to GDS and timing reports in build/fmtrig
make eco-layout    # ECO: its synthesis, the metal-only change on the routed base, GDS
make views         # hand-off views of the base (see the integration notes)
make views-eco     # hand-off views of the ECO revision
make area-by-unit  # area and cell count by RTL unit, and the share near critical
make signoff       # both configurations and both revisions from a clean
                   # checkout, both speed grades' sign-offs of each, and
                   # every own check
```

Each target takes `VARIANT=compact` for the compact derivative, which
builds in `build/fmtrig_compact` and `build/eco_layout_compact`. CI runs
everything for both configurations in about 13 minutes (12 minutes 17
seconds on a clean clone of a56a920), so nothing had to be left out.

`build/` may be a link to a cache folder. Every stage reruns when the
content of its inputs changes, and every stage runs at a pinned thread
count, so a rebuild repeats the database exactly. For release 1.0 the base
flow took 22 minutes from a clean checkout, and its sign-off and the ECO
revision's layout and sign-off, run side by side, 37 minutes more. For
release 1.1 the two sign-offs took 28 minutes each, side by side, on
layouts already built. For release 1.2 the whole `make signoff` from a
clean checkout took 96 minutes, for release 1.3, with four sign-offs,
149 minutes, and for release 1.4 115 minutes. With both configurations
side by side, the first attempt at release 1.5 reached both GDS files in
43 minutes and the four base sign-offs in 82 minutes
(`runs/signoff_release_clean.rst`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
