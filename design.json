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
    "rtl/pyramid_statistics.sv",
    "rtl/message_unit.sv",
    "rtl/analysis_sequencer.sv",
    "rtl/parisol_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.12, "target_ns": 12.12},
    {"port": "pix_clk", "period_ns": 13.47, "target_ns": 13.47}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "pix_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
