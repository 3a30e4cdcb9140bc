{
  "top": "cobar_mob",
  "files": [
    "rtl/mob_clock_gate.sv",
    "rtl/mob_rf_32x46.sv",
    "rtl/mob_rf_64x64.sv",
    "rtl/mob_mbist.sv",
    "rtl/mob_csr.sv",
    "rtl/mob_cq.sv",
    "rtl/mob_addr_xbar.sv",
    "rtl/mob_bank.sv",
    "rtl/mob_data_xbar.sv",
    "rtl/mob_drain.sv",
    "rtl/mob_replay.sv",
    "rtl/mob_seq_if.sv",
    "rtl/cobar_mob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cobar_mob_tb",
    "files": [
      "tb/mob_ref_model.sv",
      "tb/cobar_mob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=directed_order",
      "+test=directed_drain +rf_fault=u_cq3.u_rf_data0 +rf_fault_word=0 +rf_fault_bit=0",
      "+test=directed_flush",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets",
      "+test=axi",
      "+test=bist",
      "+test=bist_fault +rf_fault=u_cq2.u_rf_data1 +rf_fault_word=7 +rf_fault_bit=13 +bist_fail_bit=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mob_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cobar_mob_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
