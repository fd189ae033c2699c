import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import eco_spares  # noqa: E402

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                       "sg13g2_stdcell_slow_1p08V_125C.lib")
SCRIPT = os.path.join(ROOT, "scripts", "eco_spares.py")

# A recirculating load enable and an AND-OR term, as the cone script writes them
PATCH = """flop u_hop_hold.hop_count_q sg13g2_sdfrbpq_1 CLK=port:clk RESET_B=like:u_b.state_q Q=new:1
cell eco_1 sg13g2_mux2_1 A0=new:1 A1=net:_10_ S=net:_11_ X=new:2
connect u_hop_hold.hop_count_q D new:2
cell eco_2 sg13g2_a221oi_1 A1=net:_12_ A2=net:_13_ B1=net:_14_ B2=new:1 C1=net:_15_ Y=new:3
cell eco_3 sg13g2_nand2b_1 A_N=new:3 B=net:_16_ Y=new:4
endpoint u_track_loop.loop_hold_q D new:4
"""


def test_maps_onto_spare_types_only(tmp_path):
    (tmp_path / "patch.txt").write_text(PATCH)
    result = subprocess.run([sys.executable, SCRIPT, "--patch", str(tmp_path / "patch.txt"), "--liberty", LIBERTY,
                             "--out", str(tmp_path / "spares.txt"), "--report", str(tmp_path / "report.txt"),
                             "--work", str(tmp_path / "work")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    types = {line.split()[2] for line in (tmp_path / "spares.txt").read_text().splitlines()
             if line.startswith("cell ")}
    assert types and types <= set(eco_spares.SPARE_LOGIC)
    report = (tmp_path / "report.txt").read_text()
    assert "proved equal" in report
    assert "loop" in report and "(reset)" in report


def test_proof_rejects_a_wrong_mapping(tmp_path):
    (tmp_path / "patch.txt").write_text(PATCH)
    flops, cells, endpoints = eco_spares.read_patch(tmp_path / "patch.txt")
    cone = eco_spares.Cone(flops, cells, endpoints, eco_spares.read_functions(LIBERTY))
    work = tmp_path / "work"
    eco_spares.map_cone(cone, LIBERTY, "yosys", work)
    mapped = (work / "mapped.v").read_text()
    wrong = mapped.replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1)
    assert wrong != mapped
    (work / "mapped.v").write_text(wrong)
    with pytest.raises(eco_spares.SpareError, match="differs"):
        eco_spares.prove_cone(LIBERTY, "yosys", work)
