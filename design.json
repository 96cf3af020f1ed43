{
  "top": "sas_ecm",
  "files": [
    "rtl/sas_ecm.v",
    "rtl/sas_ecm_arbiter.v",
    "rtl/sas_ecm_axi_slave.v",
    "rtl/sas_ecm_clock_gate.v",
    "rtl/sas_ecm_cm.v",
    "rtl/sas_ecm_conn_table.v",
    "rtl/sas_ecm_datapath.v",
    "rtl/sas_ecm_key_compare.v",
    "rtl/sas_ecm_open_ingress.v",
    "rtl/sas_ecm_passthru.v",
    "rtl/sas_ecm_regfile.v",
    "rtl/sas_ecm_reset_seq.v",
    "rtl/sas_ecm_reset_sync.v",
    "rtl/sas_ecm_rmb.v",
    "rtl/sas_ecm_rmb_drain.v",
    "rtl/sas_ecm_rmb_queue.v",
    "rtl/sas_ecm_rmb_sram.v",
    "rtl/sas_ecm_tracker.v",
    "rtl/sas_ecm_xbar_segment.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sas_ecm_tb",
    "files": [
      "tb/sas_ecm_model.sv",
      "tb/sas_ecm_phy.sv",
      "tb/sas_ecm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "LAYOUT_REVISION=8'h40"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=contention +seed=3",
      "+test=pathway +seed=4",
      "+test=ratematch +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=random +seed=1",
      "+test=crossing +seed=9",
      "+test=saturate +seed=10",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sas_ecm_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
