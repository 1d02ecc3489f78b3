# Marchena-TTSW switch slice, the specification's limits (one flat level)

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5 }

# Clock uncertainty, both modes
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["lane*_rx_clk", "tx_clk", "lane*_tx_fwd"]
uncertainty_ns = [0.01, 0.09]

[[timing.clock]]
name = ["hclk"]
uncertainty_ns = [0.01, 0.12]

# Functional periods
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.066667

[[timing.clock]]
name = ["lane*_rx_clk", "tx_clk", "lane*_tx_fwd"]
modes = ["func"]
period_ns = 3.2

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0

# Scan shift, every domain at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# Receive lanes, source-synchronous on each lane clock
[[timing.port]]
name = ["lane*_rx_data", "lane*_rx_ctrl"]
modes = ["func"]
input_ns = [1.2, 1.7]
against = "pin"
load_ff = 5

# Transmit lanes, against the forwarded clock at its pin
[[timing.port]]
name = ["lane*_tx_data", "lane*_tx_ctrl"]
modes = ["func"]
output_ns = [-1.2, 1.2]
against = "pin"
load_ff = 5

# Ring, on core_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]

# Chip time base, on core_clk
[[timing.port]]
name = ["sync_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]

# AHB-Lite, on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.6]

# Tester, in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Line rate on every lane, from the testbench's sustained workload
[[goal]]
figure = "bench_line_rate_pct"
min = 100

# Outline at RTL freeze: cells and SRAMs at 56% starting utilization, 1.4:1, with the
# core margin, about 66,840 um2
[[goal]]
figure = "die_area_um2"
max = 67000
