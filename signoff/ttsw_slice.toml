# Sign-off configuration of the slice as the tree holds it. Releases 1.0 and 1.1 are
# signed off from their own commits (README, Releases).
include = "signoff/ttsw_slice_common.toml"
design = "design.json"

# The layout's folder: make frozen-case points it at a copy whose pin has moved.
[vars]
layout = "build/final"

[files]
synth = "build/synth/ttsw_slice.v"
def = "$layout/ttsw_slice.def"
gds = "$layout/ttsw_slice.gds"

# Release 1.2 is placed and routed again inside release 1.1's die, with the same pins on
# the same edges in the same order. make frozen-reference builds release 1.1's final DEF
# from its commit.
[frozen]
start = "build/release-1.1/build/final/ttsw_slice.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 changes the registers' clocks and mends six faults at the pins, and is placed and routed again in the outline, pin shapes and pin order of release 1.1"

# The deepest receive FIFO level that the worst-case run reads stays within the plan's
# bound (Receive handshakes: 9 entries on a lane whose hand a refused page emptied).
[[goal]]
figure = "bench_rx_fifo_peak"
max = 9

# Power without the SRAMs on the workload at TT (plan, Power): 30% below release 1.1's
# 48.9 mW. The SRAMs' Liberty power is a placeholder, so their part counts toward no goal.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34.0
