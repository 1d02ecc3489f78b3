# Sign-off configuration of the slice (one flat level)
include = "signoff/ttsw_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ttsw_slice.v"
def = "build/final/ttsw_slice.def"
gds = "build/final/ttsw_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttsw_slice_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/ttsw_slice_shift.sdc"]
corners = ["SS", "TT", "FF"]

# Scan is stitched after placement; the RTL only reserves the ports.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# AHB-Lite transfer type: htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE,
# BUSY), and the slave treats SEQ like NONSEQ.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone separates transfers from IDLE and BUSY, and SEQ is served like NONSEQ"

# Clock-domain crossings
# Handshake levels and FIFO reset requests, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bus.request_level", "u_ahb_regs.u_core.acknowledge_q", "g_lane[*].u_rx_fifo.r_request", "g_lane[*].u_rx_fifo.u_w_sees_r.stage2", "g_lane[*].u_tx_fifo.w_request", "g_lane[*].u_tx_fifo.u_r_sees_w.stage2"]
reason = "request and acknowledge levels of the register handshake, and each FIFO side's reset request to the other side"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_fifo.w_gray", "g_lane[*].u_rx_fifo.r_gray", "g_lane[*].u_tx_fifo.w_gray", "g_lane[*].u_tx_fifo.r_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx_fifo.storage", "g_lane[*].u_tx_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_bus.request_addr", "u_ahb_regs.u_bus.request_write", "u_ahb_regs.u_bus.request_wdata"]
reason = "register request, held by the bus side from the toggle of request_level until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_core.rdata_q", "u_ahb_regs.u_core.error_q"]
reason = "read data and error, held by the core side from the toggle of acknowledge_q until the next request"

# Resets: each raw reset into its own two-flop synchronizer, and each synchronized reset or
# FIFO reset request into the synchronizers of the domains that it clears
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hclk_rst_n", "tx_rst_n", "lane*_rx_rst_n"]
to = ["u_core_reset.stage*", "u_hclk_reset.stage*", "u_tx_reset.stage*", "g_lane[*].u_rx_reset.stage*"]
reason = "asynchronous reset ports, released through the reset synchronizer of their domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_hclk_reset.stage2", "g_lane[*].u_rx_fifo.w_request", "g_lane[*].u_tx_fifo.r_request"]
reason = "a domain's reset clears the synchronizers that the other side of its FIFO or handshake reads"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice position, tied at chip level and never changed while the core runs"

# SRAM macros of the kit, with a typical view only, and our own behavioural models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.v"]

