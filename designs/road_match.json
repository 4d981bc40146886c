{
  "top": "road_match",
  "files": [
    "rtl/clock_gate.v",
    "rtl/road_match_slot.v",
    "rtl/road_match_select.v",
    "rtl/road_match_group.v",
    "rtl/road_match.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "falzarego_am_tb",
    "files": [
      "rtl/bit_synchronizer.v",
      "rtl/reset_synchronizer.v",
      "rtl/sram_512x32.v",
      "rtl/bank_collar.v",
      "rtl/mbist_controller.v",
      "rtl/register_file.v",
      "rtl/ahb_slave.v",
      "rtl/side_read.v",
      "rtl/pattern_store.v",
      "rtl/cluster_ingest.v",
      "rtl/ghost_filter.v",
      "rtl/survivor_queue.v",
      "rtl/road_output.v",
      "rtl/falzarego_am.v",
      "tb/sram_fault.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/falzarego_am_model.sv",
      "tb/falzarego_am_stimulus.sv",
      "tb/falzarego_am_tb.sv"
    ],
    "inc": [
      "tb",
      "model",
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_road_match_0",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=latency",
      "+test=slots"
    ]
  },
  "spec": "doc/road_match.rst",
  "model": "model/falzarego_am_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/road_match/settings.tcl",
    "sdc": [
      "constraints/road_match_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
