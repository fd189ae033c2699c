import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "changed_layers.py")

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 1000 2000 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 5000 2000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 0 ) ;
END SPECIALNETS
NETS 1 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 2100 ) ( {x} * ) Via2_YX_so
      NEW Metal3 ( 1200 2100 ) ( 1200 4000 ) ;
END NETS
END DESIGN
"""


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(tmp_path, base, changed):
    report = tmp_path / "changed.rpt"
    result = subprocess.run([sys.executable, SCRIPT, "--base", str(base), "--changed", str(changed),
                             "--report", str(report)], capture_output=True, text=True)
    return result, report


def test_names_only_the_changed_layers(tmp_path):
    base = write(tmp_path / "base.def", DEF.replace("{x}", "5200"))
    changed = write(tmp_path / "changed.def", DEF.replace("{x}", "5400"))
    result, report = run(tmp_path, base, changed)
    assert result.returncode == 0, result.stderr
    assert "layers changed: Metal2 Via2" in report.read_text()


def test_same_layout_changes_nothing(tmp_path):
    base = write(tmp_path / "base.def", DEF.replace("{x}", "5200"))
    result, report = run(tmp_path, base, base)
    assert result.returncode == 0, result.stderr
    assert "layers changed: none" in report.read_text()


def test_fails_on_a_def_without_nets(tmp_path):
    base = write(tmp_path / "base.def", DEF.replace("{x}", "5200"))
    bad = write(tmp_path / "bad.def", DEF.replace("{x}", "5200").split("\nNETS 1 ;")[0] + "\n" + "END DESIGN\n")
    result, _ = run(tmp_path, base, bad)
    assert result.returncode != 0
    assert "no NETS section" in result.stderr
