{
  "top": "falzarego_am",
  "files": [
    "rtl/clock_gate.v",
    "rtl/bit_synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_512x32.v",
    "rtl/road_match_slot.v",
    "rtl/road_match_select.v",
    "rtl/road_match_group.v",
    "rtl/road_match.v",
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
    "rtl/falzarego_am.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "HCLK",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "falzarego_am_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=registers",
      "+test=edges",
      "+test=backpressure",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=disable",
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/falzarego_am_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "road_match"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/falzarego_am/settings.tcl",
    "sdc": [
      "constraints/falzarego_am_func.sdc"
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
