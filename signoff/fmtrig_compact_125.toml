include = ["signoff/fmtrig_compact_125.limits.toml", "signoff/fmtrig_compact_power.toml"]
design = "design_compact_125.json"
patience = 4

[files]
synth = "build/fmtrig_compact/synth.v"
odb = "build/fmtrig_compact/final.odb"
gds = "build/fmtrig_compact/final.gds"

# MODES
# The 125 MHz bin: both modes' SDC take the sample period and the crossing
# bound from SAMPLE_PERIOD_NS. The compact derivative's bank reads take two
# cycles (SRAM_READ_CYCLES).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAMPLE_PERIOD_NS = "8.0", SRAM_READ_CYCLES = "2" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAMPLE_PERIOD_NS = "8.0", SRAM_READ_CYCLES = "2" }

# PORTS THE LOCKED BUDGETS LEAVE TO THE PROJECT
# The chip releases rst_n from a register on clk, like the I/Q inputs.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"

# Scan ports carry functional budgets in func and the tester's in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n", "rst_n"]
reason = "each reset enters the other clock domain only through a reset synchronizer of that domain, and the COMMIT and SNAPSHOT load control and every clock gate enable read the resets through two-flop copies on their own clock, and the ring side's transfer handshake is reset through such a copy, so loads, acknowledges and gate enables change only at clock edges and a transfer start cut by a ring reset is never loaded (specification, resets)"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ring_rst_n", "rst_n"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.commit_toggle_q", "u_ring_regs.snapshot_toggle_q", "u_config_shadow.commit_ack_q", "u_config_shadow.snapshot_ack_q"]
reason = "COMMIT and SNAPSHOT toggles and their acknowledges, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.cfg_xfer_*", "u_ring_regs.g_xfer*"]
reason = "the COMMIT transfer register holds still until the acknowledge returns, and the shadow registers load it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_shadow.status_xfer_*"]
reason = "the SNAPSHOT holding registers hold still until the ring side has copied them on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]"]
reason = "bits 53 to 48 of the event record are reserved and always 0 (interface specification, event record)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# POWER
# The 125 MHz bin holds the release 1.1 energy per sample: the 117.5 MHz goal
# of 54.0 mW scaled by 125/117.5.
[[goal]]
figure = "power_mw"
max = 57.4
