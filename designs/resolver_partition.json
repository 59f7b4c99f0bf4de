{
  "top": "resolver_partition",
  "files": [
    "rtl/mgt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/first_set_pick.sv",
    "rtl/level_mirror.sv",
    "rtl/pass_sequencer.sv",
    "rtl/pick_merge.sv",
    "rtl/reach_ram.sv",
    "rtl/request_queue.sv",
    "rtl/resolver.sv",
    "rtl/row_staging.sv",
    "rtl/resolver_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mgt_tb",
    "files": [
      "rtl/bank_arbiter.sv",
      "rtl/config_decoder.sv",
      "rtl/group_bank.sv",
      "rtl/init_sequencer.sv",
      "rtl/link_status_sync.sv",
      "rtl/load_quantizer.sv",
      "rtl/lookup_ingress.sv",
      "rtl/mask_output.sv",
      "rtl/mgt.sv",
      "rtl/request_crossbar.sv",
      "rtl/reset_sync.sv",
      "rtl/return_crossbar.sv",
      "rtl/sync_bit.sv",
      "tb/mgt_model.sv",
      "tb/mgt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mgt_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/resolver_partition/config.mk",
    "sdc": [
      "constraints/resolver_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
