# Repair on the routed database

# Database and libraries at both corners, as flow/scripts/load_corners.tcl reads them, but with the
# constraints read only once the extracted wires are loaded, as sign-off reads them. The port budgets
# count from the register whose clock arrival is nearest the mean, and chosen without wires that
# register was another than sign-off's: m_axis_tready read 6.8 ps better here than in sign-off
# (run top-6), the west samples 25 ps worse (run top-7).
read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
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
# The input's parasitics come from a session of their own (flow/scripts/extract.tcl), so that the
# wires that this stage keeps still hold the router's patches.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Each mode gets a stage of its own, because the constraints cannot be read twice in one session.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# Free the scan enable, which the constraints hold by case analysis, so that hold repair reaches the
# shift paths.
if {[info exists ::env(FREE_INPUTS)]} {
  unset_case_analysis [get_ports $::env(FREE_INPUTS)]
}
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and place, and each net's pins, so that the stage can tell which cells it
# inserted, resized or moved, and route again only the nets that those touch (flow/scripts/eco_changes.tcl).
source [file join [file dirname [info script]] eco_changes.tcl]
set before [eco_snapshot $block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}

# Delay the partitions' trunk and then the top's early register leaves on the extracted wires, where
# the routed tree differs most from its estimate, then repair slew and setup where the stage asks for
# them, and hold last.
global_route -start_incremental
# The receive clock pin buffer: the one on these wires whose two edges reach the rate mux output
# nearest half a period apart. It is legalized with the new cells.
if {[info exists ::env(PIN_BUFFER_CANDIDATES)]} {
  source [file join [file dirname [info script]] pin_buffer.tcl]
  set pin_buffer [choose_pin_buffer $::env(PIN_BUFFER_CANDIDATES)]
  dict unset placed [$pin_buffer getName]
}
# Shift mode: the scan clock reaches each partition's core and ring clock pins together.
if {[info exists ::env(SCAN_PIN_CANDIDATES)]} {
  source [file join [file dirname [info script]] scan_pins.tcl]
  foreach name [match_scan_pins [[ord::get_db] findMaster $::env(DELAY_BUFFER)] $::env(SCAN_PIN_CANDIDATES) \
    $::env(SCAN_PIN_STEPS)] {
    dict unset placed $name
  }
}
if {[info exists ::env(PARTITION_ARRIVAL)]} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  source [file join [file dirname [info script]] leaf_delays.tcl]
  set trunk_buffers [delay_partition_trunk [[ord::get_db] findMaster $::env(DELAY_BUFFER)] $::env(TRUNK_STEP)]
  puts "eco: $trunk_buffers trunk delay buffers"
  foreach clock $::env(LEAF_CLOCKS) {
    set prefix [expr {$clock eq "core_clk" ? "clkdelay_leaf" : "clkdelay_[lindex [split $clock _] 0]"}]
    set leaf_buffers [delay_early_leaves [[ord::get_db] findMaster $::env(DELAY_BUFFER)] $::env(LEAF_STEP) $clock $prefix]
    puts "eco: $leaf_buffers $clock leaf delay buffers"
  }
}
if {$::env(REPAIR_SLEW)} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
# Setup before hold, with a margin, because the flow's timing on its own extraction read 6.8 ps better than
# sign-off's at m_axis_tready (run top-6).
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize only the cells that the stage inserted or resized, so that the rest keep their places. A
# resized cell keeps its name but may have grown into its neighbour: locked in place, it left the
# overlap that stopped run top-29's functional stage (DPL-0033, u_packer/place2094 over a resized
# u_packer/_6911_), which the legalizer then cleared only with every cell free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED" \
      && [[$inst getMaster] getName] eq [lindex [dict get $before cells $name] 0]} {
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

# Route again only the nets whose pins changed or that reach a cell that the stage inserted, resized or
# moved; the other nets keep their wires, which the router rips up only to clear a violation (eco_reroute).
eco_reroute $block $before
eco_detailed_route $block $::env(REPORT_DIR)/[file rootname [file tail $::env(OUT_ODB)]]_drc.rpt

# Write the database before extraction, because extract_parasitics drops the router's patches.
write_db $::env(OUT_ODB)

# report on the new wires
extract_and_read
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(PIN_BUFFER_CANDIDATES)]} {
  puts [format "eco: rate mux output fall less rise %.2f ps at SS and %.2f ps at FF on the new wires" \
    [rate_mux_duty_error slow] [rate_mux_duty_error fast]]
}
