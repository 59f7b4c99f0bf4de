{
  "top": "mgt",
  "files": [
    "rtl/mgt_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/config_decoder.sv",
    "rtl/first_set_pick.sv",
    "rtl/group_bank.sv",
    "rtl/init_sequencer.sv",
    "rtl/level_mirror.sv",
    "rtl/link_status_sync.sv",
    "rtl/load_quantizer.sv",
    "rtl/lookup_ingress.sv",
    "rtl/mask_output.sv",
    "rtl/mgt.sv",
    "rtl/pass_sequencer.sv",
    "rtl/pick_merge.sv",
    "rtl/reach_ram.sv",
    "rtl/request_crossbar.sv",
    "rtl/request_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/resolver.sv",
    "rtl/resolver_partition.sv",
    "rtl/return_crossbar.sv",
    "rtl/row_staging.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "link_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mgt_tb",
    "files": [
      "tb/mgt_model.sv",
      "tb/mgt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=groups",
      "+test=conflicts",
      "+test=config",
      "+test=levels",
      "+test=links",
      "+test=link_reset",
      "+test=core_reset",
      "+test=malformed",
      "+test=backpressure",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mgt_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "resolver_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mgt/config.mk",
    "sdc": [
      "constraints/mgt.func.sdc"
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
