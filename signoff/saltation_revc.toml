include = ["signoff/saltation_revc.limits.toml", "signoff/kit_liberty.toml"]
design = "$revb/design.json"
patience = 3

# The patched RTL and testbench stand in the build copy that make revb-rtl writes
[vars]
revb = "build/revb"
# Revision C's layout comes from the metal-only stage (make revc-layout) on revision A's final layout in reva; the
# patched RTL's synthesis is revision B's
revc = "build/revc"
reva = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/saltation.v"
def = "$revc/final/saltation.def"
gds = "$revc/final/saltation.gds"

# A metal-only change: every cell of revision A stays as it was, where it was, fill included, and the spares that
# take the patch keep their names, so the clock tree keeps its sinks. Only wires and vias up to Metal5 change
[frozen]
start = "$reva/final/saltation.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

# Budgets that the specification states for the functional links hold in shift mode too; scan ports carry the
# budgets of the specification's scan section
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "sig_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "aln_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone; HTRANS[0] only separates SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike"

# A second bench of the handshakes: back-to-back accesses, resets while accesses wait, and the held words checked in
# RTL runs. The run with clk at 24 ns lets the acknowledge return later than a launch could come
[[extra_bench]]
top = "handshake_tb"
files = ["tb/ahb_master.sv", "tb/handshake_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4 +core_ns=24"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_access.request", "u_ahb_access.snapshot_acknowledge", "u_ahb_slave.ctrl_enable", "u_core_access.acknowledge", "u_core_access.snapshot_request"]
reason = "request and acknowledge of the four-phase access and snapshot handshakes, and the quasi-static ENABLE bit, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_flag.first_stage", "u_access_reset.first_stage"]
reason = "the core-in-reset flag on hclk and the access unit's synchronous reset on clk take rst_n as data through two stages without a clear, so both edges of each come on a timed edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "rst_n clears the core domain through its reset synchronizer, asserted asynchronously and released on clk"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_fabric_flag.first_stage"]
reason = "hresetn enters the clk domain only as the fabric-reset flag, taken as data through two stages without a clear"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_access.command_address", "u_ahb_access.command_wdata", "u_ahb_access.command_write", "u_ahb_access.command_status"]
reason = "command registers are launched only while request and synchronized acknowledge are both low, and held until the next launch; the clk side takes them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_access.snapshot_data", "spare_flop_ahb_tied_1"]
reason = "snapshot holding register, whose bit 49 is the spare flop that revision C gave it, loaded before the acknowledge rises and held until the synchronized request falls; the clk side takes it after its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.response_rdata", "u_core_access.response_error"]
reason = "response registers are loaded before the acknowledge rises and held while it is high; the hclk side takes them after its synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "AHB-Lite releases HRESETn in step with HCLK, so the AHB slave and the hclk side of the crossing take it directly as their asynchronous reset and answer from the first cycle after release"

# GOALS
# Release 1.1: total power on the workload, from 33.1 mW at release 1.0
[[goal]]
figure = "power_mw"
max = 29.5
