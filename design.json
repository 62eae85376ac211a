{
  "top": "seriema_voq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/voq_weight.sv",
    "rtl/voq_entry.sv",
    "rtl/voq_table.sv",
    "rtl/voq_arb_node.sv",
    "rtl/voq_arbiter.sv",
    "rtl/voq_ingress.sv",
    "rtl/voq_free_list.sv",
    "rtl/voq_dequeue.sv",
    "rtl/voq_grant_log.sv",
    "rtl/voq_egress.sv",
    "rtl/voq_port.sv",
    "rtl/col_code_reg.sv",
    "rtl/core_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/seriema_voq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 4.444, "target_ns": 4.444}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "seriema_voq_tb",
    "files": ["model/seriema_voq_model.sv", "tb/seriema_voq_tb_pkg.sv", "tb/seriema_voq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle_latency +seed=2",
      "+test=weight_zero +seed=3",
      "+test=back_to_back +seed=4",
      "+test=sparse_feed +seed=5",
      "+test=credits +seed=6",
      "+test=extremes +seed=7",
      "+test=core_reset +seed=8",
      "+test=bus_reset +seed=9",
      "+test=registers +seed=10",
      "+test=tie_classes +seed=11",
      "+test=tie_resets +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/seriema_voq_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Yi, Wang, Chen and Li, Interleaving coded multi-threshold scheduling algorithm, Journal of Software 20(8), 2009"]}
}
