# Sign-off settings that every level of smiltene_eps shares: both speed grades and the single-port derivative

# axi_clk is divided from core_clk outside the block, so the two keep a fixed phase
related_clocks = [["axi_clk", "core_clk"]]

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, each sampled by the two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan mode the resets bypass their synchronizers to reach the clear pins, and the tester holds them released while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement; scan_en is 0 in functional mode"

# Ports
# Every port is driven by a 4x buffer and loaded with 10 fF. In shift mode the functional ports keep
# their functional budgets, and in functional mode the chain ports take the pixel stream's, so that
# every endpoint stays timed.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from axi_clk to core_clk flops holds one lockup latch behind its last axi_clk flop, open while that clock is low"

# Register inputs that no field reads
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are decoded on address bits 7:2 and every access is a whole word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the widest register field is FRAME_LINES, bits 10:0, so no field lies in the upper data bits or in byte lanes 2 and 3"

# Decks
# The kit's extra rules take about an hour on this die and are left out, as a release of over 10,000
# cells leaves them out. A drc run with them passed on the RTL freeze layout (RTL freeze sign-off,
# section What the sign-off leaves out).
[decks]
extra_rules = false
