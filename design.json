{
  "top": "roraima_vpu",
  "files": [
    "rtl/vpu_sync.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_sram_256x128.sv",
    "rtl/vpu_sram_256x64.sv",
    "rtl/vpu_sram_128x64.sv",
    "rtl/vpu_bf16_mul.sv",
    "rtl/vpu_bf16_add.sv",
    "rtl/vpu_squarer.sv",
    "rtl/vpu_score_convert.sv",
    "rtl/vpu_exp2.sv",
    "rtl/vpu_reduce_tree.sv",
    "rtl/vpu_accumulator.sv",
    "rtl/vpu_scalar_multiplier.sv",
    "rtl/vpu_scalar_normalize.sv",
    "rtl/vpu_scalar_rsqrt.sv",
    "rtl/vpu_scalar_reciprocal.sv",
    "rtl/vpu_scalar_advance.sv",
    "rtl/vpu_scalar_unit.sv",
    "rtl/vpu_ahb_slave.sv",
    "rtl/vpu_cdc_bridge.sv",
    "rtl/vpu_csr.sv",
    "rtl/vpu_host.sv",
    "rtl/vpu_in_stage.sv",
    "rtl/vpu_desc_queue.sv",
    "rtl/vpu_rope_slot.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_softmax_state.sv",
    "rtl/vpu_out_stage.sv",
    "rtl/vpu_scalar_out.sv",
    "rtl/vpu_sequencer.sv",
    "rtl/roraima_vpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "roraima_vpu_tb",
    "files": [
      "tb/roraima_vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rmsnorm",
      "+test=rope",
      "+test=softmax",
      "+test=bad_desc",
      "+test=out_stall",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +in_stall=60 +desc_stall=10 +out_stall=60 +scal_stall=80",
      "+test=concurrent",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=loop",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vpu.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/roraima_vpu.func.sdc",
      "constraints/roraima_vpu.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
