# Global routing and repair on its parasitics

source [file join [file dirname [info script]] load_corners.tcl]
set_propagated_clock [all_clocks]

# route signals from M2 and clocks from M4, up to the level's top layer
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose

# repair slew and timing on the routed estimate, then route the changed nets again
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
if {[info exists ::env(SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
} else {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
# Let repair buffers move far enough to reach rows from pins that stand away from any row, such as
# the partitions' north pins at the top.
detailed_placement {*}$::env(PLACE_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair.rpt
global_connect

# report the slack on the final guides
estimate_parasitics -global_routing
puts "global_route: after repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_ODB)
