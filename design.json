{
  "top": "asw",
  "files": [
    "rtl/asw_clock_gate.sv",
    "rtl/asw_sram_1r1w_128x64.sv",
    "rtl/asw_sram_1rw_256x64.sv",
    "rtl/asw_axil_regs.sv",
    "rtl/asw_job_ctrl.sv",
    "rtl/asw_fetch.sv",
    "rtl/asw_search_ctrl.sv",
    "rtl/asw_bank_xbar.sv",
    "rtl/asw_sad_element.sv",
    "rtl/asw_sad_array.sv",
    "rtl/asw_min_tree.sv",
    "rtl/asw_motion.sv",
    "rtl/asw_vector_store.sv",
    "rtl/asw_extrapolator.sv",
    "rtl/asw_projector.sv",
    "rtl/asw_axi_read.sv",
    "rtl/asw_axi_write.sv",
    "rtl/asw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "lite_clk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "asw_tb",
    "files": [
      "tb/asw_tb.sv",
      "tb/asw_axi_memory.sv",
      "tb/asw_axil_master.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=field_1080p",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=write_backpressure",
      "+test=stall_phases +read_hold",
      "+test=resets",
      "+test=stop",
      "+test=strobes",
      "+test=odd_height",
      "+test=shift",
      "+test=diverging"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/asw_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/asw_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_at_16",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
