# Idle power: the power check on the stretch of the workload run with no frame traffic,
# from 140 ns after the last non-idle lane word or ring beat (38,757 ns) to 48 ns before the
# run ends (40,298 ns), as make idle-window prints them for the simulator's run of the
# workload. Only the register reads that check the counters go on there. Run with
# --only power and an --out of its own (make idle-power).
include = "signoff/ttsw_slice.toml"

[power]
from_ns = 38900
to_ns = 40250
