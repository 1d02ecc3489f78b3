{
  "top": "ttsw_slice",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.066667, "target_ns": 1.066667},
    {"port": "lane0_rx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "lane1_rx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "lane2_rx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "lane3_rx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hclk_rst_n", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "lane0_rx_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rx_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rx_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ttsw_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ttsw_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ttsw_slice_func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
