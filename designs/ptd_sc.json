{
  "top": "ptd_sc",
  "files": [
    "rtl/ptd_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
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
    "rtl/ptd_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ptd_tb",
    "instance": "dut.u_sc0",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2clk_128x64.sv",
      "rtl/top_clock.sv",
      "rtl/top_reset.sv",
      "rtl/top_regs.sv",
      "rtl/top_align.sv",
      "rtl/top_readout.sv",
      "rtl/top_packer.sv",
      "rtl/ptd_top.sv",
      "tb/ptd_tb.sv"
    ],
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ptd_sc/config.mk", "sdc": ["constraints/ptd_sc_full.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
