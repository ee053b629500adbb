{
  "top": "burwell_vd",
  "files": [
    "rtl/bvd_sync.sv",
    "rtl/bvd_reset_sync.sv",
    "rtl/bvd_clock_gate.sv",
    "rtl/bvd_sram_256x32.sv",
    "rtl/bvd_sram_512x32.sv",
    "rtl/bvd_symbol_metric.sv",
    "rtl/bvd_branch_metric.sv",
    "rtl/bvd_acs_unit.sv",
    "rtl/bvd_acs_array.sv",
    "rtl/bvd_align_monitor.sv",
    "rtl/bvd_traceback.sv",
    "rtl/bvd_pt_delay.sv",
    "rtl/bvd_output.sv",
    "rtl/bvd_ring_node.sv",
    "rtl/burwell_vd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burwell_vd_tb",
    "files": [
      "tb/burwell_vd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=remerge",
      "+test=gaps",
      "+test=resets",
      "+test=status_reset",
      "+test=registers",
      "+test=monitor",
      "+test=rotations",
      "+test=erasures",
      "+test=sticky",
      "+test=switch_write",
      "+test=switch_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/burwell_vd.func.sdc"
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
