{
  "top": "acl_engine",
  "files": [
    "build/eco1/src/rtl/slice/acl_cmp_array.v",
    "build/eco1/src/rtl/slice/acl_key_pipe.v",
    "build/eco1/src/rtl/slice/acl_prio_enc.v",
    "build/eco1/src/rtl/slice/acl_row_merge.v",
    "build/eco1/src/rtl/slice/acl_slice.v",
    "build/eco1/src/rtl/slice/acl_slice_ctrl.v",
    "build/eco1/src/rtl/slice/acl_sram.v",
    "build/eco1/src/rtl/lib/acl_clock_gate.v",
    "build/eco1/src/rtl/engine/acl_apb_regs.v",
    "build/eco1/src/rtl/engine/acl_engine.v",
    "build/eco1/src/rtl/engine/acl_key_queue.v",
    "build/eco1/src/rtl/engine/acl_pass_ctrl.v",
    "build/eco1/src/rtl/engine/acl_result_merge.v",
    "build/eco1/src/rtl/engine/acl_result_queue.v",
    "build/eco1/src/rtl/engine/acl_spine.v",
    "build/eco1/src/rtl/engine/acl_tag_relay.v",
    "build/eco1/src/rtl/engine/acl_write_cdc.v",
    "build/eco1/src/rtl/lib/acl_reset_sync.v",
    "build/eco1/src/rtl/lib/acl_sync2.v"
  ],
  "inc": [
    "build/eco1/src/rtl/lib"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acl_engine_tb",
    "files": [
      "build/eco1/src/tb/models/fakeram7_64x256.v",
      "build/eco1/src/tb/acl_engine_tb.v"
    ],
    "inc": [
      "build/eco1/src/rtl/lib"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=writes",
      "+test=backpressure",
      "+test=rst_main",
      "+test=rst_apb",
      "+test=registers",
      "+test=latency",
      "+test=workload +sram_preload",
      "+test=rmw +sram_preload",
      "+test=winners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/acl_model.py",
  "macros": [
    "fakeram7_64x256",
    "acl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_engine/config.mk",
    "sdc": [
      "constraints/acl_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Speed Packet Classification Architectures",
      "An Efficient Reconfigurable Packet Classification Method Based on Multi-level Association Signal Tree"
    ]
  }
}
