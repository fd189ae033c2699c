import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")

NETLIST = r"""module fmtrig (clk, ring_clk, d, q);
 input clk;
 input ring_clk;
 input [1:0] d;
 output q;
 sg13g2_buf_16 clkbuf_0_clk (.A(clk), .X(trunk));
 sg13g2_buf_16 wire5 (.A(trunk), .X(root));
 sg13g2_inv_2 clkload0 (.A(trunk));
 sg13g2_slgcp_1 \u_a.u_gate.u_cell  (.GATE(d[0]), .SCE(d[1]), .CLK(root), .GCLK(gated));
 sg13g2_buf_16 clkbuf_leaf_0_clk (.A(gated), .X(leaf));
 sg13g2_sdfrbp_1 \u_a.count_q[0]  (.CLK(leaf), .D(d[0]), .Q(q));
 sg13g2_sdfrbp_1 \u_a.count_q[1]  (.CLK(leaf), .D(d[1]), .Q(\u_a.count_q[1] ));
 sg13g2_sdfrbp_1 \u_b.state_q  (.CLK(leaf), .D(d[1]), .Q(state));
 sg13g2_buf_16 clkbuf_0_ring_clk (.A(ring_clk), .X(ring_leaf));
 sg13g2_sdfrbp_1 \ring_out_reg  (.CLK(ring_leaf), .D(state), .Q(ring_q));
 sg13g2_dlygate4sd3_1 hold1 (.A(ring_q), .X(held));
 sg13g2_nand2_1 _100_ (.A(held), .B(\u_a.count_q[1] ), .Y(logic));
endmodule
"""

POWER = [
    ("clkbuf_0_clk", "sg13g2_buf_16", 1.0e-4),
    ("wire5", "sg13g2_buf_16", 2.0e-4),
    ("clkload0", "sg13g2_inv_2", 1.0e-5),
    ("u_a.u_gate.u_cell", "sg13g2_slgcp_1", 3.0e-5),
    ("clkbuf_leaf_0_clk", "sg13g2_buf_16", 4.0e-4),
    ("u_a.count_q[0]", "sg13g2_sdfrbp_1", 5.0e-5),
    ("u_a.count_q[1]", "sg13g2_sdfrbp_1", 5.0e-5),
    ("u_b.state_q", "sg13g2_sdfrbp_1", 5.0e-5),
    ("clkbuf_0_ring_clk", "sg13g2_buf_16", 6.0e-5),
    ("ring_out_reg", "sg13g2_sdfrbp_1", 4.0e-5),
    ("hold1", "sg13g2_dlygate4sd3_1", 2.0e-6),
    ("_100_", "sg13g2_nand2_1", 3.0e-6),
    ("FILLER_0_0", "sg13g2_fill_8", 0.0),
]


def write_folder(folder, power=POWER, netlist=NETLIST, scale=1.0):
    os.makedirs(os.path.join(folder, "power"))
    os.makedirs(os.path.join(folder, "layout"))
    with open(os.path.join(folder, "layout", "final.v"), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, total in power:
            handle.write("%s\t%s\t%r\t%r\t0.0\t%r\n" % (name, cell, total / 2, total / 2, total))
    total_mw = sum(total for name, cell, total in POWER) * 1e3 * scale
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"top": "fmtrig", "figures": {"power_mw": total_mw}}, handle)
    return folder


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, str(folder)], capture_output=True, text=True)


def row(text, label):
    return next(line.split() for line in text.splitlines() if line.startswith(label))


def test_groups_units_and_clock_tree(tmp_path):
    result = run(write_folder(tmp_path / "good"))
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "Registers  ")[1:3] == ["4", "0.190"]
    assert row(result.stdout, "Clock tree buffers and inverters  ")[5:7] == ["5", "0.770"]
    assert row(result.stdout, "Clock gates  ")[2:4] == ["1", "0.030"]
    assert row(result.stdout, "in final.v's clock tree only")[5:7] == ["1", "``wire5``"]
    assert row(result.stdout, "u_a ")[1:5] == ["2", "0.100", "0.030", "0.400"]
    assert "FAIL" not in result.stdout


@pytest.mark.parametrize("damage, message", [
    ("cut_line", "fields, expected 6"),
    ("drop_row", "has no row"),
    ("bad_number", "not a number"),
    ("power_mw", "FAIL sum of total_w"),
    ("no_netlist", "missing"),
    ("bad_netlist", "expected"),
])
def test_bad_input_fails(tmp_path, damage, message):
    folder = tmp_path / damage
    power = list(POWER)
    netlist = NETLIST
    scale = 1.0
    if damage == "drop_row":
        power = power[:-2] + power[-1:]
    elif damage == "power_mw":
        scale = 1.01
    elif damage == "bad_netlist":
        netlist = netlist.replace(".CLK(leaf),", ".CLK(leaf)")
    write_folder(folder, power, netlist, scale)
    path = folder / "power" / "instances.tsv"
    text = path.read_text()
    if damage == "cut_line":
        path.write_text(text[:text.index("u_b.state_q") + 20])
    elif damage == "bad_number":
        path.write_text(text.replace("\t0.0\t", "\t0.0x\t", 1))
    elif damage == "no_netlist":
        os.remove(folder / "layout" / "final.v")
    result = run(folder)
    assert result.returncode == 1
    assert message in result.stderr
    assert result.stdout == ""
