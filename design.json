{
  "top": "isq",
  "files": [
    "rtl/isq_reset_sync.sv",
    "rtl/isq_reset_edge.sv",
    "rtl/isq_sync.sv",
    "rtl/isq_clock_gate.sv",
    "rtl/isq_payload_ram.sv",
    "rtl/isq_checkpoint_ram.sv",
    "rtl/isq_ring.sv",
    "rtl/isq_age_compare.sv",
    "rtl/isq_flag_rename.sv",
    "rtl/isq_wakeup.sv",
    "rtl/isq_age_select.sv",
    "rtl/isq_queue.sv",
    "rtl/isq_dispatch.sv",
    "rtl/isq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "isq_tb",
    "files": ["tb/isq_model.sv", "tb/isq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=wakeup",
      "+test=cancel",
      "+test=flush",
      "+test=drain",
      "+test=stall",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/isq_model.sv",
  "macros": ["fakeregfile_32x46", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["200-MHz Superscalar RISC Microprocessor"]}
}
