#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
MODELS = [
    Path("tests/xcheck/sg13g2_slgcp_1.v"),
    SRAM / (os.environ.get("SRAM_CELL", "RM_IHPSG13_1P_512x32_c2_bm_bist") + ".v"),
    SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
HARNESS = Path("tests/xcheck/reset_xcheck_tb.sv")
COMPILE_SECONDS = 300
SIMULATION_SECONDS = 600

# Activity that a run must show, so that a pass means the outputs were
# watched while the logic behind them was busy
ACTIVITY = {
    "trig_out": "cycles with trig_out high",
    "events": "event records taken",
    "words": "capture words taken",
    "last": "words with rd_last",
    "frames": "ring_clk cycles with ring_out_frame high",
    "single_resets": "resets of one domain alone after readout",
}

# Icarus reports these for the RTL and still builds it correctly
HARMLESS = re.compile(r"sorry: constant selects in always_\* processes")


def run(command, log, seconds):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
    except FileNotFoundError:
        raise RuntimeError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{command[0]} ran over {seconds} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        lines = [line for line in result.stdout.splitlines() if line.strip() and not HARMLESS.search(line)]
        errors = [line for line in lines if "error" in line.lower()]
        shown = errors[0] if errors else lines[-1] if lines else ""
        raise RuntimeError(f"{command[0]} failed with exit {result.returncode}, {len(errors)} errors "
                           f"({log}): {shown}")
    return result.stdout


def check(arguments):
    design = json.loads(arguments.design.read_text())
    sources = [arguments.root / name for name in design["files"]]
    for path in MODELS + [HARNESS] + sources:
        if not path.exists():
            raise RuntimeError(f"missing {path}")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # BUILD
    simulation = work / "xcheck.vvp"
    includes = [f"-I{arguments.root / path}" for path in design.get("inc") or []]
    defines = [f"-D{name}" for name in design.get("defines") or []]
    run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, *includes, "-s", "reset_xcheck_tb", "-o", str(simulation),
         str(HARNESS), *map(str, MODELS), *map(str, sources)],
        work / "compile.log", COMPILE_SECONDS)

    # RUN
    plusargs = [f"+seed={arguments.seed}", f"+cycles={arguments.cycles}"]
    if arguments.skip_reset:
        plusargs.append("+skip_reset")
    output = run(["vvp", "-n", str(simulation), *plusargs], work / "simulation.log", SIMULATION_SECONDS)

    summary = re.search(r"^summary (.*)$", output, re.M)
    if not summary or not re.search(r"^done$", output, re.M):
        raise RuntimeError(f"simulation ended early ({work / 'simulation.log'})")
    counts = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", summary.group(1))}

    failures = []
    for line in output.splitlines():
        if line.startswith(("unknown ", "reset ")):
            print(line)
    if counts["unknown"]:
        failures.append(f"{counts['unknown']} unknown output samples")
    if counts["reset_faults"]:
        failures.append(f"{counts['reset_faults']} outputs not low in reset")
    for key, meaning in ACTIVITY.items():
        print(f"{meaning:<42} {counts[key]:7d}")
        if not counts[key]:
            failures.append(f"no {meaning}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state RTL run: no control output is unknown after reset.")
    parser.add_argument("--cycles", type=int, default=20000,
                        help="clk cycles after the release, enough for one capture and its readout")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-reset", action="store_true", help="never assert the resets (must fail)")
    parser.add_argument("--root", type=Path, default=Path("."),
                        help="folder that holds the RTL named in design.json, such as a patched copy")
    parser.add_argument("--work", type=Path, default=Path("build/checks/xcheck"))
    parser.add_argument("--design", type=Path, default=Path("design.json"),
                        help="design file list, for example eco/design.json for the ECO revision")
    arguments = parser.parse_args()

    started = time.time()
    try:
        failures = check(arguments)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"reset_xcheck: FAIL, {error}")
        return 1
    seconds = time.time() - started
    if failures:
        print(f"reset_xcheck: FAIL, {'; '.join(failures)}, {seconds:.0f} s")
        return 1
    print(f"reset_xcheck: PASS, {arguments.cycles} clk cycles after both resets, seed {arguments.seed}, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
