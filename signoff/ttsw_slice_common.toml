# Sign-off settings of the slice, shared by its configuration and the idle-power run
include = "signoff/ttsw_slice.limits.toml"
patience = 3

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
# Handshake levels, FIFO reset requests and their grants, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bus.request_level", "u_ahb_regs.u_core.acknowledge_q", "g_lane[*].u_rx_fifo.r_request", "g_lane[*].u_rx_fifo.w_grant", "g_lane[*].u_tx_fifo.w_request", "g_lane[*].u_tx_fifo.r_grant"]
reason = "request and acknowledge levels of the register handshake, each FIFO side's reset request to the other side, and the grant with which the lane side answers the core side's request"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_fifo.w_gray", "g_lane[*].u_rx_fifo.r_gray", "g_lane[*].u_tx_fifo.w_gray", "g_lane[*].u_tx_fifo.r_gray"]
gated_by = ["g_lane[*].u_rx_fifo.w_request", "g_lane[*].u_rx_fifo.r_request", "g_lane[*].u_rx_fifo.r_pending", "g_lane[*].u_rx_fifo.u_w_sees_r.stage2", "g_lane[*].u_rx_fifo.u_r_sees_w.stage2", "g_lane[*].u_rx_fifo.u_r_ack.stage2", "g_lane[*].u_tx_fifo.w_request", "g_lane[*].u_tx_fifo.w_pending", "g_lane[*].u_tx_fifo.r_request", "g_lane[*].u_tx_fifo.u_w_sees_r.stage2", "g_lane[*].u_tx_fifo.u_r_sees_w.stage2", "g_lane[*].u_tx_fifo.u_w_ack.stage2"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through its own two-flop synchronizer, which the reading side clears while it holds for a reset. A side keeps its pointer when its request rises and steps it back to 0 only while the other side holds, either as its request falls (after the grant has come back on the core side, or two lane cycles after the reset on the lane side, when the core side has long seen the request) or while it sees the other side's request, which stays up until the grant sent with that step has come back or, from the lane side, for at least four lane cycles"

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

# Supply bumps, each rail on a 40 um pitch with VSS offset by half a pitch in x and y, each
# feeding the M9 straps of its rail under its 16 um pad at five points along each. Generated from the floorplan by
# scripts/bump_sources.tcl, and make bump-sources fails when the lists differ from it.
[power]
sources.VDD = [["M9", 11.160, 4.300], ["M9", 11.160, 8.300], ["M9", 11.160, 12.300], ["M9", 11.160, 16.300], ["M9", 11.160, 20.300], ["M9", 17.160, 4.300], ["M9", 17.160, 8.300], ["M9", 17.160, 12.300], ["M9", 17.160, 16.300], ["M9", 17.160, 20.300], ["M9", 11.160, 44.300], ["M9", 11.160, 48.300], ["M9", 11.160, 52.300], ["M9", 11.160, 56.300], ["M9", 11.160, 60.300], ["M9", 17.160, 44.300], ["M9", 17.160, 48.300], ["M9", 17.160, 52.300], ["M9", 17.160, 56.300], ["M9", 17.160, 60.300], ["M9", 11.160, 84.300], ["M9", 11.160, 88.300], ["M9", 11.160, 92.300], ["M9", 11.160, 96.300], ["M9", 11.160, 100.300], ["M9", 17.160, 84.300], ["M9", 17.160, 88.300], ["M9", 17.160, 92.300], ["M9", 17.160, 96.300], ["M9", 17.160, 100.300], ["M9", 11.160, 124.300], ["M9", 11.160, 128.300], ["M9", 11.160, 132.300], ["M9", 11.160, 136.300], ["M9", 11.160, 140.300], ["M9", 17.160, 124.300], ["M9", 17.160, 128.300], ["M9", 17.160, 132.300], ["M9", 17.160, 136.300], ["M9", 17.160, 140.300], ["M9", 11.160, 164.300], ["M9", 11.160, 168.300], ["M9", 11.160, 172.300], ["M9", 11.160, 176.300], ["M9", 11.160, 180.300], ["M9", 17.160, 164.300], ["M9", 17.160, 168.300], ["M9", 17.160, 172.300], ["M9", 17.160, 176.300], ["M9", 17.160, 180.300], ["M9", 11.160, 204.300], ["M9", 11.160, 208.300], ["M9", 11.160, 212.300], ["M9", 11.160, 216.300], ["M9", 11.160, 220.300], ["M9", 17.160, 204.300], ["M9", 17.160, 208.300], ["M9", 17.160, 212.300], ["M9", 17.160, 216.300], ["M9", 17.160, 220.300], ["M9", 11.160, 244.300], ["M9", 11.160, 248.300], ["M9", 11.160, 252.300], ["M9", 11.160, 256.300], ["M9", 11.160, 260.300], ["M9", 17.160, 244.300], ["M9", 17.160, 248.300], ["M9", 17.160, 252.300], ["M9", 17.160, 256.300], ["M9", 17.160, 260.300], ["M9", 11.160, 284.300], ["M9", 11.160, 288.300], ["M9", 11.160, 292.300], ["M9", 11.160, 296.300], ["M9", 11.160, 300.300], ["M9", 17.160, 284.300], ["M9", 17.160, 288.300], ["M9", 17.160, 292.300], ["M9", 17.160, 296.300], ["M9", 17.160, 300.300], ["M9", 47.160, 4.300], ["M9", 47.160, 8.300], ["M9", 47.160, 12.300], ["M9", 47.160, 16.300], ["M9", 47.160, 20.300], ["M9", 53.160, 4.300], ["M9", 53.160, 8.300], ["M9", 53.160, 12.300], ["M9", 53.160, 16.300], ["M9", 53.160, 20.300], ["M9", 59.160, 4.300], ["M9", 59.160, 8.300], ["M9", 59.160, 12.300], ["M9", 59.160, 16.300], ["M9", 59.160, 20.300], ["M9", 47.160, 44.300], ["M9", 47.160, 48.300], ["M9", 47.160, 52.300], ["M9", 47.160, 56.300], ["M9", 47.160, 60.300], ["M9", 53.160, 44.300], ["M9", 53.160, 48.300], ["M9", 53.160, 52.300], ["M9", 53.160, 56.300], ["M9", 53.160, 60.300], ["M9", 59.160, 44.300], ["M9", 59.160, 48.300], ["M9", 59.160, 52.300], ["M9", 59.160, 56.300], ["M9", 59.160, 60.300], ["M9", 47.160, 84.300], ["M9", 47.160, 88.300], ["M9", 47.160, 92.300], ["M9", 47.160, 96.300], ["M9", 47.160, 100.300], ["M9", 53.160, 84.300], ["M9", 53.160, 88.300], ["M9", 53.160, 92.300], ["M9", 53.160, 96.300], ["M9", 53.160, 100.300], ["M9", 59.160, 84.300], ["M9", 59.160, 88.300], ["M9", 59.160, 92.300], ["M9", 59.160, 96.300], ["M9", 59.160, 100.300], ["M9", 47.160, 124.300], ["M9", 47.160, 128.300], ["M9", 47.160, 132.300], ["M9", 47.160, 136.300], ["M9", 47.160, 140.300], ["M9", 53.160, 124.300], ["M9", 53.160, 128.300], ["M9", 53.160, 132.300], ["M9", 53.160, 136.300], ["M9", 53.160, 140.300], ["M9", 59.160, 124.300], ["M9", 59.160, 128.300], ["M9", 59.160, 132.300], ["M9", 59.160, 136.300], ["M9", 59.160, 140.300], ["M9", 47.160, 164.300], ["M9", 47.160, 168.300], ["M9", 47.160, 172.300], ["M9", 47.160, 176.300], ["M9", 47.160, 180.300], ["M9", 53.160, 164.300], ["M9", 53.160, 168.300], ["M9", 53.160, 172.300], ["M9", 53.160, 176.300], ["M9", 53.160, 180.300], ["M9", 59.160, 164.300], ["M9", 59.160, 168.300], ["M9", 59.160, 172.300], ["M9", 59.160, 176.300], ["M9", 59.160, 180.300], ["M9", 47.160, 204.300], ["M9", 47.160, 208.300], ["M9", 47.160, 212.300], ["M9", 47.160, 216.300], ["M9", 47.160, 220.300], ["M9", 53.160, 204.300], ["M9", 53.160, 208.300], ["M9", 53.160, 212.300], ["M9", 53.160, 216.300], ["M9", 53.160, 220.300], ["M9", 59.160, 204.300], ["M9", 59.160, 208.300], ["M9", 59.160, 212.300], ["M9", 59.160, 216.300], ["M9", 59.160, 220.300], ["M9", 47.160, 244.300], ["M9", 47.160, 248.300], ["M9", 47.160, 252.300], ["M9", 47.160, 256.300], ["M9", 47.160, 260.300], ["M9", 53.160, 244.300], ["M9", 53.160, 248.300], ["M9", 53.160, 252.300], ["M9", 53.160, 256.300], ["M9", 53.160, 260.300], ["M9", 59.160, 244.300], ["M9", 59.160, 248.300], ["M9", 59.160, 252.300], ["M9", 59.160, 256.300], ["M9", 59.160, 260.300], ["M9", 47.160, 284.300], ["M9", 47.160, 288.300], ["M9", 47.160, 292.300], ["M9", 47.160, 296.300], ["M9", 47.160, 300.300], ["M9", 53.160, 284.300], ["M9", 53.160, 288.300], ["M9", 53.160, 292.300], ["M9", 53.160, 296.300], ["M9", 53.160, 300.300], ["M9", 59.160, 284.300], ["M9", 59.160, 288.300], ["M9", 59.160, 292.300], ["M9", 59.160, 296.300], ["M9", 59.160, 300.300], ["M9", 89.160, 4.300], ["M9", 89.160, 8.300], ["M9", 89.160, 12.300], ["M9", 89.160, 16.300], ["M9", 89.160, 20.300], ["M9", 95.160, 4.300], ["M9", 95.160, 8.300], ["M9", 95.160, 12.300], ["M9", 95.160, 16.300], ["M9", 95.160, 20.300], ["M9", 89.160, 44.300], ["M9", 89.160, 48.300], ["M9", 89.160, 52.300], ["M9", 89.160, 56.300], ["M9", 89.160, 60.300], ["M9", 95.160, 44.300], ["M9", 95.160, 48.300], ["M9", 95.160, 52.300], ["M9", 95.160, 56.300], ["M9", 95.160, 60.300], ["M9", 89.160, 84.300], ["M9", 89.160, 88.300], ["M9", 89.160, 92.300], ["M9", 89.160, 96.300], ["M9", 89.160, 100.300], ["M9", 95.160, 84.300], ["M9", 95.160, 88.300], ["M9", 95.160, 92.300], ["M9", 95.160, 96.300], ["M9", 95.160, 100.300], ["M9", 89.160, 124.300], ["M9", 89.160, 128.300], ["M9", 89.160, 132.300], ["M9", 89.160, 136.300], ["M9", 89.160, 140.300], ["M9", 95.160, 124.300], ["M9", 95.160, 128.300], ["M9", 95.160, 132.300], ["M9", 95.160, 136.300], ["M9", 95.160, 140.300], ["M9", 89.160, 164.300], ["M9", 89.160, 168.300], ["M9", 89.160, 172.300], ["M9", 89.160, 176.300], ["M9", 89.160, 180.300], ["M9", 95.160, 164.300], ["M9", 95.160, 168.300], ["M9", 95.160, 172.300], ["M9", 95.160, 176.300], ["M9", 95.160, 180.300], ["M9", 89.160, 204.300], ["M9", 89.160, 208.300], ["M9", 89.160, 212.300], ["M9", 89.160, 216.300], ["M9", 89.160, 220.300], ["M9", 95.160, 204.300], ["M9", 95.160, 208.300], ["M9", 95.160, 212.300], ["M9", 95.160, 216.300], ["M9", 95.160, 220.300], ["M9", 89.160, 244.300], ["M9", 89.160, 248.300], ["M9", 89.160, 252.300], ["M9", 89.160, 256.300], ["M9", 89.160, 260.300], ["M9", 95.160, 244.300], ["M9", 95.160, 248.300], ["M9", 95.160, 252.300], ["M9", 95.160, 256.300], ["M9", 95.160, 260.300], ["M9", 89.160, 284.300], ["M9", 89.160, 288.300], ["M9", 89.160, 292.300], ["M9", 89.160, 296.300], ["M9", 89.160, 300.300], ["M9", 95.160, 284.300], ["M9", 95.160, 288.300], ["M9", 95.160, 292.300], ["M9", 95.160, 296.300], ["M9", 95.160, 300.300], ["M9", 131.160, 4.300], ["M9", 131.160, 8.300], ["M9", 131.160, 12.300], ["M9", 131.160, 16.300], ["M9", 131.160, 20.300], ["M9", 137.160, 4.300], ["M9", 137.160, 8.300], ["M9", 137.160, 12.300], ["M9", 137.160, 16.300], ["M9", 137.160, 20.300], ["M9", 131.160, 44.300], ["M9", 131.160, 48.300], ["M9", 131.160, 52.300], ["M9", 131.160, 56.300], ["M9", 131.160, 60.300], ["M9", 137.160, 44.300], ["M9", 137.160, 48.300], ["M9", 137.160, 52.300], ["M9", 137.160, 56.300], ["M9", 137.160, 60.300], ["M9", 131.160, 84.300], ["M9", 131.160, 88.300], ["M9", 131.160, 92.300], ["M9", 131.160, 96.300], ["M9", 131.160, 100.300], ["M9", 137.160, 84.300], ["M9", 137.160, 88.300], ["M9", 137.160, 92.300], ["M9", 137.160, 96.300], ["M9", 137.160, 100.300], ["M9", 131.160, 124.300], ["M9", 131.160, 128.300], ["M9", 131.160, 132.300], ["M9", 131.160, 136.300], ["M9", 131.160, 140.300], ["M9", 137.160, 124.300], ["M9", 137.160, 128.300], ["M9", 137.160, 132.300], ["M9", 137.160, 136.300], ["M9", 137.160, 140.300], ["M9", 131.160, 164.300], ["M9", 131.160, 168.300], ["M9", 131.160, 172.300], ["M9", 131.160, 176.300], ["M9", 131.160, 180.300], ["M9", 137.160, 164.300], ["M9", 137.160, 168.300], ["M9", 137.160, 172.300], ["M9", 137.160, 176.300], ["M9", 137.160, 180.300], ["M9", 131.160, 204.300], ["M9", 131.160, 208.300], ["M9", 131.160, 212.300], ["M9", 131.160, 216.300], ["M9", 131.160, 220.300], ["M9", 137.160, 204.300], ["M9", 137.160, 208.300], ["M9", 137.160, 212.300], ["M9", 137.160, 216.300], ["M9", 137.160, 220.300], ["M9", 131.160, 244.300], ["M9", 131.160, 248.300], ["M9", 131.160, 252.300], ["M9", 131.160, 256.300], ["M9", 131.160, 260.300], ["M9", 137.160, 244.300], ["M9", 137.160, 248.300], ["M9", 137.160, 252.300], ["M9", 137.160, 256.300], ["M9", 137.160, 260.300], ["M9", 131.160, 284.300], ["M9", 131.160, 288.300], ["M9", 131.160, 292.300], ["M9", 131.160, 296.300], ["M9", 131.160, 300.300], ["M9", 137.160, 284.300], ["M9", 137.160, 288.300], ["M9", 137.160, 292.300], ["M9", 137.160, 296.300], ["M9", 137.160, 300.300], ["M9", 167.160, 4.300], ["M9", 167.160, 8.300], ["M9", 167.160, 12.300], ["M9", 167.160, 16.300], ["M9", 167.160, 20.300], ["M9", 173.160, 4.300], ["M9", 173.160, 8.300], ["M9", 173.160, 12.300], ["M9", 173.160, 16.300], ["M9", 173.160, 20.300], ["M9", 179.160, 4.300], ["M9", 179.160, 8.300], ["M9", 179.160, 12.300], ["M9", 179.160, 16.300], ["M9", 179.160, 20.300], ["M9", 167.160, 44.300], ["M9", 167.160, 48.300], ["M9", 167.160, 52.300], ["M9", 167.160, 56.300], ["M9", 167.160, 60.300], ["M9", 173.160, 44.300], ["M9", 173.160, 48.300], ["M9", 173.160, 52.300], ["M9", 173.160, 56.300], ["M9", 173.160, 60.300], ["M9", 179.160, 44.300], ["M9", 179.160, 48.300], ["M9", 179.160, 52.300], ["M9", 179.160, 56.300], ["M9", 179.160, 60.300], ["M9", 167.160, 84.300], ["M9", 167.160, 88.300], ["M9", 167.160, 92.300], ["M9", 167.160, 96.300], ["M9", 167.160, 100.300], ["M9", 173.160, 84.300], ["M9", 173.160, 88.300], ["M9", 173.160, 92.300], ["M9", 173.160, 96.300], ["M9", 173.160, 100.300], ["M9", 179.160, 84.300], ["M9", 179.160, 88.300], ["M9", 179.160, 92.300], ["M9", 179.160, 96.300], ["M9", 179.160, 100.300], ["M9", 167.160, 124.300], ["M9", 167.160, 128.300], ["M9", 167.160, 132.300], ["M9", 167.160, 136.300], ["M9", 167.160, 140.300], ["M9", 173.160, 124.300], ["M9", 173.160, 128.300], ["M9", 173.160, 132.300], ["M9", 173.160, 136.300], ["M9", 173.160, 140.300], ["M9", 179.160, 124.300], ["M9", 179.160, 128.300], ["M9", 179.160, 132.300], ["M9", 179.160, 136.300], ["M9", 179.160, 140.300], ["M9", 167.160, 164.300], ["M9", 167.160, 168.300], ["M9", 167.160, 172.300], ["M9", 167.160, 176.300], ["M9", 167.160, 180.300], ["M9", 173.160, 164.300], ["M9", 173.160, 168.300], ["M9", 173.160, 172.300], ["M9", 173.160, 176.300], ["M9", 173.160, 180.300], ["M9", 179.160, 164.300], ["M9", 179.160, 168.300], ["M9", 179.160, 172.300], ["M9", 179.160, 176.300], ["M9", 179.160, 180.300], ["M9", 167.160, 204.300], ["M9", 167.160, 208.300], ["M9", 167.160, 212.300], ["M9", 167.160, 216.300], ["M9", 167.160, 220.300], ["M9", 173.160, 204.300], ["M9", 173.160, 208.300], ["M9", 173.160, 212.300], ["M9", 173.160, 216.300], ["M9", 173.160, 220.300], ["M9", 179.160, 204.300], ["M9", 179.160, 208.300], ["M9", 179.160, 212.300], ["M9", 179.160, 216.300], ["M9", 179.160, 220.300], ["M9", 167.160, 244.300], ["M9", 167.160, 248.300], ["M9", 167.160, 252.300], ["M9", 167.160, 256.300], ["M9", 167.160, 260.300], ["M9", 173.160, 244.300], ["M9", 173.160, 248.300], ["M9", 173.160, 252.300], ["M9", 173.160, 256.300], ["M9", 173.160, 260.300], ["M9", 179.160, 244.300], ["M9", 179.160, 248.300], ["M9", 179.160, 252.300], ["M9", 179.160, 256.300], ["M9", 179.160, 260.300], ["M9", 167.160, 284.300], ["M9", 167.160, 288.300], ["M9", 167.160, 292.300], ["M9", 167.160, 296.300], ["M9", 167.160, 300.300], ["M9", 173.160, 284.300], ["M9", 173.160, 288.300], ["M9", 173.160, 292.300], ["M9", 173.160, 296.300], ["M9", 173.160, 300.300], ["M9", 179.160, 284.300], ["M9", 179.160, 288.300], ["M9", 179.160, 292.300], ["M9", 179.160, 296.300], ["M9", 179.160, 300.300], ["M9", 209.160, 4.300], ["M9", 209.160, 8.300], ["M9", 209.160, 12.300], ["M9", 209.160, 16.300], ["M9", 209.160, 20.300], ["M9", 215.160, 4.300], ["M9", 215.160, 8.300], ["M9", 215.160, 12.300], ["M9", 215.160, 16.300], ["M9", 215.160, 20.300], ["M9", 209.160, 44.300], ["M9", 209.160, 48.300], ["M9", 209.160, 52.300], ["M9", 209.160, 56.300], ["M9", 209.160, 60.300], ["M9", 215.160, 44.300], ["M9", 215.160, 48.300], ["M9", 215.160, 52.300], ["M9", 215.160, 56.300], ["M9", 215.160, 60.300], ["M9", 209.160, 84.300], ["M9", 209.160, 88.300], ["M9", 209.160, 92.300], ["M9", 209.160, 96.300], ["M9", 209.160, 100.300], ["M9", 215.160, 84.300], ["M9", 215.160, 88.300], ["M9", 215.160, 92.300], ["M9", 215.160, 96.300], ["M9", 215.160, 100.300], ["M9", 209.160, 124.300], ["M9", 209.160, 128.300], ["M9", 209.160, 132.300], ["M9", 209.160, 136.300], ["M9", 209.160, 140.300], ["M9", 215.160, 124.300], ["M9", 215.160, 128.300], ["M9", 215.160, 132.300], ["M9", 215.160, 136.300], ["M9", 215.160, 140.300], ["M9", 209.160, 164.300], ["M9", 209.160, 168.300], ["M9", 209.160, 172.300], ["M9", 209.160, 176.300], ["M9", 209.160, 180.300], ["M9", 215.160, 164.300], ["M9", 215.160, 168.300], ["M9", 215.160, 172.300], ["M9", 215.160, 176.300], ["M9", 215.160, 180.300], ["M9", 209.160, 204.300], ["M9", 209.160, 208.300], ["M9", 209.160, 212.300], ["M9", 209.160, 216.300], ["M9", 209.160, 220.300], ["M9", 215.160, 204.300], ["M9", 215.160, 208.300], ["M9", 215.160, 212.300], ["M9", 215.160, 216.300], ["M9", 215.160, 220.300], ["M9", 209.160, 244.300], ["M9", 209.160, 248.300], ["M9", 209.160, 252.300], ["M9", 209.160, 256.300], ["M9", 209.160, 260.300], ["M9", 215.160, 244.300], ["M9", 215.160, 248.300], ["M9", 215.160, 252.300], ["M9", 215.160, 256.300], ["M9", 215.160, 260.300], ["M9", 209.160, 284.300], ["M9", 209.160, 288.300], ["M9", 209.160, 292.300], ["M9", 209.160, 296.300], ["M9", 209.160, 300.300], ["M9", 215.160, 284.300], ["M9", 215.160, 288.300], ["M9", 215.160, 292.300], ["M9", 215.160, 296.300], ["M9", 215.160, 300.300]]
sources.VSS = [["M9", 26.160, 24.300], ["M9", 26.160, 28.300], ["M9", 26.160, 32.300], ["M9", 26.160, 36.300], ["M9", 26.160, 40.300], ["M9", 32.160, 24.300], ["M9", 32.160, 28.300], ["M9", 32.160, 32.300], ["M9", 32.160, 36.300], ["M9", 32.160, 40.300], ["M9", 38.160, 24.300], ["M9", 38.160, 28.300], ["M9", 38.160, 32.300], ["M9", 38.160, 36.300], ["M9", 38.160, 40.300], ["M9", 26.160, 64.300], ["M9", 26.160, 68.300], ["M9", 26.160, 72.300], ["M9", 26.160, 76.300], ["M9", 26.160, 80.300], ["M9", 32.160, 64.300], ["M9", 32.160, 68.300], ["M9", 32.160, 72.300], ["M9", 32.160, 76.300], ["M9", 32.160, 80.300], ["M9", 38.160, 64.300], ["M9", 38.160, 68.300], ["M9", 38.160, 72.300], ["M9", 38.160, 76.300], ["M9", 38.160, 80.300], ["M9", 26.160, 104.300], ["M9", 26.160, 108.300], ["M9", 26.160, 112.300], ["M9", 26.160, 116.300], ["M9", 26.160, 120.300], ["M9", 32.160, 104.300], ["M9", 32.160, 108.300], ["M9", 32.160, 112.300], ["M9", 32.160, 116.300], ["M9", 32.160, 120.300], ["M9", 38.160, 104.300], ["M9", 38.160, 108.300], ["M9", 38.160, 112.300], ["M9", 38.160, 116.300], ["M9", 38.160, 120.300], ["M9", 26.160, 144.300], ["M9", 26.160, 148.300], ["M9", 26.160, 152.300], ["M9", 26.160, 156.300], ["M9", 26.160, 160.300], ["M9", 32.160, 144.300], ["M9", 32.160, 148.300], ["M9", 32.160, 152.300], ["M9", 32.160, 156.300], ["M9", 32.160, 160.300], ["M9", 38.160, 144.300], ["M9", 38.160, 148.300], ["M9", 38.160, 152.300], ["M9", 38.160, 156.300], ["M9", 38.160, 160.300], ["M9", 26.160, 184.300], ["M9", 26.160, 188.300], ["M9", 26.160, 192.300], ["M9", 26.160, 196.300], ["M9", 26.160, 200.300], ["M9", 32.160, 184.300], ["M9", 32.160, 188.300], ["M9", 32.160, 192.300], ["M9", 32.160, 196.300], ["M9", 32.160, 200.300], ["M9", 38.160, 184.300], ["M9", 38.160, 188.300], ["M9", 38.160, 192.300], ["M9", 38.160, 196.300], ["M9", 38.160, 200.300], ["M9", 26.160, 224.300], ["M9", 26.160, 228.300], ["M9", 26.160, 232.300], ["M9", 26.160, 236.300], ["M9", 26.160, 240.300], ["M9", 32.160, 224.300], ["M9", 32.160, 228.300], ["M9", 32.160, 232.300], ["M9", 32.160, 236.300], ["M9", 32.160, 240.300], ["M9", 38.160, 224.300], ["M9", 38.160, 228.300], ["M9", 38.160, 232.300], ["M9", 38.160, 236.300], ["M9", 38.160, 240.300], ["M9", 26.160, 264.300], ["M9", 26.160, 268.300], ["M9", 26.160, 272.300], ["M9", 26.160, 276.300], ["M9", 26.160, 280.300], ["M9", 32.160, 264.300], ["M9", 32.160, 268.300], ["M9", 32.160, 272.300], ["M9", 32.160, 276.300], ["M9", 32.160, 280.300], ["M9", 38.160, 264.300], ["M9", 38.160, 268.300], ["M9", 38.160, 272.300], ["M9", 38.160, 276.300], ["M9", 38.160, 280.300], ["M9", 68.160, 24.300], ["M9", 68.160, 28.300], ["M9", 68.160, 32.300], ["M9", 68.160, 36.300], ["M9", 68.160, 40.300], ["M9", 74.160, 24.300], ["M9", 74.160, 28.300], ["M9", 74.160, 32.300], ["M9", 74.160, 36.300], ["M9", 74.160, 40.300], ["M9", 68.160, 64.300], ["M9", 68.160, 68.300], ["M9", 68.160, 72.300], ["M9", 68.160, 76.300], ["M9", 68.160, 80.300], ["M9", 74.160, 64.300], ["M9", 74.160, 68.300], ["M9", 74.160, 72.300], ["M9", 74.160, 76.300], ["M9", 74.160, 80.300], ["M9", 68.160, 104.300], ["M9", 68.160, 108.300], ["M9", 68.160, 112.300], ["M9", 68.160, 116.300], ["M9", 68.160, 120.300], ["M9", 74.160, 104.300], ["M9", 74.160, 108.300], ["M9", 74.160, 112.300], ["M9", 74.160, 116.300], ["M9", 74.160, 120.300], ["M9", 68.160, 144.300], ["M9", 68.160, 148.300], ["M9", 68.160, 152.300], ["M9", 68.160, 156.300], ["M9", 68.160, 160.300], ["M9", 74.160, 144.300], ["M9", 74.160, 148.300], ["M9", 74.160, 152.300], ["M9", 74.160, 156.300], ["M9", 74.160, 160.300], ["M9", 68.160, 184.300], ["M9", 68.160, 188.300], ["M9", 68.160, 192.300], ["M9", 68.160, 196.300], ["M9", 68.160, 200.300], ["M9", 74.160, 184.300], ["M9", 74.160, 188.300], ["M9", 74.160, 192.300], ["M9", 74.160, 196.300], ["M9", 74.160, 200.300], ["M9", 68.160, 224.300], ["M9", 68.160, 228.300], ["M9", 68.160, 232.300], ["M9", 68.160, 236.300], ["M9", 68.160, 240.300], ["M9", 74.160, 224.300], ["M9", 74.160, 228.300], ["M9", 74.160, 232.300], ["M9", 74.160, 236.300], ["M9", 74.160, 240.300], ["M9", 68.160, 264.300], ["M9", 68.160, 268.300], ["M9", 68.160, 272.300], ["M9", 68.160, 276.300], ["M9", 68.160, 280.300], ["M9", 74.160, 264.300], ["M9", 74.160, 268.300], ["M9", 74.160, 272.300], ["M9", 74.160, 276.300], ["M9", 74.160, 280.300], ["M9", 110.160, 24.300], ["M9", 110.160, 28.300], ["M9", 110.160, 32.300], ["M9", 110.160, 36.300], ["M9", 110.160, 40.300], ["M9", 116.160, 24.300], ["M9", 116.160, 28.300], ["M9", 116.160, 32.300], ["M9", 116.160, 36.300], ["M9", 116.160, 40.300], ["M9", 110.160, 64.300], ["M9", 110.160, 68.300], ["M9", 110.160, 72.300], ["M9", 110.160, 76.300], ["M9", 110.160, 80.300], ["M9", 116.160, 64.300], ["M9", 116.160, 68.300], ["M9", 116.160, 72.300], ["M9", 116.160, 76.300], ["M9", 116.160, 80.300], ["M9", 110.160, 104.300], ["M9", 110.160, 108.300], ["M9", 110.160, 112.300], ["M9", 110.160, 116.300], ["M9", 110.160, 120.300], ["M9", 116.160, 104.300], ["M9", 116.160, 108.300], ["M9", 116.160, 112.300], ["M9", 116.160, 116.300], ["M9", 116.160, 120.300], ["M9", 110.160, 144.300], ["M9", 110.160, 148.300], ["M9", 110.160, 152.300], ["M9", 110.160, 156.300], ["M9", 110.160, 160.300], ["M9", 116.160, 144.300], ["M9", 116.160, 148.300], ["M9", 116.160, 152.300], ["M9", 116.160, 156.300], ["M9", 116.160, 160.300], ["M9", 110.160, 184.300], ["M9", 110.160, 188.300], ["M9", 110.160, 192.300], ["M9", 110.160, 196.300], ["M9", 110.160, 200.300], ["M9", 116.160, 184.300], ["M9", 116.160, 188.300], ["M9", 116.160, 192.300], ["M9", 116.160, 196.300], ["M9", 116.160, 200.300], ["M9", 110.160, 224.300], ["M9", 110.160, 228.300], ["M9", 110.160, 232.300], ["M9", 110.160, 236.300], ["M9", 110.160, 240.300], ["M9", 116.160, 224.300], ["M9", 116.160, 228.300], ["M9", 116.160, 232.300], ["M9", 116.160, 236.300], ["M9", 116.160, 240.300], ["M9", 110.160, 264.300], ["M9", 110.160, 268.300], ["M9", 110.160, 272.300], ["M9", 110.160, 276.300], ["M9", 110.160, 280.300], ["M9", 116.160, 264.300], ["M9", 116.160, 268.300], ["M9", 116.160, 272.300], ["M9", 116.160, 276.300], ["M9", 116.160, 280.300], ["M9", 146.160, 24.300], ["M9", 146.160, 28.300], ["M9", 146.160, 32.300], ["M9", 146.160, 36.300], ["M9", 146.160, 40.300], ["M9", 152.160, 24.300], ["M9", 152.160, 28.300], ["M9", 152.160, 32.300], ["M9", 152.160, 36.300], ["M9", 152.160, 40.300], ["M9", 158.160, 24.300], ["M9", 158.160, 28.300], ["M9", 158.160, 32.300], ["M9", 158.160, 36.300], ["M9", 158.160, 40.300], ["M9", 146.160, 64.300], ["M9", 146.160, 68.300], ["M9", 146.160, 72.300], ["M9", 146.160, 76.300], ["M9", 146.160, 80.300], ["M9", 152.160, 64.300], ["M9", 152.160, 68.300], ["M9", 152.160, 72.300], ["M9", 152.160, 76.300], ["M9", 152.160, 80.300], ["M9", 158.160, 64.300], ["M9", 158.160, 68.300], ["M9", 158.160, 72.300], ["M9", 158.160, 76.300], ["M9", 158.160, 80.300], ["M9", 146.160, 104.300], ["M9", 146.160, 108.300], ["M9", 146.160, 112.300], ["M9", 146.160, 116.300], ["M9", 146.160, 120.300], ["M9", 152.160, 104.300], ["M9", 152.160, 108.300], ["M9", 152.160, 112.300], ["M9", 152.160, 116.300], ["M9", 152.160, 120.300], ["M9", 158.160, 104.300], ["M9", 158.160, 108.300], ["M9", 158.160, 112.300], ["M9", 158.160, 116.300], ["M9", 158.160, 120.300], ["M9", 146.160, 144.300], ["M9", 146.160, 148.300], ["M9", 146.160, 152.300], ["M9", 146.160, 156.300], ["M9", 146.160, 160.300], ["M9", 152.160, 144.300], ["M9", 152.160, 148.300], ["M9", 152.160, 152.300], ["M9", 152.160, 156.300], ["M9", 152.160, 160.300], ["M9", 158.160, 144.300], ["M9", 158.160, 148.300], ["M9", 158.160, 152.300], ["M9", 158.160, 156.300], ["M9", 158.160, 160.300], ["M9", 146.160, 184.300], ["M9", 146.160, 188.300], ["M9", 146.160, 192.300], ["M9", 146.160, 196.300], ["M9", 146.160, 200.300], ["M9", 152.160, 184.300], ["M9", 152.160, 188.300], ["M9", 152.160, 192.300], ["M9", 152.160, 196.300], ["M9", 152.160, 200.300], ["M9", 158.160, 184.300], ["M9", 158.160, 188.300], ["M9", 158.160, 192.300], ["M9", 158.160, 196.300], ["M9", 158.160, 200.300], ["M9", 146.160, 224.300], ["M9", 146.160, 228.300], ["M9", 146.160, 232.300], ["M9", 146.160, 236.300], ["M9", 146.160, 240.300], ["M9", 152.160, 224.300], ["M9", 152.160, 228.300], ["M9", 152.160, 232.300], ["M9", 152.160, 236.300], ["M9", 152.160, 240.300], ["M9", 158.160, 224.300], ["M9", 158.160, 228.300], ["M9", 158.160, 232.300], ["M9", 158.160, 236.300], ["M9", 158.160, 240.300], ["M9", 146.160, 264.300], ["M9", 146.160, 268.300], ["M9", 146.160, 272.300], ["M9", 146.160, 276.300], ["M9", 146.160, 280.300], ["M9", 152.160, 264.300], ["M9", 152.160, 268.300], ["M9", 152.160, 272.300], ["M9", 152.160, 276.300], ["M9", 152.160, 280.300], ["M9", 158.160, 264.300], ["M9", 158.160, 268.300], ["M9", 158.160, 272.300], ["M9", 158.160, 276.300], ["M9", 158.160, 280.300], ["M9", 188.160, 24.300], ["M9", 188.160, 28.300], ["M9", 188.160, 32.300], ["M9", 188.160, 36.300], ["M9", 188.160, 40.300], ["M9", 194.160, 24.300], ["M9", 194.160, 28.300], ["M9", 194.160, 32.300], ["M9", 194.160, 36.300], ["M9", 194.160, 40.300], ["M9", 188.160, 64.300], ["M9", 188.160, 68.300], ["M9", 188.160, 72.300], ["M9", 188.160, 76.300], ["M9", 188.160, 80.300], ["M9", 194.160, 64.300], ["M9", 194.160, 68.300], ["M9", 194.160, 72.300], ["M9", 194.160, 76.300], ["M9", 194.160, 80.300], ["M9", 188.160, 104.300], ["M9", 188.160, 108.300], ["M9", 188.160, 112.300], ["M9", 188.160, 116.300], ["M9", 188.160, 120.300], ["M9", 194.160, 104.300], ["M9", 194.160, 108.300], ["M9", 194.160, 112.300], ["M9", 194.160, 116.300], ["M9", 194.160, 120.300], ["M9", 188.160, 144.300], ["M9", 188.160, 148.300], ["M9", 188.160, 152.300], ["M9", 188.160, 156.300], ["M9", 188.160, 160.300], ["M9", 194.160, 144.300], ["M9", 194.160, 148.300], ["M9", 194.160, 152.300], ["M9", 194.160, 156.300], ["M9", 194.160, 160.300], ["M9", 188.160, 184.300], ["M9", 188.160, 188.300], ["M9", 188.160, 192.300], ["M9", 188.160, 196.300], ["M9", 188.160, 200.300], ["M9", 194.160, 184.300], ["M9", 194.160, 188.300], ["M9", 194.160, 192.300], ["M9", 194.160, 196.300], ["M9", 194.160, 200.300], ["M9", 188.160, 224.300], ["M9", 188.160, 228.300], ["M9", 188.160, 232.300], ["M9", 188.160, 236.300], ["M9", 188.160, 240.300], ["M9", 194.160, 224.300], ["M9", 194.160, 228.300], ["M9", 194.160, 232.300], ["M9", 194.160, 236.300], ["M9", 194.160, 240.300], ["M9", 188.160, 264.300], ["M9", 188.160, 268.300], ["M9", 188.160, 272.300], ["M9", 188.160, 276.300], ["M9", 188.160, 280.300], ["M9", 194.160, 264.300], ["M9", 194.160, 268.300], ["M9", 194.160, 272.300], ["M9", 194.160, 276.300], ["M9", 194.160, 280.300]]
