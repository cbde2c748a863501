{
  "top": "gme_tile",
  "files": [
    "rtl/lib/gme_clock_gate.sv",
    "rtl/tile/gme_tile.sv",
    "rtl/tile/gme_tile_chain.sv",
    "rtl/tile/gme_tile_control.sv",
    "rtl/tile/gme_tile_control_split.sv",
    "rtl/tile/gme_tile_lane.sv",
    "rtl/tile/gme_tile_operands.sv",
    "rtl/tile/gme_tile_operands_split.sv",
    "rtl/tile/gme_tile_regfile.sv",
    "rtl/tile/gme_tile_tree.sv",
    "rtl/tile/gme_tile_tree_split.sv"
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
    "sync": true
  },
  "bench": {
    "top": "gme_top_tb",
    "files": [
      "rtl/lib/gme_sram_256x64.sv",
      "rtl/lib/gme_sync.sv",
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
      "rtl/top/gme_top.sv",
      "tb/gme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.tiles[0].tile_instance",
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
      "+test=extremes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface_tile.rst",
  "model": "model/gme_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gme_tile/config.mk",
    "sdc": [
      "constraints/gme_tile/flow.sdc"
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
