{
  "top": "oqpsk_analyzer",
  "files": [
    "rtl/oqpsk_pkg.sv",
    "rtl/capture.sv",
    "rtl/carrier_loop.sv",
    "rtl/chip_despreader.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/farrow_interp.sv",
    "rtl/gardner_loop.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_rx.sv",
    "rtl/matched_filter.sv",
    "rtl/measure.sv",
    "rtl/oqpsk_analyzer.sv",
    "rtl/readout.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sincos_lut.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_512x32.sv",
    "rtl/sum_accumulator.sv",
    "rtl/symbol_store.sv",
    "rtl/sync_bits.sv",
    "rtl/timing_control.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane0_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "lane1_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "lane2_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "lane3_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oqpsk_analyzer_tb",
    "files": ["tb/oqpsk_model.sv", "tb/oqpsk_pins.sv", "tb/oqpsk_host.sv", "tb/oqpsk_analyzer_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=registers", "+test=zigbee", "+test=zigbee_quarter", "+test=lowrate", "+test=ppm", "+test=carrier", "+test=skew", "+test=deskew", "+test=resets", "+test=stream", "+test=exact"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/oqpsk_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
