{
  "top": "fcb_port",
  "files": [
    "rtl/fcb_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fc_rx_clk",
      "period_ns": 2.29,
      "target_ns": 2.29
    },
    {
      "port": "fc_tx_clk",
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
      "port": "fc_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scupper_fcb_tb",
    "files": [
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fcb_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcb_port.cfg.tcl",
    "sdc": [
      "constraints/fcb_port.func.sdc",
      "constraints/fcb_port.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}