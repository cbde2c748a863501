{
  "top": "gme_top",
  "files": [
    "build/gme_top_eco/source/rtl/lib/gme_clock_gate.sv",
    "build/gme_top_eco/source/rtl/lib/gme_sram_256x64.sv",
    "build/gme_top_eco/source/rtl/lib/gme_sync.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_chain.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_control.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_control_split.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_lane.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_operands.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_operands_split.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_regfile.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_tree.sv",
    "build/gme_top_eco/source/rtl/tile/gme_tile_tree_split.sv",
    "build/gme_top_eco/source/rtl/top/gme_collector.sv",
    "build/gme_top_eco/source/rtl/top/gme_config.sv",
    "build/gme_top_eco/source/rtl/top/gme_corner_turn.sv",
    "build/gme_top_eco/source/rtl/top/gme_estimate_input.sv",
    "build/gme_top_eco/source/rtl/top/gme_event_queue.sv",
    "build/gme_top_eco/source/rtl/top/gme_feed_stage.sv",
    "build/gme_top_eco/source/rtl/top/gme_fifo.sv",
    "build/gme_top_eco/source/rtl/top/gme_gram_buffer.sv",
    "build/gme_top_eco/source/rtl/top/gme_re_fifo.sv",
    "build/gme_top_eco/source/rtl/top/gme_reset.sv",
    "build/gme_top_eco/source/rtl/top/gme_sample_input.sv",
    "build/gme_top_eco/source/rtl/top/gme_sequencer.sv",
    "build/gme_top_eco/source/rtl/top/gme_skid_buffer.sv",
    "build/gme_top_eco/source/rtl/top/gme_stream_output.sv",
    "build/gme_top_eco/source/rtl/top/gme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gme_top_tb",
    "files": [
      "build/gme_top_eco/source/tb/gme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gme_top_eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=late",
      "+test=reset",
      "+test=framing",
      "+test=slot",
      "+test=slot_resync",
      "+test=extremes",
      "+test=errors",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/gme_top_eco/source/model/gme_model.py",
  "macros": [
    "fakeram_256x64",
    "gme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gme_top/config.mk",
    "sdc": [
      "constraints/gme_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "workload_cycles_per_schedule",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
