{
  "top": "acl_slice",
  "files": [
    "rtl/slice/acl_cmp_array.v",
    "rtl/slice/acl_key_pipe.v",
    "rtl/slice/acl_prio_enc.v",
    "rtl/slice/acl_row_merge.v",
    "rtl/slice/acl_slice.v",
    "rtl/slice/acl_slice_ctrl.v",
    "rtl/slice/acl_sram.v",
    "rtl/lib/acl_clock_gate.v"
  ],
  "inc": [
    "rtl/lib"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_engine_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/engine/acl_apb_regs.v",
      "rtl/engine/acl_engine.v",
      "rtl/engine/acl_key_queue.v",
      "rtl/engine/acl_pass_ctrl.v",
      "rtl/engine/acl_result_merge.v",
      "rtl/engine/acl_result_queue.v",
      "rtl/engine/acl_spine.v",
      "rtl/engine/acl_tag_relay.v",
      "rtl/engine/acl_write_cdc.v",
      "rtl/lib/acl_reset_sync.v",
      "rtl/lib/acl_sync2.v",
      "tb/models/fakeram7_64x256.v",
      "tb/acl_engine_tb.v"
    ],
    "inc": [
      "rtl/lib"
    ],
    "data": [
      "tests/cases"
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
  "model": "model/acl_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_slice/config.mk",
    "sdc": [
      "constraints/acl_slice_func.sdc"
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
