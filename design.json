{
  "top": "ttsw_slice",
  "files": [
    "rtl/ahb_regs.v",
    "rtl/ahb_regs_bus.v",
    "rtl/ahb_regs_core.v",
    "rtl/ahb_regs_counter.v",
    "rtl/ahb_regs_field.v",
    "rtl/buffer_xbar.v",
    "rtl/cdc_fifo.v",
    "rtl/clock_gate.v",
    "rtl/commit_arb.v",
    "rtl/compression_master.v",
    "rtl/egress_port.v",
    "rtl/egress_port_fifo.v",
    "rtl/egress_port_reader.v",
    "rtl/egress_port_schedule.v",
    "rtl/lane_crc_step.v",
    "rtl/lane_rx.v",
    "rtl/lane_tx.v",
    "rtl/page_alloc.v",
    "rtl/page_alloc_arbiter.v",
    "rtl/reset_sync.v",
    "rtl/ring_port.v",
    "rtl/ring_port_egress.v",
    "rtl/ring_port_fifo.v",
    "rtl/ring_port_ingress.v",
    "rtl/rx_port.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/ttsw_slice.v",
    "rtl/vl_engine.v",
    "rtl/vl_engine_arbiter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "lane0_rx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lane1_rx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lane2_rx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "lane3_rx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "tx_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttsw_tb",
    "files": [
      "model/ttsw_model.sv",
      "tb/ttsw_tb.sv",
      "tb/ICGx1_ASAP7_75t_L.v",
      "tb/AND2x2_ASAP7_75t_R.v",
      "tb/OR2x2_ASAP7_75t_R.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=congestion,window_gate",
      "+test=schedule,tt_ageing,tt_open_window",
      "+test=compression",
      "+test=ring",
      "+test=policing",
      "+test=reset_core",
      "+test=reset_domains,tx_reset_burst",
      "+test=frames,short_bad_frames",
      "+test=registers",
      "+test=tables",
      "+test=worst_case"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ttsw_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ttsw_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}