# ILTX sign-off configuration

include = "signoff/iltx.limits.toml"
design = "design.json"

# Each tool's time-out three times over: at 166,680 instances the timing
# audit of one mode at one corner ran past the default 60 minutes (R17)
patience = 3

# The database to judge; -D stage=3_place checks a partial layout while you work
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/iltx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iltx/base/$stage.odb"
gds = "build/flow/results/asap7/iltx/base/6_final.gds"

# Function mode first; shift holds scan_en and test_mode at 1
[[mode]]
name = "func"
sdc = ["flow/constraints/iltx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/iltx.sdc"]

# Ports that the specification gives no budget: clocks, resets and test
# ports in function mode, and every port in shift mode, where only the
# chains are timed. The scan ports get a fifth of a core period.
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Feed points: the chip's 16 um pads on the M9 straps, each rail's pads on a
# 50 um grid, VSS offset by half a pitch; one point on each strap under a pad
# whose centre lies on the core, as flow/scripts/ir_drop.tcl writes them
# (VDD 160 points under 40 pads, VSS 140 under 35)
[power]
sources.VDD = [["M9", 8.560, 14.660], ["M9", 12.560, 14.660], ["M9", 16.560, 14.660], ["M9", 20.560, 14.660], ["M9", 8.560, 64.660], ["M9", 12.560, 64.660], ["M9", 16.560, 64.660], ["M9", 20.560, 64.660], ["M9", 8.560, 114.660], ["M9", 12.560, 114.660], ["M9", 16.560, 114.660], ["M9", 20.560, 114.660], ["M9", 8.560, 164.660], ["M9", 12.560, 164.660], ["M9", 16.560, 164.660], ["M9", 20.560, 164.660], ["M9", 8.560, 214.660], ["M9", 12.560, 214.660], ["M9", 16.560, 214.660], ["M9", 20.560, 214.660], ["M9", 60.560, 14.660], ["M9", 64.560, 14.660], ["M9", 68.560, 14.660], ["M9", 72.560, 14.660], ["M9", 60.560, 64.660], ["M9", 64.560, 64.660], ["M9", 68.560, 64.660], ["M9", 72.560, 64.660], ["M9", 60.560, 114.660], ["M9", 64.560, 114.660], ["M9", 68.560, 114.660], ["M9", 72.560, 114.660], ["M9", 60.560, 164.660], ["M9", 64.560, 164.660], ["M9", 68.560, 164.660], ["M9", 72.560, 164.660], ["M9", 60.560, 214.660], ["M9", 64.560, 214.660], ["M9", 68.560, 214.660], ["M9", 72.560, 214.660], ["M9", 108.560, 14.660], ["M9", 112.560, 14.660], ["M9", 116.560, 14.660], ["M9", 120.560, 14.660], ["M9", 108.560, 64.660], ["M9", 112.560, 64.660], ["M9", 116.560, 64.660], ["M9", 120.560, 64.660], ["M9", 108.560, 114.660], ["M9", 112.560, 114.660], ["M9", 116.560, 114.660], ["M9", 120.560, 114.660], ["M9", 108.560, 164.660], ["M9", 112.560, 164.660], ["M9", 116.560, 164.660], ["M9", 120.560, 164.660], ["M9", 108.560, 214.660], ["M9", 112.560, 214.660], ["M9", 116.560, 214.660], ["M9", 120.560, 214.660], ["M9", 160.560, 14.660], ["M9", 164.560, 14.660], ["M9", 168.560, 14.660], ["M9", 172.560, 14.660], ["M9", 160.560, 64.660], ["M9", 164.560, 64.660], ["M9", 168.560, 64.660], ["M9", 172.560, 64.660], ["M9", 160.560, 114.660], ["M9", 164.560, 114.660], ["M9", 168.560, 114.660], ["M9", 172.560, 114.660], ["M9", 160.560, 164.660], ["M9", 164.560, 164.660], ["M9", 168.560, 164.660], ["M9", 172.560, 164.660], ["M9", 160.560, 214.660], ["M9", 164.560, 214.660], ["M9", 168.560, 214.660], ["M9", 172.560, 214.660], ["M9", 208.560, 14.660], ["M9", 212.560, 14.660], ["M9", 216.560, 14.660], ["M9", 220.560, 14.660], ["M9", 208.560, 64.660], ["M9", 212.560, 64.660], ["M9", 216.560, 64.660], ["M9", 220.560, 64.660], ["M9", 208.560, 114.660], ["M9", 212.560, 114.660], ["M9", 216.560, 114.660], ["M9", 220.560, 114.660], ["M9", 208.560, 164.660], ["M9", 212.560, 164.660], ["M9", 216.560, 164.660], ["M9", 220.560, 164.660], ["M9", 208.560, 214.660], ["M9", 212.560, 214.660], ["M9", 216.560, 214.660], ["M9", 220.560, 214.660], ["M9", 260.560, 14.660], ["M9", 264.560, 14.660], ["M9", 268.560, 14.660], ["M9", 272.560, 14.660], ["M9", 260.560, 64.660], ["M9", 264.560, 64.660], ["M9", 268.560, 64.660], ["M9", 272.560, 64.660], ["M9", 260.560, 114.660], ["M9", 264.560, 114.660], ["M9", 268.560, 114.660], ["M9", 272.560, 114.660], ["M9", 260.560, 164.660], ["M9", 264.560, 164.660], ["M9", 268.560, 164.660], ["M9", 272.560, 164.660], ["M9", 260.560, 214.660], ["M9", 264.560, 214.660], ["M9", 268.560, 214.660], ["M9", 272.560, 214.660], ["M9", 308.560, 14.660], ["M9", 312.560, 14.660], ["M9", 316.560, 14.660], ["M9", 320.560, 14.660], ["M9", 308.560, 64.660], ["M9", 312.560, 64.660], ["M9", 316.560, 64.660], ["M9", 320.560, 64.660], ["M9", 308.560, 114.660], ["M9", 312.560, 114.660], ["M9", 316.560, 114.660], ["M9", 320.560, 114.660], ["M9", 308.560, 164.660], ["M9", 312.560, 164.660], ["M9", 316.560, 164.660], ["M9", 320.560, 164.660], ["M9", 308.560, 214.660], ["M9", 312.560, 214.660], ["M9", 316.560, 214.660], ["M9", 320.560, 214.660], ["M9", 360.560, 14.660], ["M9", 364.560, 14.660], ["M9", 368.560, 14.660], ["M9", 372.560, 14.660], ["M9", 360.560, 64.660], ["M9", 364.560, 64.660], ["M9", 368.560, 64.660], ["M9", 372.560, 64.660], ["M9", 360.560, 114.660], ["M9", 364.560, 114.660], ["M9", 368.560, 114.660], ["M9", 372.560, 114.660], ["M9", 360.560, 164.660], ["M9", 364.560, 164.660], ["M9", 368.560, 164.660], ["M9", 372.560, 164.660], ["M9", 360.560, 214.660], ["M9", 364.560, 214.660], ["M9", 368.560, 214.660], ["M9", 372.560, 214.660]]
sources.VSS = [["M9", 34.560, 39.660], ["M9", 38.560, 39.660], ["M9", 42.560, 39.660], ["M9", 46.560, 39.660], ["M9", 34.560, 89.660], ["M9", 38.560, 89.660], ["M9", 42.560, 89.660], ["M9", 46.560, 89.660], ["M9", 34.560, 139.660], ["M9", 38.560, 139.660], ["M9", 42.560, 139.660], ["M9", 46.560, 139.660], ["M9", 34.560, 189.660], ["M9", 38.560, 189.660], ["M9", 42.560, 189.660], ["M9", 46.560, 189.660], ["M9", 34.560, 239.660], ["M9", 38.560, 239.660], ["M9", 42.560, 239.660], ["M9", 46.560, 239.660], ["M9", 82.560, 39.660], ["M9", 86.560, 39.660], ["M9", 90.560, 39.660], ["M9", 94.560, 39.660], ["M9", 82.560, 89.660], ["M9", 86.560, 89.660], ["M9", 90.560, 89.660], ["M9", 94.560, 89.660], ["M9", 82.560, 139.660], ["M9", 86.560, 139.660], ["M9", 90.560, 139.660], ["M9", 94.560, 139.660], ["M9", 82.560, 189.660], ["M9", 86.560, 189.660], ["M9", 90.560, 189.660], ["M9", 94.560, 189.660], ["M9", 82.560, 239.660], ["M9", 86.560, 239.660], ["M9", 90.560, 239.660], ["M9", 94.560, 239.660], ["M9", 134.560, 39.660], ["M9", 138.560, 39.660], ["M9", 142.560, 39.660], ["M9", 146.560, 39.660], ["M9", 134.560, 89.660], ["M9", 138.560, 89.660], ["M9", 142.560, 89.660], ["M9", 146.560, 89.660], ["M9", 134.560, 139.660], ["M9", 138.560, 139.660], ["M9", 142.560, 139.660], ["M9", 146.560, 139.660], ["M9", 134.560, 189.660], ["M9", 138.560, 189.660], ["M9", 142.560, 189.660], ["M9", 146.560, 189.660], ["M9", 134.560, 239.660], ["M9", 138.560, 239.660], ["M9", 142.560, 239.660], ["M9", 146.560, 239.660], ["M9", 182.560, 39.660], ["M9", 186.560, 39.660], ["M9", 190.560, 39.660], ["M9", 194.560, 39.660], ["M9", 182.560, 89.660], ["M9", 186.560, 89.660], ["M9", 190.560, 89.660], ["M9", 194.560, 89.660], ["M9", 182.560, 139.660], ["M9", 186.560, 139.660], ["M9", 190.560, 139.660], ["M9", 194.560, 139.660], ["M9", 182.560, 189.660], ["M9", 186.560, 189.660], ["M9", 190.560, 189.660], ["M9", 194.560, 189.660], ["M9", 182.560, 239.660], ["M9", 186.560, 239.660], ["M9", 190.560, 239.660], ["M9", 194.560, 239.660], ["M9", 234.560, 39.660], ["M9", 238.560, 39.660], ["M9", 242.560, 39.660], ["M9", 246.560, 39.660], ["M9", 234.560, 89.660], ["M9", 238.560, 89.660], ["M9", 242.560, 89.660], ["M9", 246.560, 89.660], ["M9", 234.560, 139.660], ["M9", 238.560, 139.660], ["M9", 242.560, 139.660], ["M9", 246.560, 139.660], ["M9", 234.560, 189.660], ["M9", 238.560, 189.660], ["M9", 242.560, 189.660], ["M9", 246.560, 189.660], ["M9", 234.560, 239.660], ["M9", 238.560, 239.660], ["M9", 242.560, 239.660], ["M9", 246.560, 239.660], ["M9", 282.560, 39.660], ["M9", 286.560, 39.660], ["M9", 290.560, 39.660], ["M9", 294.560, 39.660], ["M9", 282.560, 89.660], ["M9", 286.560, 89.660], ["M9", 290.560, 89.660], ["M9", 294.560, 89.660], ["M9", 282.560, 139.660], ["M9", 286.560, 139.660], ["M9", 290.560, 139.660], ["M9", 294.560, 139.660], ["M9", 282.560, 189.660], ["M9", 286.560, 189.660], ["M9", 290.560, 189.660], ["M9", 294.560, 189.660], ["M9", 282.560, 239.660], ["M9", 286.560, 239.660], ["M9", 290.560, 239.660], ["M9", 294.560, 239.660], ["M9", 334.560, 39.660], ["M9", 338.560, 39.660], ["M9", 342.560, 39.660], ["M9", 346.560, 39.660], ["M9", 334.560, 89.660], ["M9", 338.560, 89.660], ["M9", 342.560, 89.660], ["M9", 346.560, 89.660], ["M9", 334.560, 139.660], ["M9", 338.560, 139.660], ["M9", 342.560, 139.660], ["M9", 346.560, 139.660], ["M9", 334.560, 189.660], ["M9", 338.560, 189.660], ["M9", 342.560, 189.660], ["M9", 346.560, 189.660], ["M9", 334.560, 239.660], ["M9", 338.560, 239.660], ["M9", 342.560, 239.660], ["M9", 346.560, 239.660]]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan flip-flops and chains are put in by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run on the placed database; scan_out is tied low in the RTL until then"

