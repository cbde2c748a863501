{
  "top": "gme_top",
  "files": [
    "rtl/lib/gme_clock_gate.sv",
    "rtl/lib/gme_sram_256x64.sv",
    "rtl/lib/gme_sync.sv",
    "rtl/tile/gme_tile.sv",
    "rtl/tile/gme_tile_chain.sv",
    "rtl/tile/gme_tile_control.sv",
    "rtl/tile/gme_tile_control_split.sv",
    "rtl/tile/gme_tile_lane.sv",
    "rtl/tile/gme_tile_operands.sv",
    "rtl/tile/gme_tile_operands_split.sv",
    "rtl/tile/gme_tile_regfile.sv",
    "rtl/tile/gme_tile_tree.sv",
    "rtl/tile/gme_tile_tree_split.sv",
    "rtl/top/gme_collector.sv",
    "rtl/top/gme_config.sv",
    "rtl/top/gme_corner_turn.sv",
    "rtl/top/gme_estimate_input.sv",
    "rtl/top/gme_event_queue.sv",
    "rtl/top/gme_feed_stage.sv",
    "rtl/top/gme_fifo.sv",
    "rtl/top/gme_gram_buffer.sv",
    "rtl/top/gme_re_fifo.sv",
    "rtl/top/gme_reset.sv",
    "rtl/top/gme_sample_input.sv",
    "rtl/top/gme_sequencer.sv",
    "rtl/top/gme_skid_buffer.sv",
    "rtl/top/gme_stream_output.sv",
    "rtl/top/gme_top.sv"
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
      "tb/gme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=saturation",
      "+test=reset_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/gme_model.py",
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
