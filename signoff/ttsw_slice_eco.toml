# Sign-off configuration of release 1.1: release 1.0 with the functional ECO of
# eco/release_1_1.patch, applied by make to a copy of the sources in build/source
include = "signoff/ttsw_slice_common.toml"
design = "build/source/design.json"

[files]
synth = "build/synth/ttsw_slice.v"
def = "build/final/ttsw_slice.def"
gds = "build/final/ttsw_slice.gds"

# The ECO places and routes its netlist again inside release 1.0's die, with the same
# pins on the same edges.
[frozen]
start = "build/frozen/final/ttsw_slice.def"
keep = ["pins", "pin_order", "outline"]
reason = "a functional ECO is placed and routed again in the frozen outline, pin shapes and pin order of release 1.0"

# Targets of the ECO
# The deepest receive FIFO level that the worst-case run reads stays within the plan's
# bound (Receive handshakes: 9 entries on a lane whose hand a refused page emptied).
[[goal]]
figure = "bench_rx_fifo_peak"
max = 9