# Supply bumps, each rail on a 40 um pitch with VSS offset by 30 um in x and 20 um in y,
# and fifteen points on the M9 strap under each 16 um pad. Generated from the floorplan by
# scripts/bump_sources.tcl, and make bump-sources fails when the lists differ from it.
[power]
sources.VDD = [["M9", 8.160, 4.300], ["M9", 8.160, 8.300], ["M9", 8.160, 12.300], ["M9", 8.160, 16.300], ["M9", 8.160, 20.300], ["M9", 12.160, 4.300], ["M9", 12.160, 8.300], ["M9", 12.160, 12.300], ["M9", 12.160, 16.300], ["M9", 12.160, 20.300], ["M9", 16.160, 4.300], ["M9", 16.160, 8.300], ["M9", 16.160, 12.300], ["M9", 16.160, 16.300], ["M9", 16.160, 20.300], ["M9", 8.160, 44.300], ["M9", 8.160, 48.300], ["M9", 8.160, 52.300], ["M9", 8.160, 56.300], ["M9", 8.160, 60.300], ["M9", 12.160, 44.300], ["M9", 12.160, 48.300], ["M9", 12.160, 52.300], ["M9", 12.160, 56.300], ["M9", 12.160, 60.300], ["M9", 16.160, 44.300], ["M9", 16.160, 48.300], ["M9", 16.160, 52.300], ["M9", 16.160, 56.300], ["M9", 16.160, 60.300], ["M9", 8.160, 84.300], ["M9", 8.160, 88.300], ["M9", 8.160, 92.300], ["M9", 8.160, 96.300], ["M9", 8.160, 100.300], ["M9", 12.160, 84.300], ["M9", 12.160, 88.300], ["M9", 12.160, 92.300], ["M9", 12.160, 96.300], ["M9", 12.160, 100.300], ["M9", 16.160, 84.300], ["M9", 16.160, 88.300], ["M9", 16.160, 92.300], ["M9", 16.160, 96.300], ["M9", 16.160, 100.300], ["M9", 8.160, 124.300], ["M9", 8.160, 128.300], ["M9", 8.160, 132.300], ["M9", 8.160, 136.300], ["M9", 8.160, 140.300], ["M9", 12.160, 124.300], ["M9", 12.160, 128.300], ["M9", 12.160, 132.300], ["M9", 12.160, 136.300], ["M9", 12.160, 140.300], ["M9", 16.160, 124.300], ["M9", 16.160, 128.300], ["M9", 16.160, 132.300], ["M9", 16.160, 136.300], ["M9", 16.160, 140.300], ["M9", 8.160, 164.300], ["M9", 8.160, 168.300], ["M9", 8.160, 172.300], ["M9", 8.160, 176.300], ["M9", 8.160, 180.300], ["M9", 12.160, 164.300], ["M9", 12.160, 168.300], ["M9", 12.160, 172.300], ["M9", 12.160, 176.300], ["M9", 12.160, 180.300], ["M9", 16.160, 164.300], ["M9", 16.160, 168.300], ["M9", 16.160, 172.300], ["M9", 16.160, 176.300], ["M9", 16.160, 180.300], ["M9", 8.160, 204.300], ["M9", 8.160, 208.300], ["M9", 8.160, 212.300], ["M9", 8.160, 216.300], ["M9", 8.160, 220.300], ["M9", 12.160, 204.300], ["M9", 12.160, 208.300], ["M9", 12.160, 212.300], ["M9", 12.160, 216.300], ["M9", 12.160, 220.300], ["M9", 16.160, 204.300], ["M9", 16.160, 208.300], ["M9", 16.160, 212.300], ["M9", 16.160, 216.300], ["M9", 16.160, 220.300], ["M9", 8.160, 244.300], ["M9", 8.160, 248.300], ["M9", 8.160, 252.300], ["M9", 8.160, 256.300], ["M9", 8.160, 260.300], ["M9", 12.160, 244.300], ["M9", 12.160, 248.300], ["M9", 12.160, 252.300], ["M9", 12.160, 256.300], ["M9", 12.160, 260.300], ["M9", 16.160, 244.300], ["M9", 16.160, 248.300], ["M9", 16.160, 252.300], ["M9", 16.160, 256.300], ["M9", 16.160, 260.300], ["M9", 8.160, 284.300], ["M9", 8.160, 288.300], ["M9", 8.160, 292.300], ["M9", 8.160, 296.300], ["M9", 8.160, 300.300], ["M9", 12.160, 284.300], ["M9", 12.160, 288.300], ["M9", 12.160, 292.300], ["M9", 12.160, 296.300], ["M9", 12.160, 300.300], ["M9", 16.160, 284.300], ["M9", 16.160, 288.300], ["M9", 16.160, 292.300], ["M9", 16.160, 296.300], ["M9", 16.160, 300.300], ["M9", 48.160, 4.300], ["M9", 48.160, 8.300], ["M9", 48.160, 12.300], ["M9", 48.160, 16.300], ["M9", 48.160, 20.300], ["M9", 52.160, 4.300], ["M9", 52.160, 8.300], ["M9", 52.160, 12.300], ["M9", 52.160, 16.300], ["M9", 52.160, 20.300], ["M9", 56.160, 4.300], ["M9", 56.160, 8.300], ["M9", 56.160, 12.300], ["M9", 56.160, 16.300], ["M9", 56.160, 20.300], ["M9", 48.160, 44.300], ["M9", 48.160, 48.300], ["M9", 48.160, 52.300], ["M9", 48.160, 56.300], ["M9", 48.160, 60.300], ["M9", 52.160, 44.300], ["M9", 52.160, 48.300], ["M9", 52.160, 52.300], ["M9", 52.160, 56.300], ["M9", 52.160, 60.300], ["M9", 56.160, 44.300], ["M9", 56.160, 48.300], ["M9", 56.160, 52.300], ["M9", 56.160, 56.300], ["M9", 56.160, 60.300], ["M9", 48.160, 84.300], ["M9", 48.160, 88.300], ["M9", 48.160, 92.300], ["M9", 48.160, 96.300], ["M9", 48.160, 100.300], ["M9", 52.160, 84.300], ["M9", 52.160, 88.300], ["M9", 52.160, 92.300], ["M9", 52.160, 96.300], ["M9", 52.160, 100.300], ["M9", 56.160, 84.300], ["M9", 56.160, 88.300], ["M9", 56.160, 92.300], ["M9", 56.160, 96.300], ["M9", 56.160, 100.300], ["M9", 48.160, 124.300], ["M9", 48.160, 128.300], ["M9", 48.160, 132.300], ["M9", 48.160, 136.300], ["M9", 48.160, 140.300], ["M9", 52.160, 124.300], ["M9", 52.160, 128.300], ["M9", 52.160, 132.300], ["M9", 52.160, 136.300], ["M9", 52.160, 140.300], ["M9", 56.160, 124.300], ["M9", 56.160, 128.300], ["M9", 56.160, 132.300], ["M9", 56.160, 136.300], ["M9", 56.160, 140.300], ["M9", 48.160, 164.300], ["M9", 48.160, 168.300], ["M9", 48.160, 172.300], ["M9", 48.160, 176.300], ["M9", 48.160, 180.300], ["M9", 52.160, 164.300], ["M9", 52.160, 168.300], ["M9", 52.160, 172.300], ["M9", 52.160, 176.300], ["M9", 52.160, 180.300], ["M9", 56.160, 164.300], ["M9", 56.160, 168.300], ["M9", 56.160, 172.300], ["M9", 56.160, 176.300], ["M9", 56.160, 180.300], ["M9", 48.160, 204.300], ["M9", 48.160, 208.300], ["M9", 48.160, 212.300], ["M9", 48.160, 216.300], ["M9", 48.160, 220.300], ["M9", 52.160, 204.300], ["M9", 52.160, 208.300], ["M9", 52.160, 212.300], ["M9", 52.160, 216.300], ["M9", 52.160, 220.300], ["M9", 56.160, 204.300], ["M9", 56.160, 208.300], ["M9", 56.160, 212.300], ["M9", 56.160, 216.300], ["M9", 56.160, 220.300], ["M9", 48.160, 244.300], ["M9", 48.160, 248.300], ["M9", 48.160, 252.300], ["M9", 48.160, 256.300], ["M9", 48.160, 260.300], ["M9", 52.160, 244.300], ["M9", 52.160, 248.300], ["M9", 52.160, 252.300], ["M9", 52.160, 256.300], ["M9", 52.160, 260.300], ["M9", 56.160, 244.300], ["M9", 56.160, 248.300], ["M9", 56.160, 252.300], ["M9", 56.160, 256.300], ["M9", 56.160, 260.300], ["M9", 48.160, 284.300], ["M9", 48.160, 288.300], ["M9", 48.160, 292.300], ["M9", 48.160, 296.300], ["M9", 48.160, 300.300], ["M9", 52.160, 284.300], ["M9", 52.160, 288.300], ["M9", 52.160, 292.300], ["M9", 52.160, 296.300], ["M9", 52.160, 300.300], ["M9", 56.160, 284.300], ["M9", 56.160, 288.300], ["M9", 56.160, 292.300], ["M9", 56.160, 296.300], ["M9", 56.160, 300.300], ["M9", 88.160, 4.300], ["M9", 88.160, 8.300], ["M9", 88.160, 12.300], ["M9", 88.160, 16.300], ["M9", 88.160, 20.300], ["M9", 92.160, 4.300], ["M9", 92.160, 8.300], ["M9", 92.160, 12.300], ["M9", 92.160, 16.300], ["M9", 92.160, 20.300], ["M9", 96.160, 4.300], ["M9", 96.160, 8.300], ["M9", 96.160, 12.300], ["M9", 96.160, 16.300], ["M9", 96.160, 20.300], ["M9", 88.160, 44.300], ["M9", 88.160, 48.300], ["M9", 88.160, 52.300], ["M9", 88.160, 56.300], ["M9", 88.160, 60.300], ["M9", 92.160, 44.300], ["M9", 92.160, 48.300], ["M9", 92.160, 52.300], ["M9", 92.160, 56.300], ["M9", 92.160, 60.300], ["M9", 96.160, 44.300], ["M9", 96.160, 48.300], ["M9", 96.160, 52.300], ["M9", 96.160, 56.300], ["M9", 96.160, 60.300], ["M9", 88.160, 84.300], ["M9", 88.160, 88.300], ["M9", 88.160, 92.300], ["M9", 88.160, 96.300], ["M9", 88.160, 100.300], ["M9", 92.160, 84.300], ["M9", 92.160, 88.300], ["M9", 92.160, 92.300], ["M9", 92.160, 96.300], ["M9", 92.160, 100.300], ["M9", 96.160, 84.300], ["M9", 96.160, 88.300], ["M9", 96.160, 92.300], ["M9", 96.160, 96.300], ["M9", 96.160, 100.300], ["M9", 88.160, 124.300], ["M9", 88.160, 128.300], ["M9", 88.160, 132.300], ["M9", 88.160, 136.300], ["M9", 88.160, 140.300], ["M9", 92.160, 124.300], ["M9", 92.160, 128.300], ["M9", 92.160, 132.300], ["M9", 92.160, 136.300], ["M9", 92.160, 140.300], ["M9", 96.160, 124.300], ["M9", 96.160, 128.300], ["M9", 96.160, 132.300], ["M9", 96.160, 136.300], ["M9", 96.160, 140.300], ["M9", 88.160, 164.300], ["M9", 88.160, 168.300], ["M9", 88.160, 172.300], ["M9", 88.160, 176.300], ["M9", 88.160, 180.300], ["M9", 92.160, 164.300], ["M9", 92.160, 168.300], ["M9", 92.160, 172.300], ["M9", 92.160, 176.300], ["M9", 92.160, 180.300], ["M9", 96.160, 164.300], ["M9", 96.160, 168.300], ["M9", 96.160, 172.300], ["M9", 96.160, 176.300], ["M9", 96.160, 180.300], ["M9", 88.160, 204.300], ["M9", 88.160, 208.300], ["M9", 88.160, 212.300], ["M9", 88.160, 216.300], ["M9", 88.160, 220.300], ["M9", 92.160, 204.300], ["M9", 92.160, 208.300], ["M9", 92.160, 212.300], ["M9", 92.160, 216.300], ["M9", 92.160, 220.300], ["M9", 96.160, 204.300], ["M9", 96.160, 208.300], ["M9", 96.160, 212.300], ["M9", 96.160, 216.300], ["M9", 96.160, 220.300], ["M9", 88.160, 244.300], ["M9", 88.160, 248.300], ["M9", 88.160, 252.300], ["M9", 88.160, 256.300], ["M9", 88.160, 260.300], ["M9", 92.160, 244.300], ["M9", 92.160, 248.300], ["M9", 92.160, 252.300], ["M9", 92.160, 256.300], ["M9", 92.160, 260.300], ["M9", 96.160, 244.300], ["M9", 96.160, 248.300], ["M9", 96.160, 252.300], ["M9", 96.160, 256.300], ["M9", 96.160, 260.300], ["M9", 88.160, 284.300], ["M9", 88.160, 288.300], ["M9", 88.160, 292.300], ["M9", 88.160, 296.300], ["M9", 88.160, 300.300], ["M9", 92.160, 284.300], ["M9", 92.160, 288.300], ["M9", 92.160, 292.300], ["M9", 92.160, 296.300], ["M9", 92.160, 300.300], ["M9", 96.160, 284.300], ["M9", 96.160, 288.300], ["M9", 96.160, 292.300], ["M9", 96.160, 296.300], ["M9", 96.160, 300.300], ["M9", 128.160, 4.300], ["M9", 128.160, 8.300], ["M9", 128.160, 12.300], ["M9", 128.160, 16.300], ["M9", 128.160, 20.300], ["M9", 132.160, 4.300], ["M9", 132.160, 8.300], ["M9", 132.160, 12.300], ["M9", 132.160, 16.300], ["M9", 132.160, 20.300], ["M9", 136.160, 4.300], ["M9", 136.160, 8.300], ["M9", 136.160, 12.300], ["M9", 136.160, 16.300], ["M9", 136.160, 20.300], ["M9", 128.160, 44.300], ["M9", 128.160, 48.300], ["M9", 128.160, 52.300], ["M9", 128.160, 56.300], ["M9", 128.160, 60.300], ["M9", 132.160, 44.300], ["M9", 132.160, 48.300], ["M9", 132.160, 52.300], ["M9", 132.160, 56.300], ["M9", 132.160, 60.300], ["M9", 136.160, 44.300], ["M9", 136.160, 48.300], ["M9", 136.160, 52.300], ["M9", 136.160, 56.300], ["M9", 136.160, 60.300], ["M9", 128.160, 84.300], ["M9", 128.160, 88.300], ["M9", 128.160, 92.300], ["M9", 128.160, 96.300], ["M9", 128.160, 100.300], ["M9", 132.160, 84.300], ["M9", 132.160, 88.300], ["M9", 132.160, 92.300], ["M9", 132.160, 96.300], ["M9", 132.160, 100.300], ["M9", 136.160, 84.300], ["M9", 136.160, 88.300], ["M9", 136.160, 92.300], ["M9", 136.160, 96.300], ["M9", 136.160, 100.300], ["M9", 128.160, 124.300], ["M9", 128.160, 128.300], ["M9", 128.160, 132.300], ["M9", 128.160, 136.300], ["M9", 128.160, 140.300], ["M9", 132.160, 124.300], ["M9", 132.160, 128.300], ["M9", 132.160, 132.300], ["M9", 132.160, 136.300], ["M9", 132.160, 140.300], ["M9", 136.160, 124.300], ["M9", 136.160, 128.300], ["M9", 136.160, 132.300], ["M9", 136.160, 136.300], ["M9", 136.160, 140.300], ["M9", 128.160, 164.300], ["M9", 128.160, 168.300], ["M9", 128.160, 172.300], ["M9", 128.160, 176.300], ["M9", 128.160, 180.300], ["M9", 132.160, 164.300], ["M9", 132.160, 168.300], ["M9", 132.160, 172.300], ["M9", 132.160, 176.300], ["M9", 132.160, 180.300], ["M9", 136.160, 164.300], ["M9", 136.160, 168.300], ["M9", 136.160, 172.300], ["M9", 136.160, 176.300], ["M9", 136.160, 180.300], ["M9", 128.160, 204.300], ["M9", 128.160, 208.300], ["M9", 128.160, 212.300], ["M9", 128.160, 216.300], ["M9", 128.160, 220.300], ["M9", 132.160, 204.300], ["M9", 132.160, 208.300], ["M9", 132.160, 212.300], ["M9", 132.160, 216.300], ["M9", 132.160, 220.300], ["M9", 136.160, 204.300], ["M9", 136.160, 208.300], ["M9", 136.160, 212.300], ["M9", 136.160, 216.300], ["M9", 136.160, 220.300], ["M9", 128.160, 244.300], ["M9", 128.160, 248.300], ["M9", 128.160, 252.300], ["M9", 128.160, 256.300], ["M9", 128.160, 260.300], ["M9", 132.160, 244.300], ["M9", 132.160, 248.300], ["M9", 132.160, 252.300], ["M9", 132.160, 256.300], ["M9", 132.160, 260.300], ["M9", 136.160, 244.300], ["M9", 136.160, 248.300], ["M9", 136.160, 252.300], ["M9", 136.160, 256.300], ["M9", 136.160, 260.300], ["M9", 128.160, 284.300], ["M9", 128.160, 288.300], ["M9", 128.160, 292.300], ["M9", 128.160, 296.300], ["M9", 128.160, 300.300], ["M9", 132.160, 284.300], ["M9", 132.160, 288.300], ["M9", 132.160, 292.300], ["M9", 132.160, 296.300], ["M9", 132.160, 300.300], ["M9", 136.160, 284.300], ["M9", 136.160, 288.300], ["M9", 136.160, 292.300], ["M9", 136.160, 296.300], ["M9", 136.160, 300.300], ["M9", 168.160, 4.300], ["M9", 168.160, 8.300], ["M9", 168.160, 12.300], ["M9", 168.160, 16.300], ["M9", 168.160, 20.300], ["M9", 172.160, 4.300], ["M9", 172.160, 8.300], ["M9", 172.160, 12.300], ["M9", 172.160, 16.300], ["M9", 172.160, 20.300], ["M9", 176.160, 4.300], ["M9", 176.160, 8.300], ["M9", 176.160, 12.300], ["M9", 176.160, 16.300], ["M9", 176.160, 20.300], ["M9", 168.160, 44.300], ["M9", 168.160, 48.300], ["M9", 168.160, 52.300], ["M9", 168.160, 56.300], ["M9", 168.160, 60.300], ["M9", 172.160, 44.300], ["M9", 172.160, 48.300], ["M9", 172.160, 52.300], ["M9", 172.160, 56.300], ["M9", 172.160, 60.300], ["M9", 176.160, 44.300], ["M9", 176.160, 48.300], ["M9", 176.160, 52.300], ["M9", 176.160, 56.300], ["M9", 176.160, 60.300], ["M9", 168.160, 84.300], ["M9", 168.160, 88.300], ["M9", 168.160, 92.300], ["M9", 168.160, 96.300], ["M9", 168.160, 100.300], ["M9", 172.160, 84.300], ["M9", 172.160, 88.300], ["M9", 172.160, 92.300], ["M9", 172.160, 96.300], ["M9", 172.160, 100.300], ["M9", 176.160, 84.300], ["M9", 176.160, 88.300], ["M9", 176.160, 92.300], ["M9", 176.160, 96.300], ["M9", 176.160, 100.300], ["M9", 168.160, 124.300], ["M9", 168.160, 128.300], ["M9", 168.160, 132.300], ["M9", 168.160, 136.300], ["M9", 168.160, 140.300], ["M9", 172.160, 124.300], ["M9", 172.160, 128.300], ["M9", 172.160, 132.300], ["M9", 172.160, 136.300], ["M9", 172.160, 140.300], ["M9", 176.160, 124.300], ["M9", 176.160, 128.300], ["M9", 176.160, 132.300], ["M9", 176.160, 136.300], ["M9", 176.160, 140.300], ["M9", 168.160, 164.300], ["M9", 168.160, 168.300], ["M9", 168.160, 172.300], ["M9", 168.160, 176.300], ["M9", 168.160, 180.300], ["M9", 172.160, 164.300], ["M9", 172.160, 168.300], ["M9", 172.160, 172.300], ["M9", 172.160, 176.300], ["M9", 172.160, 180.300], ["M9", 176.160, 164.300], ["M9", 176.160, 168.300], ["M9", 176.160, 172.300], ["M9", 176.160, 176.300], ["M9", 176.160, 180.300], ["M9", 168.160, 204.300], ["M9", 168.160, 208.300], ["M9", 168.160, 212.300], ["M9", 168.160, 216.300], ["M9", 168.160, 220.300], ["M9", 172.160, 204.300], ["M9", 172.160, 208.300], ["M9", 172.160, 212.300], ["M9", 172.160, 216.300], ["M9", 172.160, 220.300], ["M9", 176.160, 204.300], ["M9", 176.160, 208.300], ["M9", 176.160, 212.300], ["M9", 176.160, 216.300], ["M9", 176.160, 220.300], ["M9", 168.160, 244.300], ["M9", 168.160, 248.300], ["M9", 168.160, 252.300], ["M9", 168.160, 256.300], ["M9", 168.160, 260.300], ["M9", 172.160, 244.300], ["M9", 172.160, 248.300], ["M9", 172.160, 252.300], ["M9", 172.160, 256.300], ["M9", 172.160, 260.300], ["M9", 176.160, 244.300], ["M9", 176.160, 248.300], ["M9", 176.160, 252.300], ["M9", 176.160, 256.300], ["M9", 176.160, 260.300], ["M9", 168.160, 284.300], ["M9", 168.160, 288.300], ["M9", 168.160, 292.300], ["M9", 168.160, 296.300], ["M9", 168.160, 300.300], ["M9", 172.160, 284.300], ["M9", 172.160, 288.300], ["M9", 172.160, 292.300], ["M9", 172.160, 296.300], ["M9", 172.160, 300.300], ["M9", 176.160, 284.300], ["M9", 176.160, 288.300], ["M9", 176.160, 292.300], ["M9", 176.160, 296.300], ["M9", 176.160, 300.300], ["M9", 208.160, 4.300], ["M9", 208.160, 8.300], ["M9", 208.160, 12.300], ["M9", 208.160, 16.300], ["M9", 208.160, 20.300], ["M9", 212.160, 4.300], ["M9", 212.160, 8.300], ["M9", 212.160, 12.300], ["M9", 212.160, 16.300], ["M9", 212.160, 20.300], ["M9", 216.160, 4.300], ["M9", 216.160, 8.300], ["M9", 216.160, 12.300], ["M9", 216.160, 16.300], ["M9", 216.160, 20.300], ["M9", 208.160, 44.300], ["M9", 208.160, 48.300], ["M9", 208.160, 52.300], ["M9", 208.160, 56.300], ["M9", 208.160, 60.300], ["M9", 212.160, 44.300], ["M9", 212.160, 48.300], ["M9", 212.160, 52.300], ["M9", 212.160, 56.300], ["M9", 212.160, 60.300], ["M9", 216.160, 44.300], ["M9", 216.160, 48.300], ["M9", 216.160, 52.300], ["M9", 216.160, 56.300], ["M9", 216.160, 60.300], ["M9", 208.160, 84.300], ["M9", 208.160, 88.300], ["M9", 208.160, 92.300], ["M9", 208.160, 96.300], ["M9", 208.160, 100.300], ["M9", 212.160, 84.300], ["M9", 212.160, 88.300], ["M9", 212.160, 92.300], ["M9", 212.160, 96.300], ["M9", 212.160, 100.300], ["M9", 216.160, 84.300], ["M9", 216.160, 88.300], ["M9", 216.160, 92.300], ["M9", 216.160, 96.300], ["M9", 216.160, 100.300], ["M9", 208.160, 124.300], ["M9", 208.160, 128.300], ["M9", 208.160, 132.300], ["M9", 208.160, 136.300], ["M9", 208.160, 140.300], ["M9", 212.160, 124.300], ["M9", 212.160, 128.300], ["M9", 212.160, 132.300], ["M9", 212.160, 136.300], ["M9", 212.160, 140.300], ["M9", 216.160, 124.300], ["M9", 216.160, 128.300], ["M9", 216.160, 132.300], ["M9", 216.160, 136.300], ["M9", 216.160, 140.300], ["M9", 208.160, 164.300], ["M9", 208.160, 168.300], ["M9", 208.160, 172.300], ["M9", 208.160, 176.300], ["M9", 208.160, 180.300], ["M9", 212.160, 164.300], ["M9", 212.160, 168.300], ["M9", 212.160, 172.300], ["M9", 212.160, 176.300], ["M9", 212.160, 180.300], ["M9", 216.160, 164.300], ["M9", 216.160, 168.300], ["M9", 216.160, 172.300], ["M9", 216.160, 176.300], ["M9", 216.160, 180.300], ["M9", 208.160, 204.300], ["M9", 208.160, 208.300], ["M9", 208.160, 212.300], ["M9", 208.160, 216.300], ["M9", 208.160, 220.300], ["M9", 212.160, 204.300], ["M9", 212.160, 208.300], ["M9", 212.160, 212.300], ["M9", 212.160, 216.300], ["M9", 212.160, 220.300], ["M9", 216.160, 204.300], ["M9", 216.160, 208.300], ["M9", 216.160, 212.300], ["M9", 216.160, 216.300], ["M9", 216.160, 220.300], ["M9", 208.160, 244.300], ["M9", 208.160, 248.300], ["M9", 208.160, 252.300], ["M9", 208.160, 256.300], ["M9", 208.160, 260.300], ["M9", 212.160, 244.300], ["M9", 212.160, 248.300], ["M9", 212.160, 252.300], ["M9", 212.160, 256.300], ["M9", 212.160, 260.300], ["M9", 216.160, 244.300], ["M9", 216.160, 248.300], ["M9", 216.160, 252.300], ["M9", 216.160, 256.300], ["M9", 216.160, 260.300], ["M9", 208.160, 284.300], ["M9", 208.160, 288.300], ["M9", 208.160, 292.300], ["M9", 208.160, 296.300], ["M9", 208.160, 300.300], ["M9", 212.160, 284.300], ["M9", 212.160, 288.300], ["M9", 212.160, 292.300], ["M9", 212.160, 296.300], ["M9", 212.160, 300.300], ["M9", 216.160, 284.300], ["M9", 216.160, 288.300], ["M9", 216.160, 292.300], ["M9", 216.160, 296.300], ["M9", 216.160, 300.300]]
sources.VSS = [["M9", 38.160, 24.300], ["M9", 38.160, 28.300], ["M9", 38.160, 32.300], ["M9", 38.160, 36.300], ["M9", 38.160, 40.300], ["M9", 42.160, 24.300], ["M9", 42.160, 28.300], ["M9", 42.160, 32.300], ["M9", 42.160, 36.300], ["M9", 42.160, 40.300], ["M9", 46.160, 24.300], ["M9", 46.160, 28.300], ["M9", 46.160, 32.300], ["M9", 46.160, 36.300], ["M9", 46.160, 40.300], ["M9", 38.160, 64.300], ["M9", 38.160, 68.300], ["M9", 38.160, 72.300], ["M9", 38.160, 76.300], ["M9", 38.160, 80.300], ["M9", 42.160, 64.300], ["M9", 42.160, 68.300], ["M9", 42.160, 72.300], ["M9", 42.160, 76.300], ["M9", 42.160, 80.300], ["M9", 46.160, 64.300], ["M9", 46.160, 68.300], ["M9", 46.160, 72.300], ["M9", 46.160, 76.300], ["M9", 46.160, 80.300], ["M9", 38.160, 104.300], ["M9", 38.160, 108.300], ["M9", 38.160, 112.300], ["M9", 38.160, 116.300], ["M9", 38.160, 120.300], ["M9", 42.160, 104.300], ["M9", 42.160, 108.300], ["M9", 42.160, 112.300], ["M9", 42.160, 116.300], ["M9", 42.160, 120.300], ["M9", 46.160, 104.300], ["M9", 46.160, 108.300], ["M9", 46.160, 112.300], ["M9", 46.160, 116.300], ["M9", 46.160, 120.300], ["M9", 38.160, 144.300], ["M9", 38.160, 148.300], ["M9", 38.160, 152.300], ["M9", 38.160, 156.300], ["M9", 38.160, 160.300], ["M9", 42.160, 144.300], ["M9", 42.160, 148.300], ["M9", 42.160, 152.300], ["M9", 42.160, 156.300], ["M9", 42.160, 160.300], ["M9", 46.160, 144.300], ["M9", 46.160, 148.300], ["M9", 46.160, 152.300], ["M9", 46.160, 156.300], ["M9", 46.160, 160.300], ["M9", 38.160, 184.300], ["M9", 38.160, 188.300], ["M9", 38.160, 192.300], ["M9", 38.160, 196.300], ["M9", 38.160, 200.300], ["M9", 42.160, 184.300], ["M9", 42.160, 188.300], ["M9", 42.160, 192.300], ["M9", 42.160, 196.300], ["M9", 42.160, 200.300], ["M9", 46.160, 184.300], ["M9", 46.160, 188.300], ["M9", 46.160, 192.300], ["M9", 46.160, 196.300], ["M9", 46.160, 200.300], ["M9", 38.160, 224.300], ["M9", 38.160, 228.300], ["M9", 38.160, 232.300], ["M9", 38.160, 236.300], ["M9", 38.160, 240.300], ["M9", 42.160, 224.300], ["M9", 42.160, 228.300], ["M9", 42.160, 232.300], ["M9", 42.160, 236.300], ["M9", 42.160, 240.300], ["M9", 46.160, 224.300], ["M9", 46.160, 228.300], ["M9", 46.160, 232.300], ["M9", 46.160, 236.300], ["M9", 46.160, 240.300], ["M9", 38.160, 264.300], ["M9", 38.160, 268.300], ["M9", 38.160, 272.300], ["M9", 38.160, 276.300], ["M9", 38.160, 280.300], ["M9", 42.160, 264.300], ["M9", 42.160, 268.300], ["M9", 42.160, 272.300], ["M9", 42.160, 276.300], ["M9", 42.160, 280.300], ["M9", 46.160, 264.300], ["M9", 46.160, 268.300], ["M9", 46.160, 272.300], ["M9", 46.160, 276.300], ["M9", 46.160, 280.300], ["M9", 78.160, 24.300], ["M9", 78.160, 28.300], ["M9", 78.160, 32.300], ["M9", 78.160, 36.300], ["M9", 78.160, 40.300], ["M9", 82.160, 24.300], ["M9", 82.160, 28.300], ["M9", 82.160, 32.300], ["M9", 82.160, 36.300], ["M9", 82.160, 40.300], ["M9", 86.160, 24.300], ["M9", 86.160, 28.300], ["M9", 86.160, 32.300], ["M9", 86.160, 36.300], ["M9", 86.160, 40.300], ["M9", 78.160, 64.300], ["M9", 78.160, 68.300], ["M9", 78.160, 72.300], ["M9", 78.160, 76.300], ["M9", 78.160, 80.300], ["M9", 82.160, 64.300], ["M9", 82.160, 68.300], ["M9", 82.160, 72.300], ["M9", 82.160, 76.300], ["M9", 82.160, 80.300], ["M9", 86.160, 64.300], ["M9", 86.160, 68.300], ["M9", 86.160, 72.300], ["M9", 86.160, 76.300], ["M9", 86.160, 80.300], ["M9", 78.160, 104.300], ["M9", 78.160, 108.300], ["M9", 78.160, 112.300], ["M9", 78.160, 116.300], ["M9", 78.160, 120.300], ["M9", 82.160, 104.300], ["M9", 82.160, 108.300], ["M9", 82.160, 112.300], ["M9", 82.160, 116.300], ["M9", 82.160, 120.300], ["M9", 86.160, 104.300], ["M9", 86.160, 108.300], ["M9", 86.160, 112.300], ["M9", 86.160, 116.300], ["M9", 86.160, 120.300], ["M9", 78.160, 144.300], ["M9", 78.160, 148.300], ["M9", 78.160, 152.300], ["M9", 78.160, 156.300], ["M9", 78.160, 160.300], ["M9", 82.160, 144.300], ["M9", 82.160, 148.300], ["M9", 82.160, 152.300], ["M9", 82.160, 156.300], ["M9", 82.160, 160.300], ["M9", 86.160, 144.300], ["M9", 86.160, 148.300], ["M9", 86.160, 152.300], ["M9", 86.160, 156.300], ["M9", 86.160, 160.300], ["M9", 78.160, 184.300], ["M9", 78.160, 188.300], ["M9", 78.160, 192.300], ["M9", 78.160, 196.300], ["M9", 78.160, 200.300], ["M9", 82.160, 184.300], ["M9", 82.160, 188.300], ["M9", 82.160, 192.300], ["M9", 82.160, 196.300], ["M9", 82.160, 200.300], ["M9", 86.160, 184.300], ["M9", 86.160, 188.300], ["M9", 86.160, 192.300], ["M9", 86.160, 196.300], ["M9", 86.160, 200.300], ["M9", 78.160, 224.300], ["M9", 78.160, 228.300], ["M9", 78.160, 232.300], ["M9", 78.160, 236.300], ["M9", 78.160, 240.300], ["M9", 82.160, 224.300], ["M9", 82.160, 228.300], ["M9", 82.160, 232.300], ["M9", 82.160, 236.300], ["M9", 82.160, 240.300], ["M9", 86.160, 224.300], ["M9", 86.160, 228.300], ["M9", 86.160, 232.300], ["M9", 86.160, 236.300], ["M9", 86.160, 240.300], ["M9", 78.160, 264.300], ["M9", 78.160, 268.300], ["M9", 78.160, 272.300], ["M9", 78.160, 276.300], ["M9", 78.160, 280.300], ["M9", 82.160, 264.300], ["M9", 82.160, 268.300], ["M9", 82.160, 272.300], ["M9", 82.160, 276.300], ["M9", 82.160, 280.300], ["M9", 86.160, 264.300], ["M9", 86.160, 268.300], ["M9", 86.160, 272.300], ["M9", 86.160, 276.300], ["M9", 86.160, 280.300], ["M9", 118.160, 24.300], ["M9", 118.160, 28.300], ["M9", 118.160, 32.300], ["M9", 118.160, 36.300], ["M9", 118.160, 40.300], ["M9", 122.160, 24.300], ["M9", 122.160, 28.300], ["M9", 122.160, 32.300], ["M9", 122.160, 36.300], ["M9", 122.160, 40.300], ["M9", 126.160, 24.300], ["M9", 126.160, 28.300], ["M9", 126.160, 32.300], ["M9", 126.160, 36.300], ["M9", 126.160, 40.300], ["M9", 118.160, 64.300], ["M9", 118.160, 68.300], ["M9", 118.160, 72.300], ["M9", 118.160, 76.300], ["M9", 118.160, 80.300], ["M9", 122.160, 64.300], ["M9", 122.160, 68.300], ["M9", 122.160, 72.300], ["M9", 122.160, 76.300], ["M9", 122.160, 80.300], ["M9", 126.160, 64.300], ["M9", 126.160, 68.300], ["M9", 126.160, 72.300], ["M9", 126.160, 76.300], ["M9", 126.160, 80.300], ["M9", 118.160, 104.300], ["M9", 118.160, 108.300], ["M9", 118.160, 112.300], ["M9", 118.160, 116.300], ["M9", 118.160, 120.300], ["M9", 122.160, 104.300], ["M9", 122.160, 108.300], ["M9", 122.160, 112.300], ["M9", 122.160, 116.300], ["M9", 122.160, 120.300], ["M9", 126.160, 104.300], ["M9", 126.160, 108.300], ["M9", 126.160, 112.300], ["M9", 126.160, 116.300], ["M9", 126.160, 120.300], ["M9", 118.160, 144.300], ["M9", 118.160, 148.300], ["M9", 118.160, 152.300], ["M9", 118.160, 156.300], ["M9", 118.160, 160.300], ["M9", 122.160, 144.300], ["M9", 122.160, 148.300], ["M9", 122.160, 152.300], ["M9", 122.160, 156.300], ["M9", 122.160, 160.300], ["M9", 126.160, 144.300], ["M9", 126.160, 148.300], ["M9", 126.160, 152.300], ["M9", 126.160, 156.300], ["M9", 126.160, 160.300], ["M9", 118.160, 184.300], ["M9", 118.160, 188.300], ["M9", 118.160, 192.300], ["M9", 118.160, 196.300], ["M9", 118.160, 200.300], ["M9", 122.160, 184.300], ["M9", 122.160, 188.300], ["M9", 122.160, 192.300], ["M9", 122.160, 196.300], ["M9", 122.160, 200.300], ["M9", 126.160, 184.300], ["M9", 126.160, 188.300], ["M9", 126.160, 192.300], ["M9", 126.160, 196.300], ["M9", 126.160, 200.300], ["M9", 118.160, 224.300], ["M9", 118.160, 228.300], ["M9", 118.160, 232.300], ["M9", 118.160, 236.300], ["M9", 118.160, 240.300], ["M9", 122.160, 224.300], ["M9", 122.160, 228.300], ["M9", 122.160, 232.300], ["M9", 122.160, 236.300], ["M9", 122.160, 240.300], ["M9", 126.160, 224.300], ["M9", 126.160, 228.300], ["M9", 126.160, 232.300], ["M9", 126.160, 236.300], ["M9", 126.160, 240.300], ["M9", 118.160, 264.300], ["M9", 118.160, 268.300], ["M9", 118.160, 272.300], ["M9", 118.160, 276.300], ["M9", 118.160, 280.300], ["M9", 122.160, 264.300], ["M9", 122.160, 268.300], ["M9", 122.160, 272.300], ["M9", 122.160, 276.300], ["M9", 122.160, 280.300], ["M9", 126.160, 264.300], ["M9", 126.160, 268.300], ["M9", 126.160, 272.300], ["M9", 126.160, 276.300], ["M9", 126.160, 280.300], ["M9", 158.160, 24.300], ["M9", 158.160, 28.300], ["M9", 158.160, 32.300], ["M9", 158.160, 36.300], ["M9", 158.160, 40.300], ["M9", 162.160, 24.300], ["M9", 162.160, 28.300], ["M9", 162.160, 32.300], ["M9", 162.160, 36.300], ["M9", 162.160, 40.300], ["M9", 166.160, 24.300], ["M9", 166.160, 28.300], ["M9", 166.160, 32.300], ["M9", 166.160, 36.300], ["M9", 166.160, 40.300], ["M9", 158.160, 64.300], ["M9", 158.160, 68.300], ["M9", 158.160, 72.300], ["M9", 158.160, 76.300], ["M9", 158.160, 80.300], ["M9", 162.160, 64.300], ["M9", 162.160, 68.300], ["M9", 162.160, 72.300], ["M9", 162.160, 76.300], ["M9", 162.160, 80.300], ["M9", 166.160, 64.300], ["M9", 166.160, 68.300], ["M9", 166.160, 72.300], ["M9", 166.160, 76.300], ["M9", 166.160, 80.300], ["M9", 158.160, 104.300], ["M9", 158.160, 108.300], ["M9", 158.160, 112.300], ["M9", 158.160, 116.300], ["M9", 158.160, 120.300], ["M9", 162.160, 104.300], ["M9", 162.160, 108.300], ["M9", 162.160, 112.300], ["M9", 162.160, 116.300], ["M9", 162.160, 120.300], ["M9", 166.160, 104.300], ["M9", 166.160, 108.300], ["M9", 166.160, 112.300], ["M9", 166.160, 116.300], ["M9", 166.160, 120.300], ["M9", 158.160, 144.300], ["M9", 158.160, 148.300], ["M9", 158.160, 152.300], ["M9", 158.160, 156.300], ["M9", 158.160, 160.300], ["M9", 162.160, 144.300], ["M9", 162.160, 148.300], ["M9", 162.160, 152.300], ["M9", 162.160, 156.300], ["M9", 162.160, 160.300], ["M9", 166.160, 144.300], ["M9", 166.160, 148.300], ["M9", 166.160, 152.300], ["M9", 166.160, 156.300], ["M9", 166.160, 160.300], ["M9", 158.160, 184.300], ["M9", 158.160, 188.300], ["M9", 158.160, 192.300], ["M9", 158.160, 196.300], ["M9", 158.160, 200.300], ["M9", 162.160, 184.300], ["M9", 162.160, 188.300], ["M9", 162.160, 192.300], ["M9", 162.160, 196.300], ["M9", 162.160, 200.300], ["M9", 166.160, 184.300], ["M9", 166.160, 188.300], ["M9", 166.160, 192.300], ["M9", 166.160, 196.300], ["M9", 166.160, 200.300], ["M9", 158.160, 224.300], ["M9", 158.160, 228.300], ["M9", 158.160, 232.300], ["M9", 158.160, 236.300], ["M9", 158.160, 240.300], ["M9", 162.160, 224.300], ["M9", 162.160, 228.300], ["M9", 162.160, 232.300], ["M9", 162.160, 236.300], ["M9", 162.160, 240.300], ["M9", 166.160, 224.300], ["M9", 166.160, 228.300], ["M9", 166.160, 232.300], ["M9", 166.160, 236.300], ["M9", 166.160, 240.300], ["M9", 158.160, 264.300], ["M9", 158.160, 268.300], ["M9", 158.160, 272.300], ["M9", 158.160, 276.300], ["M9", 158.160, 280.300], ["M9", 162.160, 264.300], ["M9", 162.160, 268.300], ["M9", 162.160, 272.300], ["M9", 162.160, 276.300], ["M9", 162.160, 280.300], ["M9", 166.160, 264.300], ["M9", 166.160, 268.300], ["M9", 166.160, 272.300], ["M9", 166.160, 276.300], ["M9", 166.160, 280.300], ["M9", 198.160, 24.300], ["M9", 198.160, 28.300], ["M9", 198.160, 32.300], ["M9", 198.160, 36.300], ["M9", 198.160, 40.300], ["M9", 202.160, 24.300], ["M9", 202.160, 28.300], ["M9", 202.160, 32.300], ["M9", 202.160, 36.300], ["M9", 202.160, 40.300], ["M9", 206.160, 24.300], ["M9", 206.160, 28.300], ["M9", 206.160, 32.300], ["M9", 206.160, 36.300], ["M9", 206.160, 40.300], ["M9", 198.160, 64.300], ["M9", 198.160, 68.300], ["M9", 198.160, 72.300], ["M9", 198.160, 76.300], ["M9", 198.160, 80.300], ["M9", 202.160, 64.300], ["M9", 202.160, 68.300], ["M9", 202.160, 72.300], ["M9", 202.160, 76.300], ["M9", 202.160, 80.300], ["M9", 206.160, 64.300], ["M9", 206.160, 68.300], ["M9", 206.160, 72.300], ["M9", 206.160, 76.300], ["M9", 206.160, 80.300], ["M9", 198.160, 104.300], ["M9", 198.160, 108.300], ["M9", 198.160, 112.300], ["M9", 198.160, 116.300], ["M9", 198.160, 120.300], ["M9", 202.160, 104.300], ["M9", 202.160, 108.300], ["M9", 202.160, 112.300], ["M9", 202.160, 116.300], ["M9", 202.160, 120.300], ["M9", 206.160, 104.300], ["M9", 206.160, 108.300], ["M9", 206.160, 112.300], ["M9", 206.160, 116.300], ["M9", 206.160, 120.300], ["M9", 198.160, 144.300], ["M9", 198.160, 148.300], ["M9", 198.160, 152.300], ["M9", 198.160, 156.300], ["M9", 198.160, 160.300], ["M9", 202.160, 144.300], ["M9", 202.160, 148.300], ["M9", 202.160, 152.300], ["M9", 202.160, 156.300], ["M9", 202.160, 160.300], ["M9", 206.160, 144.300], ["M9", 206.160, 148.300], ["M9", 206.160, 152.300], ["M9", 206.160, 156.300], ["M9", 206.160, 160.300], ["M9", 198.160, 184.300], ["M9", 198.160, 188.300], ["M9", 198.160, 192.300], ["M9", 198.160, 196.300], ["M9", 198.160, 200.300], ["M9", 202.160, 184.300], ["M9", 202.160, 188.300], ["M9", 202.160, 192.300], ["M9", 202.160, 196.300], ["M9", 202.160, 200.300], ["M9", 206.160, 184.300], ["M9", 206.160, 188.300], ["M9", 206.160, 192.300], ["M9", 206.160, 196.300], ["M9", 206.160, 200.300], ["M9", 198.160, 224.300], ["M9", 198.160, 228.300], ["M9", 198.160, 232.300], ["M9", 198.160, 236.300], ["M9", 198.160, 240.300], ["M9", 202.160, 224.300], ["M9", 202.160, 228.300], ["M9", 202.160, 232.300], ["M9", 202.160, 236.300], ["M9", 202.160, 240.300], ["M9", 206.160, 224.300], ["M9", 206.160, 228.300], ["M9", 206.160, 232.300], ["M9", 206.160, 236.300], ["M9", 206.160, 240.300], ["M9", 198.160, 264.300], ["M9", 198.160, 268.300], ["M9", 198.160, 272.300], ["M9", 198.160, 276.300], ["M9", 198.160, 280.300], ["M9", 202.160, 264.300], ["M9", 202.160, 268.300], ["M9", 202.160, 272.300], ["M9", 202.160, 276.300], ["M9", 202.160, 280.300], ["M9", 206.160, 264.300], ["M9", 206.160, 268.300], ["M9", 206.160, 272.300], ["M9", 206.160, 276.300], ["M9", 206.160, 280.300]]
