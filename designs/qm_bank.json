{
  "top": "qm_bank",
  "files": [
    "rtl/common/qm_pkg.sv",
    "rtl/common/qm_*.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "revati_qm_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/models/qm_sram_fault_pkg.sv",
      "tb/qm_tb_*.sv",
      "tb/revati_qm_tb.sv"
    ],
    "instance": "dut.u_bank0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/qm_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "System-level Exploration of Queuing Management Schemes for Input Queue Packet Switches"
    ]
  }
}
