{
  "top": "parisol_cmp",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/async_fifo.sv",
    "rtl/box_averager.sv",
    "rtl/thumbnail_writer.sv",
    "rtl/stream_front_end.sv",
    "rtl/bank_port.sv",
    "rtl/search_lane.sv",
    "rtl/offset_selector.sv",
    "rtl/pair_aligner.sv",
    "rtl/pyramid_csa_tree.sv",
    "rtl/pyramid_downsample.sv",
    "rtl/pyramid_evaluator.sv",
    "rtl/pyramid_lane.sv",
    "rtl/pyramid_multiplier.sv",
    "rtl/pyramid_pixel_split.sv",
    "rtl/pyramid_scan.sv",
    "rtl/pyramid_score.sv",
    "rtl/pyramid_select_four.sv",
    "rtl/pyramid_select.sv",
    "rtl/pyramid_square_rows.sv",
    "rtl/pyramid_window_bank.sv",
    "rtl/pyramid_statistics.sv",
    "rtl/message_counter.sv",
    "rtl/message_receiver.sv",
    "rtl/message_sender.sv",
    "rtl/message_unit.sv",
    "rtl/analysis_sequencer.sv",
    "rtl/parisol_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.12,
      "target_ns": 12.12
    },
    {
      "port": "pix_clk",
      "period_ns": 13.47,
      "target_ns": 13.47
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "parisol_cmp_tb",
    "files": [
      "model/parisol_arith_pkg.sv",
      "model/parisol_model_pkg.sv",
      "tb/parisol_stimulus_pkg.sv",
      "tb/parisol_cmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 400,
    "plusargs": [
      "+test=workload",
      "+test=uhd",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ring",
      "+test=stall",
      "+test=midstall",
      "+test=config",
      "+test=frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/parisol_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
