{
  "top": "revati_qm",
  "files": [
    "rtl/common/qm_pkg.sv",
    "rtl/common/qm_*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "revati_qm_tb",
    "files": [
      "tb/models/qm_sram_fault_pkg.sv",
      "tb/qm_tb_*.sv",
      "tb/revati_qm_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=pages",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mbist",
      "+test=mbist_traffic",
      "+test=mbist_fault",
      "+test=allocation",
      "+test=forwarding"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/qm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "qm_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/revati_qm/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_deq_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "System-level Exploration of Queuing Management Schemes for Input Queue Packet Switches"
    ]
  }
}
