# Partition sources, package first

SC_SOURCES := ptd_pkg.sv cdc_sync.sv clock_gate.sv ring_node.sv sc_booth_recoder.sv sc_prefix_adder.sv \
  sc_multiplier.sv sc_pair_align.sv sc_derotate.sv sc_cmult.sv sc_combiner.sv sc_slicer.sv sc_lms.sv \
  sc_cpr.sv sc_ted.sv sc_regs.sv ptd_sc.sv
