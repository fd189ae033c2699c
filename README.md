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
2,494.80 x 1,247.40 um. The compact derivative (`make VARIANT=compact`,
`design_compact.json`) holds it in six 1024x32 SRAMs, read over two
cycles, in a die of 2,381.40 x 1,190.70 um, 8.9% smaller. Each
configuration has two revisions, the base and the ECO revision with the
hop hold (LOOP_CTRL bits 7 to 3) as a metal-only change on the base's
spare cells, and each layout is signed off at 117.5 MHz (8.51 ns) and at
125 MHz (8.0 ns). Release 1.5 (commit d086b59) is the signed-off
product, in both memory configurations. It adds the compact derivative and
mends the reset load control of the COMMIT and SNAPSHOT transfers, with
both configurations laid out anew from the RTL of commit a7a3b72.
Releases are named by commit (`doc/release.rst`), where earlier releases'
tables and histories are kept.

![Routed layout of the compact derivative's base, run signoff_release_clean_1_5_e](runs/route_compact_1_5_e_small.png)

## Targets and results

The figures come from one `make signoff SIGNOFF_FLAGS=--record` of the
release commit d086b59 in a clean checkout (run
`signoff_release_clean_1_5_e`, `runs/signoff_release_clean.rst`), in
which all eight sign-offs and every own check passed. Slacks are
sign-off's own. `scripts/readme_table.py` wrote the table from the run's
reports.

| target | limit | released base, 8.51 ns | released base, 8.0 ns | released ECO, 8.51 ns | released ECO, 8.0 ns | compact base, 8.51 ns | compact base, 8.0 ns | compact ECO, 8.51 ns | compact ECO, 8.0 ns |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup, `func`, slow corner, 5% OCV | >= +0.10 ns at 8.51 ns; >= +0.05 ns at 8.0 ns | +0.859 ns | +0.349 ns | +0.859 ns | +0.349 ns | +0.803 ns | +0.293 ns | +0.802 ns | +0.292 ns |
| hold, `func`, fast corner | >= +0.05 ns | +0.093 ns | +0.093 ns | +0.091 ns | +0.091 ns | +0.089 ns | +0.089 ns | +0.088 ns | +0.088 ns |
| recovery slow, removal fast | at 8.0 ns: recovery >= +0.15 ns base, +0.05 ns ECO; removal >= +0.05 ns | +2.444 ns, +0.165 ns | +1.934 ns, +0.165 ns | +2.442 ns, +0.164 ns | +1.932 ns, +0.164 ns | +2.351 ns, +0.181 ns | +1.841 ns, +0.181 ns | +2.349 ns, +0.181 ns | +1.839 ns, +0.181 ns |
| setup and hold, `shift` | >= 0 at 40 ns | +6.345 ns, +0.093 ns | +5.835 ns, +0.093 ns | +6.345 ns, +0.091 ns | +5.835 ns, +0.091 ns | +6.369 ns, +0.100 ns | +5.859 ns, +0.100 ns | +5.652 ns, +0.100 ns | +5.142 ns, +0.100 ns |
| worst path into the loop registers, slow | >= +0.2 ns at 8.51 ns; >= +0.10 ns at 8.0 ns | +0.983 ns | +0.473 ns | +0.969 ns | +0.459 ns | +0.917 ns | +0.407 ns | +0.917 ns | +0.407 ns |
| throughput; trigger latency | 117.5 MS/s, 125 MS/s at 8.0 ns; constant, <= 18 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles | 117.51 MS/s; 16 cycles | 125.00 MS/s; 16 cycles |
| static IR drop | <= 3% per rail | 0.12% (1.4 mV) | 0.12% (1.5 mV) | 0.12% (1.4 mV) | 0.12% (1.5 mV) | 0.09% (1.1 mV) | 0.10% (1.2 mV) | 0.09% (1.1 mV) | 0.10% (1.2 mV) |
| power, workload | 54.0 mW base, 53.4 mW ECO; at 8.0 ns 57.4 and 56.8 mW | 41.3 mW | 43.8 mW | 40.6 mW | 43.0 mW | 39.2 mW | 41.6 mW | 38.2 mW | 40.5 mW |
| DRC violations | 0, no waiver | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| coverage lines, branches; mutants all, control | 90%; 26 of 30 and 14 of 20 | 99.3%, 98.8%; 90.0%, 95.0% | 99.3%, 98.8%; 90.0%, 95.0% | 99.3%, 98.9%; 90.0%, 95.0% | 99.3%, 98.9%; 90.0%, 95.0% | 99.3%, 98.8%; 86.7%, 100.0% | 99.3%, 98.8%; 86.7%, 100.0% | 99.3%, 98.8%; 90.0%, 100.0% | 99.3%, 98.8%; 90.0%, 100.0% |
| clock insertion and skew at the slow corner (sign-off's figures) | <= 3.0 ns; <= 0.6 ns | 2.130 ns; 0.555 ns | 2.130 ns; 0.555 ns | 2.132 ns; 0.547 ns | 2.132 ns; 0.547 ns | 2.058 ns; 0.452 ns | 2.058 ns; 0.452 ns | 2.060 ns; 0.456 ns | 2.060 ns; 0.456 ns |
| die; starting utilization (`floorplan_start.json`) | 2:1 at 53%; compact die at most 2,890,000 um2 | 2,494.80 x 1,247.40 um; 52.23% | same | same | same | 2,381.40 x 1,190.70 um; 52.60% | same | same | same |
| spare cells; ECO | hop hold groups at half again of its need; metal only, no cell added, removed or moved | 1,042 logic, 151 flops | same | 304 spares used; 0 cells added, removed or moved; Metal1 to Metal5, Via1 to Via4 | same | 1,047 logic, 125 flops | same | 403 spares used; 0 cells added, removed or moved; Metal1 to Metal5, Via1 to Via4 | same |

## Open items

Nothing stands in `signoff/pending`. What remains open or weak:

- Reset handling:
  - `tests/reset_terms` checks reset levels in logic. Registers that a
    reset clears asynchronously still feed registers that it does not
    clear through data paths, which sign-off does not judge: the status
    sources into the SNAPSHOT holding registers (a SNAPSHOT loaded in the
    first cycles of a sample reset has an undefined status, as the
    specification states), and the capture's write controls into the
    SRAMs (a sample reset that falls just before a capture write can
    disturb that one write).
  - The argument that a toggle changed by a ring reset is never seen
    before the reset's copy rests on each synchronizer's first stage
    resolving within one cycle. RTL simulation has no metastability, so
    the testbench checks the order of the edges but cannot make the two
    first stages disagree.
  - `tests/reset_terms` allows a change away from the clock edge where
    only registers cleared by the same reset can see it, at that reset's
    assertion: the ring node's read data, and falls of the arm request,
    five gate enables and a transfer start cut by the ring reset. Each
    allowance is listed with its reason in the testbench.
  - Synthesis merges the six regional reset synchronizers into one, as the
    specification states, so one reset tree of the sample domain crosses
    the die; recovery and removal pass in every configuration. It also
    merges the event reporter's reset copy into the load control's. Neither
    merge is kept from happening.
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
- Layout:
  - OpenROAD's wire ordering, which its extractor runs first, left
    net11726 of the released base in two pieces for the router's
    encoding, and sign-off's parasitics check failed on it in run
    `signoff_release_clean_1_5_b`. The flow re-encodes such wires with the
    same statements in another order before it writes the final database
    and before each extraction (`scripts/wire_order_repair.py`,
    `runs/wire_order_1_5.rst`). The cause inside the ordering was narrowed
    to the statement order and not traced further. The repair tries one
    order per segment and the reversed list, and stops the flow if none
    joins the net. It reads the router's patches from odb's raw wire
    encoding, with the operation codes of OpenROAD 26Q2, and stops on a
    patch that does not decode as it expects.
  - The compact derivative's hop hold on its own netlists is 181 logic
    cells, mapped onto 338 spare cells. Its binding is refined after the
    greedy pass, which trial `c3eco` needed at 8.0 ns.
  - In the derivative the flow never uses `sg13g2_sdfrbpq_2`, because the
    scan chains, the tree and the ECO take registers by
    `sg13g2_sdfrbpq_1` alone. The released configuration keeps its list
    as built, and its spare flop `spare_reserve_23_q_0` is an
    `sg13g2_sdfrbpq_2`, which the ECO does not count as a spare flop.
  - Clock skew is 0.555 ns of the 0.6 ns limit in the released base of
    run `signoff_release_clean_1_5_e` (release 1.4: 0.493 ns).
  - The clock balance stage, the hold cells at SRAM inputs and the
    `sg13g2_buf_4` reset trees of release 1.4 are unchanged in the flow,
    and their counts were not measured again on the new layouts.
- Both configurations:
  - The loop's register-to-register slack is read from the flow's report
    on the same extraction. Sign-off keeps only the worst path into each
    endpoint, which for the loop registers starts elsewhere.
  - The ECO uses 21 flops against the requirements' estimate of about ten,
    and changes nine masks (Metal1 to Metal5, Via1 to Via4).
  - The ECO's binding takes the nearest free spare for each cell and then
    refines it, so some long wires from weak drivers still find no free
    spare buffer within 200 um and stay as they are, within sign-off's
    electrical limits. The ECO's size report has no line of its own for
    its slew buffers.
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
`tests/reset_terms` checks that the terms loading or gating registers
without a reset change only at clock edges when resets fall at random
points of the cycle,
`scripts/compare_builds.py` compares two builds stage by stage,
`scripts/spef_split_nets.py` stops the flow at an extraction that leaves
a net's pins in pieces, `scripts/wire_order_repair.py` (run in
OpenROAD's Python) re-encodes the routed wires that OpenROAD's wire
ordering would split, before the final database is written and before
each extraction, `scripts/readme_table.py` writes the table above,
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
everything for both configurations: in 13 minutes 52 seconds on a clean
clone of 762ee8e on the idle machine, in 32 minutes 10 seconds on a clean
clone of ef88df7 beside two layout runs, and in 14 minutes 51 seconds on a
clean clone of f6fa834 beside the layout runs of a `make signoff`.
Nothing had to be left out. The bank rule proofs run under a time limit
of 150 seconds of wall clock each, so a heavily loaded machine can time
them out: a CI run of 12f7df6 at `nice -n 10` beside four sign-offs
failed when the proof of the broken bank map copy timed out before its
counterexample, which the same proof then reached in 45 seconds at normal
priority.

`build/` may be a link to a cache folder. Every stage reruns when the
content of its inputs changes, and every stage runs at a pinned thread
count, so a rebuild repeats the layout. For release 1.0 the base flow took
22 minutes from a clean checkout. The whole `make signoff` from a clean
checkout took 96 minutes for release 1.2, 149 minutes for release 1.3
with four sign-offs, 115 minutes for release 1.4, and 168 minutes for
release 1.5 with eight (run `signoff_release_clean_1_5_e`), which
reached both GDS files in 36 minutes.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
