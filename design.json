{
  "top": "acn",
  "files": [
    "rtl/acn_clock_gate.sv",
    "rtl/acn_sram_128x64.sv",
    "rtl/acn_req_port.sv",
    "rtl/acn_xbar.sv",
    "rtl/acn_coalesce.sv",
    "rtl/acn_update.sv",
    "rtl/acn_record_fifo.sv",
    "rtl/acn_bank.sv",
    "rtl/acn_ntf_queue.sv",
    "rtl/acn_ctrl.sv",
    "rtl/acn_stats.sv",
    "rtl/acn_csr.sv",
    "rtl/acn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "acn_tb",
    "files": ["model/acn_model.sv", "tb/acn_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sameset",
      "+test=threshold",
      "+test=merge,contention",
      "+test=flush",
      "+test=enable",
      "+test=core_reset,walk_flush",
      "+test=cfg_reset",
      "+test=queue_full",
      "+test=errors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acn_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
