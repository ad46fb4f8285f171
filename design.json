{
  "top": "ptd_top",
  "files": [
    "rtl/ptd_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/ring_node.sv",
    "rtl/sc_booth_recoder.sv",
    "rtl/sc_prefix_adder.sv",
    "rtl/sc_multiplier.sv",
    "rtl/sc_pair_align.sv",
    "rtl/sc_derotate.sv",
    "rtl/sc_cmult.sv",
    "rtl/sc_combiner.sv",
    "rtl/sc_slicer.sv",
    "rtl/sc_lms.sv",
    "rtl/sc_cpr.sv",
    "rtl/sc_ted.sv",
    "rtl/sc_regs.sv",
    "rtl/ptd_sc.sv",
    "rtl/sram_2clk_128x64.sv",
    "rtl/top_clock.sv",
    "rtl/top_reset.sv",
    "rtl/top_regs.sv",
    "rtl/top_align.sv",
    "rtl/top_readout.sv",
    "rtl/top_packer.sv",
    "rtl/ptd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "rx_clk_f", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "rx_clk_h", "period_ns": 1.8824, "target_ns": 1.8824},
    {"port": "host_clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "scan_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ptd_tb",
    "files": ["tb/ptd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=ratechange",
      "+test=ratecarrier",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=tready",
      "+test=frames",
      "+test=disturb",
      "+test=latency_ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ptd_model.py",
  "macros": ["fakeregfile_128x64", "ptd_sc"],
  "platform": "asap7",
  "flow": {"config": "flow/ptd_top/config.mk", "sdc": ["constraints/ptd_top_full.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
