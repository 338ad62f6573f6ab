{
  "top": "acn",
  "files": [
    "build/port_disable/rtl/acn_clock_gate.sv",
    "build/port_disable/rtl/acn_sram_128x64.sv",
    "build/port_disable/rtl/acn_req_port.sv",
    "build/port_disable/rtl/acn_xbar.sv",
    "build/port_disable/rtl/acn_coalesce.sv",
    "build/port_disable/rtl/acn_update.sv",
    "build/port_disable/rtl/acn_record_fifo.sv",
    "build/port_disable/rtl/acn_bank.sv",
    "build/port_disable/rtl/acn_ntf_queue.sv",
    "build/port_disable/rtl/acn_ctrl.sv",
    "build/port_disable/rtl/acn_stats.sv",
    "build/port_disable/rtl/acn_csr.sv",
    "build/port_disable/rtl/acn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "acn_tb",
    "files": [
      "build/port_disable/model/acn_model.sv",
      "build/port_disable/tb/acn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sameset",
      "+test=threshold",
      "+test=merge,contention",
      "+test=flush,port_words",
      "+test=enable,port_edges,port_all",
      "+test=core_reset,port_core_reset,walk_flush",
      "+test=cfg_reset,port_cfg_reset",
      "+test=queue_full",
      "+test=errors,port_strobes",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/port_disable/model/acn_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
