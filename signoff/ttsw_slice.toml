# Sign-off configuration of release 1.0, the frozen design, built in build/frozen
include = "signoff/ttsw_slice_common.toml"
design = "design.json"

[files]
synth = "build/frozen/synth/ttsw_slice.v"
def = "build/frozen/final/ttsw_slice.def"
gds = "build/frozen/final/ttsw_slice.gds"
