# Hold repair in another mode

# The flow repairs in the full-rate mode. Shift mode keeps a minimum input delay of 0 against the
# scan clock, so the input paths get their hold repair here, against that mode's constraints.
set ::env(FLOW_SDC) $::env(HOLD_SDC)
source [file join [file dirname [info script]] load_corners.tcl]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement
puts "repair: hold in [file tail $::env(HOLD_SDC)] before"
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
# the paths between a partition's two clock trees, at a margin of their own (flow/scripts/cross_hold.tcl)
if {[info exists ::env(CROSS_HOLD_MARGIN)]} {
  source [file join [file dirname [info script]] cross_hold.tcl]
  puts "repair: [repair_cross_hold $::env(CROSS_HOLD_MARGIN) $::env(CROSS_HOLD_STEPS) $::env(CROSS_HOLD_BUFFER)] buffers between the clock trees"
}
# Let repair buffers move far enough to reach rows from pins that stand away from any row, such as
# the partitions' north pins at the top.
detailed_placement {*}$::env(PLACE_DISPLACEMENT)
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "repair: hold in [file tail $::env(HOLD_SDC)] after"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(OUT_ODB)
