#!/usr/bin/env python3
"""Compare two builds of one configuration stage by stage.

Netlists must be equal byte for byte. A stage database that differs in its
bytes is written out as DEF from both builds, and the two DEF files must be
equal: the global router keeps data in the database that no later stage
and no DEF carries, and that data has differed between runs whose DEF,
netlist and GDS were the same. GDS files carry the time they were written
in every structure, so they are compared with KLayout's strmcmp, which
reads both layouts, and a SPEF file is compared without its *DATE line.
A file missing from either build fails.
"""

import argparse
import hashlib
import subprocess
import sys
import tempfile
from pathlib import Path

BASE_FILES = [
    "synth.v", "2_1_scan_swap.odb", "2_2_floorplan.odb", "2_3_pdn.odb", "3_1_global_place.odb",
    "3_2_spares.odb", "3_2_scan_stitch.odb", "3_3_detail_place.odb", "4_1_cts.odb",
    "5_1_global_route.odb", "5_2_detail_route.odb", "5_3_post_route.odb", "5_4_clock_balance.odb",
    "5_4_hold_fix.odb", "final.odb", "final.def", "final.v", "final.spef", "final.gds",
]
ECO_FILES = ["5_4_hold_fix.odb", "final.odb", "final.def", "final.v", "final.spef", "final.gds"]
STRMCMP_SECONDS = 600
OPENROAD_SECONDS = 900


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.suffix == ".spef":
            for line in handle:
                if not line.startswith(b"*DATE "):
                    sha.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def compare(name, reference, build):
    if not reference.exists() or not build.exists():
        missing = reference if not reference.exists() else build
        return False, f"missing {missing}"
    if name.endswith(".gds"):
        try:
            result = subprocess.run(["strmcmp", str(reference), str(build)], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=STRMCMP_SECONDS)
        except FileNotFoundError:
            return False, "strmcmp not found"
        except subprocess.TimeoutExpired:
            return False, f"strmcmp ran over {STRMCMP_SECONDS} s"
        if result.returncode != 0:
            first = result.stdout.strip().splitlines()[:1]
            return False, f"layouts differ ({first[0] if first else 'strmcmp exit %d' % result.returncode})"
        return True, "same layout (strmcmp)"
    left, right = digest(reference), digest(build)
    if left == right:
        return True, f"sha256 {left[:16]}"
    if name.endswith(".odb"):
        return compare_def(reference, build, f"sha256 {left[:16]} against {right[:16]}")
    return False, f"sha256 {left[:16]} against {right[:16]}"


def compare_def(reference, build, bytes_note):
    with tempfile.TemporaryDirectory() as folder:
        digests = []
        for index, database in enumerate((reference, build)):
            def_file = Path(folder) / f"{index}.def"
            script = f"read_db {database}\nwrite_def {def_file}\n"
            try:
                result = subprocess.run(["openroad", "-exit", "-no_init"], input=script, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, timeout=OPENROAD_SECONDS)
            except FileNotFoundError:
                return False, f"{bytes_note}, and openroad not found to write DEF"
            except subprocess.TimeoutExpired:
                return False, f"{bytes_note}, and writing DEF ran over {OPENROAD_SECONDS} s"
            if result.returncode != 0 or not def_file.exists():
                return False, f"{bytes_note}, and no DEF written from {database}"
            digests.append(digest(def_file))
    if digests[0] == digests[1]:
        return True, f"{bytes_note}; same DEF (sha256 {digests[0][:16]})"
    return False, f"{bytes_note}; DEF sha256 {digests[0][:16]} against {digests[1][:16]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="build folder of the reference commit")
    parser.add_argument("--build", type=Path, required=True, help="build folder to compare")
    parser.add_argument("--eco", action="store_true", help="the folders hold ECO layouts")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    lines = []
    failed = 0
    for name in ECO_FILES if arguments.eco else BASE_FILES:
        equal, note = compare(name, arguments.reference / name, arguments.build / name)
        failed += not equal
        lines.append(f"{'EQUAL' if equal else 'DIFF '} {name:24s} {note}")
    lines.append(f"compare_builds: {len(lines) - failed} equal, {failed} different or missing "
                 f"({arguments.build} against {arguments.reference})")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
