{
  "top": "scupper_fcb",
  "files": [
    "rtl/fcb_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fc_rx_clk_0",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_0",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_rx_clk_1",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_1",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_rx_clk_2",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_2",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_rx_clk_3",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_3",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_rx_clk_4",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_4",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_rx_clk_5",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_5",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_rx_clk_6",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_6",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_rx_clk_7",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk_7",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fc_rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scupper_fcb_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overdrive,command_stream",
      "+test=resets,eof_reset",
      "+test=errors,os_pairs,sof_pairs",
      "+test=credits",
      "+test=aborts,tag_busy",
      "+test=config",
      "+test=stall,held_commands,held_errors",
      "+test=collide",
      "+test=fifo",
      "+test=restart",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fcb_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fcb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scupper_fcb.cfg.tcl",
    "sdc": [
      "constraints/scupper_fcb.func.sdc",
      "constraints/scupper_fcb.shift.sdc"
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