# Coverage
[[coverage.exclude]]
module = "iltx_framer"
text = ["cfg_burst_short_words > 4'd8", "cfg_burst_short_words == 4'd0"]
reason = "BURST_SHORT refuses every value outside 32 to 64 bytes (4 to 8 words) and keeps its old one, so the framer never sees 0 or more than 8 words; the arms stay as a guard of the gap counter's width"

# Clock-domain crossings
# The capture flip-flop holds its cleared value until the second synchronizer
# stage has taken it, so that a reset pulse of any width is seen while the
# ports still change only at clock edges. That hold is a loop on the first
# stage, which the reset scheme's structure does not allow, so these are
# listed as other and are not verified by structure.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port clears the capture flip-flop of its domain's reset synchronizer asynchronously, and reg_rst_n also that of its core_clk copy; each capture flip-flop holds 0 until sync_stage2 has taken it and feeds only itself and its two-flop synchronizer (iltx_reset_sync); covered by the reset_core, reset_rx and reset_reg runs and the 4 ns core reset sweep"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ready_hold", "u_reg_port.core_ack", "u_reg_port.core_ready"]
reason = "register port handshake: four levels, each through its own two-flop synchronizer, which change again only after the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_fc_in.calendar"]
gated_by = ["u_core_reset_sync.sync_stage2", "u_core_reset_sync.sync_delayed"]
reason = "each calendar bit is an independent XON level for one channel, synchronized alone into core_clk; a bit seen a cycle late only delays that channel's next grant"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "held from before req_level rises until the request is released, and taken into core_clk only on issue, which follows from req_level's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_rdata"]
reason = "loaded with acc_valid, a core cycle before core_ack rises, and held until the next request; taken into reg_clk only once ack_synced, from core_ack's synchronizer, is seen"
