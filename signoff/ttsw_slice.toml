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

# Supply bumps, each rail on a 40 um pitch with VSS offset by half a pitch, and five
# points along the M9 strap under each 16 um pad. Generated from the floorplan by
# scripts/bump_sources.tcl, and make bump-sources fails when the lists differ from it.
[power]
sources.VDD = [["M9", 9.360, 12.000], ["M9", 9.360, 16.000], ["M9", 9.360, 20.000], ["M9", 9.360, 24.000], ["M9", 9.360, 28.000], ["M9", 9.360, 52.000], ["M9", 9.360, 56.000], ["M9", 9.360, 60.000], ["M9", 9.360, 64.000], ["M9", 9.360, 68.000], ["M9", 9.360, 92.000], ["M9", 9.360, 96.000], ["M9", 9.360, 100.000], ["M9", 9.360, 104.000], ["M9", 9.360, 108.000], ["M9", 9.360, 132.000], ["M9", 9.360, 136.000], ["M9", 9.360, 140.000], ["M9", 9.360, 144.000], ["M9", 9.360, 148.000], ["M9", 9.360, 172.000], ["M9", 9.360, 176.000], ["M9", 9.360, 180.000], ["M9", 9.360, 184.000], ["M9", 9.360, 188.000], ["M9", 9.360, 212.000], ["M9", 9.360, 216.000], ["M9", 9.360, 220.000], ["M9", 9.360, 224.000], ["M9", 9.360, 228.000], ["M9", 9.360, 252.000], ["M9", 9.360, 256.000], ["M9", 9.360, 260.000], ["M9", 9.360, 264.000], ["M9", 9.360, 268.000], ["M9", 49.360, 12.000], ["M9", 49.360, 16.000], ["M9", 49.360, 20.000], ["M9", 49.360, 24.000], ["M9", 49.360, 28.000], ["M9", 49.360, 52.000], ["M9", 49.360, 56.000], ["M9", 49.360, 60.000], ["M9", 49.360, 64.000], ["M9", 49.360, 68.000], ["M9", 49.360, 92.000], ["M9", 49.360, 96.000], ["M9", 49.360, 100.000], ["M9", 49.360, 104.000], ["M9", 49.360, 108.000], ["M9", 49.360, 132.000], ["M9", 49.360, 136.000], ["M9", 49.360, 140.000], ["M9", 49.360, 144.000], ["M9", 49.360, 148.000], ["M9", 49.360, 172.000], ["M9", 49.360, 176.000], ["M9", 49.360, 180.000], ["M9", 49.360, 184.000], ["M9", 49.360, 188.000], ["M9", 49.360, 212.000], ["M9", 49.360, 216.000], ["M9", 49.360, 220.000], ["M9", 49.360, 224.000], ["M9", 49.360, 228.000], ["M9", 49.360, 252.000], ["M9", 49.360, 256.000], ["M9", 49.360, 260.000], ["M9", 49.360, 264.000], ["M9", 49.360, 268.000], ["M9", 89.360, 12.000], ["M9", 89.360, 16.000], ["M9", 89.360, 20.000], ["M9", 89.360, 24.000], ["M9", 89.360, 28.000], ["M9", 89.360, 52.000], ["M9", 89.360, 56.000], ["M9", 89.360, 60.000], ["M9", 89.360, 64.000], ["M9", 89.360, 68.000], ["M9", 89.360, 92.000], ["M9", 89.360, 96.000], ["M9", 89.360, 100.000], ["M9", 89.360, 104.000], ["M9", 89.360, 108.000], ["M9", 89.360, 132.000], ["M9", 89.360, 136.000], ["M9", 89.360, 140.000], ["M9", 89.360, 144.000], ["M9", 89.360, 148.000], ["M9", 89.360, 172.000], ["M9", 89.360, 176.000], ["M9", 89.360, 180.000], ["M9", 89.360, 184.000], ["M9", 89.360, 188.000], ["M9", 89.360, 212.000], ["M9", 89.360, 216.000], ["M9", 89.360, 220.000], ["M9", 89.360, 224.000], ["M9", 89.360, 228.000], ["M9", 89.360, 252.000], ["M9", 89.360, 256.000], ["M9", 89.360, 260.000], ["M9", 89.360, 264.000], ["M9", 89.360, 268.000], ["M9", 129.360, 12.000], ["M9", 129.360, 16.000], ["M9", 129.360, 20.000], ["M9", 129.360, 24.000], ["M9", 129.360, 28.000], ["M9", 129.360, 52.000], ["M9", 129.360, 56.000], ["M9", 129.360, 60.000], ["M9", 129.360, 64.000], ["M9", 129.360, 68.000], ["M9", 129.360, 92.000], ["M9", 129.360, 96.000], ["M9", 129.360, 100.000], ["M9", 129.360, 104.000], ["M9", 129.360, 108.000], ["M9", 129.360, 132.000], ["M9", 129.360, 136.000], ["M9", 129.360, 140.000], ["M9", 129.360, 144.000], ["M9", 129.360, 148.000], ["M9", 129.360, 172.000], ["M9", 129.360, 176.000], ["M9", 129.360, 180.000], ["M9", 129.360, 184.000], ["M9", 129.360, 188.000], ["M9", 129.360, 212.000], ["M9", 129.360, 216.000], ["M9", 129.360, 220.000], ["M9", 129.360, 224.000], ["M9", 129.360, 228.000], ["M9", 129.360, 252.000], ["M9", 129.360, 256.000], ["M9", 129.360, 260.000], ["M9", 129.360, 264.000], ["M9", 129.360, 268.000], ["M9", 169.360, 12.000], ["M9", 169.360, 16.000], ["M9", 169.360, 20.000], ["M9", 169.360, 24.000], ["M9", 169.360, 28.000], ["M9", 169.360, 52.000], ["M9", 169.360, 56.000], ["M9", 169.360, 60.000], ["M9", 169.360, 64.000], ["M9", 169.360, 68.000], ["M9", 169.360, 92.000], ["M9", 169.360, 96.000], ["M9", 169.360, 100.000], ["M9", 169.360, 104.000], ["M9", 169.360, 108.000], ["M9", 169.360, 132.000], ["M9", 169.360, 136.000], ["M9", 169.360, 140.000], ["M9", 169.360, 144.000], ["M9", 169.360, 148.000], ["M9", 169.360, 172.000], ["M9", 169.360, 176.000], ["M9", 169.360, 180.000], ["M9", 169.360, 184.000], ["M9", 169.360, 188.000], ["M9", 169.360, 212.000], ["M9", 169.360, 216.000], ["M9", 169.360, 220.000], ["M9", 169.360, 224.000], ["M9", 169.360, 228.000], ["M9", 169.360, 252.000], ["M9", 169.360, 256.000], ["M9", 169.360, 260.000], ["M9", 169.360, 264.000], ["M9", 169.360, 268.000], ["M9", 209.360, 12.000], ["M9", 209.360, 16.000], ["M9", 209.360, 20.000], ["M9", 209.360, 24.000], ["M9", 209.360, 28.000], ["M9", 209.360, 52.000], ["M9", 209.360, 56.000], ["M9", 209.360, 60.000], ["M9", 209.360, 64.000], ["M9", 209.360, 68.000], ["M9", 209.360, 92.000], ["M9", 209.360, 96.000], ["M9", 209.360, 100.000], ["M9", 209.360, 104.000], ["M9", 209.360, 108.000], ["M9", 209.360, 132.000], ["M9", 209.360, 136.000], ["M9", 209.360, 140.000], ["M9", 209.360, 144.000], ["M9", 209.360, 148.000], ["M9", 209.360, 172.000], ["M9", 209.360, 176.000], ["M9", 209.360, 180.000], ["M9", 209.360, 184.000], ["M9", 209.360, 188.000], ["M9", 209.360, 212.000], ["M9", 209.360, 216.000], ["M9", 209.360, 220.000], ["M9", 209.360, 224.000], ["M9", 209.360, 228.000], ["M9", 209.360, 252.000], ["M9", 209.360, 256.000], ["M9", 209.360, 260.000], ["M9", 209.360, 264.000], ["M9", 209.360, 268.000]]
sources.VSS = [["M9", 26.160, 32.000], ["M9", 26.160, 36.000], ["M9", 26.160, 40.000], ["M9", 26.160, 44.000], ["M9", 26.160, 48.000], ["M9", 26.160, 72.000], ["M9", 26.160, 76.000], ["M9", 26.160, 80.000], ["M9", 26.160, 84.000], ["M9", 26.160, 88.000], ["M9", 26.160, 112.000], ["M9", 26.160, 116.000], ["M9", 26.160, 120.000], ["M9", 26.160, 124.000], ["M9", 26.160, 128.000], ["M9", 26.160, 152.000], ["M9", 26.160, 156.000], ["M9", 26.160, 160.000], ["M9", 26.160, 164.000], ["M9", 26.160, 168.000], ["M9", 26.160, 192.000], ["M9", 26.160, 196.000], ["M9", 26.160, 200.000], ["M9", 26.160, 204.000], ["M9", 26.160, 208.000], ["M9", 26.160, 232.000], ["M9", 26.160, 236.000], ["M9", 26.160, 240.000], ["M9", 26.160, 244.000], ["M9", 26.160, 248.000], ["M9", 26.160, 272.000], ["M9", 26.160, 276.000], ["M9", 26.160, 280.000], ["M9", 26.160, 284.000], ["M9", 26.160, 288.000], ["M9", 66.160, 32.000], ["M9", 66.160, 36.000], ["M9", 66.160, 40.000], ["M9", 66.160, 44.000], ["M9", 66.160, 48.000], ["M9", 66.160, 72.000], ["M9", 66.160, 76.000], ["M9", 66.160, 80.000], ["M9", 66.160, 84.000], ["M9", 66.160, 88.000], ["M9", 66.160, 112.000], ["M9", 66.160, 116.000], ["M9", 66.160, 120.000], ["M9", 66.160, 124.000], ["M9", 66.160, 128.000], ["M9", 66.160, 152.000], ["M9", 66.160, 156.000], ["M9", 66.160, 160.000], ["M9", 66.160, 164.000], ["M9", 66.160, 168.000], ["M9", 66.160, 192.000], ["M9", 66.160, 196.000], ["M9", 66.160, 200.000], ["M9", 66.160, 204.000], ["M9", 66.160, 208.000], ["M9", 66.160, 232.000], ["M9", 66.160, 236.000], ["M9", 66.160, 240.000], ["M9", 66.160, 244.000], ["M9", 66.160, 248.000], ["M9", 66.160, 272.000], ["M9", 66.160, 276.000], ["M9", 66.160, 280.000], ["M9", 66.160, 284.000], ["M9", 66.160, 288.000], ["M9", 106.160, 32.000], ["M9", 106.160, 36.000], ["M9", 106.160, 40.000], ["M9", 106.160, 44.000], ["M9", 106.160, 48.000], ["M9", 106.160, 72.000], ["M9", 106.160, 76.000], ["M9", 106.160, 80.000], ["M9", 106.160, 84.000], ["M9", 106.160, 88.000], ["M9", 106.160, 112.000], ["M9", 106.160, 116.000], ["M9", 106.160, 120.000], ["M9", 106.160, 124.000], ["M9", 106.160, 128.000], ["M9", 106.160, 152.000], ["M9", 106.160, 156.000], ["M9", 106.160, 160.000], ["M9", 106.160, 164.000], ["M9", 106.160, 168.000], ["M9", 106.160, 192.000], ["M9", 106.160, 196.000], ["M9", 106.160, 200.000], ["M9", 106.160, 204.000], ["M9", 106.160, 208.000], ["M9", 106.160, 232.000], ["M9", 106.160, 236.000], ["M9", 106.160, 240.000], ["M9", 106.160, 244.000], ["M9", 106.160, 248.000], ["M9", 106.160, 272.000], ["M9", 106.160, 276.000], ["M9", 106.160, 280.000], ["M9", 106.160, 284.000], ["M9", 106.160, 288.000], ["M9", 146.160, 32.000], ["M9", 146.160, 36.000], ["M9", 146.160, 40.000], ["M9", 146.160, 44.000], ["M9", 146.160, 48.000], ["M9", 146.160, 72.000], ["M9", 146.160, 76.000], ["M9", 146.160, 80.000], ["M9", 146.160, 84.000], ["M9", 146.160, 88.000], ["M9", 146.160, 112.000], ["M9", 146.160, 116.000], ["M9", 146.160, 120.000], ["M9", 146.160, 124.000], ["M9", 146.160, 128.000], ["M9", 146.160, 152.000], ["M9", 146.160, 156.000], ["M9", 146.160, 160.000], ["M9", 146.160, 164.000], ["M9", 146.160, 168.000], ["M9", 146.160, 192.000], ["M9", 146.160, 196.000], ["M9", 146.160, 200.000], ["M9", 146.160, 204.000], ["M9", 146.160, 208.000], ["M9", 146.160, 232.000], ["M9", 146.160, 236.000], ["M9", 146.160, 240.000], ["M9", 146.160, 244.000], ["M9", 146.160, 248.000], ["M9", 146.160, 272.000], ["M9", 146.160, 276.000], ["M9", 146.160, 280.000], ["M9", 146.160, 284.000], ["M9", 146.160, 288.000], ["M9", 186.160, 32.000], ["M9", 186.160, 36.000], ["M9", 186.160, 40.000], ["M9", 186.160, 44.000], ["M9", 186.160, 48.000], ["M9", 186.160, 72.000], ["M9", 186.160, 76.000], ["M9", 186.160, 80.000], ["M9", 186.160, 84.000], ["M9", 186.160, 88.000], ["M9", 186.160, 112.000], ["M9", 186.160, 116.000], ["M9", 186.160, 120.000], ["M9", 186.160, 124.000], ["M9", 186.160, 128.000], ["M9", 186.160, 152.000], ["M9", 186.160, 156.000], ["M9", 186.160, 160.000], ["M9", 186.160, 164.000], ["M9", 186.160, 168.000], ["M9", 186.160, 192.000], ["M9", 186.160, 196.000], ["M9", 186.160, 200.000], ["M9", 186.160, 204.000], ["M9", 186.160, 208.000], ["M9", 186.160, 232.000], ["M9", 186.160, 236.000], ["M9", 186.160, 240.000], ["M9", 186.160, 244.000], ["M9", 186.160, 248.000], ["M9", 186.160, 272.000], ["M9", 186.160, 276.000], ["M9", 186.160, 280.000], ["M9", 186.160, 284.000], ["M9", 186.160, 288.000]]
