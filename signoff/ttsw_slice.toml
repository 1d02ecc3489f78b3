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

[[mode]]
name = "shift"
sdc = ["constraints/ttsw_slice_shift.sdc"]

# Scan is stitched after placement; the RTL only reserves the ports.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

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
