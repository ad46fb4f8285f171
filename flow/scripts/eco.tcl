# Repair on the routed database

# Each mode gets a stage of its own, because the constraints cannot be read twice in one session.
set ::env(FLOW_SDC) $::env(ECO_SDC)
source [file join [file dirname [info script]] load_corners.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set block [ord::get_db_block]

# time on the extracted wires at both corners
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(REPORT_DIR) eco.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
define_process_corner -ext_model_index 0 X
extract_and_read
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# note the cells that stand already
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}

# Delay the top's early register leaves on the extracted wires, where the routed tree differs most
# from its estimate, then repair hold, and slew where the stage asks for it.
global_route -start_incremental
if {[info exists ::env(PARTITION_ARRIVAL)]} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  set leaf_buffers [delay_early_leaves [[ord::get_db] findMaster $::env(DELAY_BUFFER)] $::env(LEAF_STEP)]
  puts "eco: $leaf_buffers leaf delay buffers"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
if {$::env(REPAIR_SLEW)} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}

# Legalize only the new cells, so that the rest keep their places.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(PLACE_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

# Drop every signal wire and route all nets again on their guides. Dropping only the wires of the nets
# that repair touched left nets whose old wires no longer reached their pins, which stopped the router.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: $dropped nets to route again"
detailed_route -output_drc $::env(REPORT_DIR)/[file rootname [file tail $::env(OUT_ODB)]]_drc.rpt -droute_end_iter 64 -verbose 1

# Write the database before extraction, because extract_parasitics drops the router's patches.
write_db $::env(OUT_ODB)

# report on the new wires
extract_and_read
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
