# Partition floorplan

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# size the core for the planned utilization and aspect, on whole row pairs and sites
set row_pair 0.54
set site 0.054
set core_area [expr {$cell_area / $::env(UTILIZATION)}]
set core_height [expr {ceil(sqrt($core_area / $::env(ASPECT)) / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_area / $core_height / $site) * $site}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2 after scan swap, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# route signals up to M5 only
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M2-$::env(MAX_LAYER)
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $::env(MAX_LAYER)] getRoutingLevel]

# add taps, which also end every row
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

# Put the core clock pin in the middle of the north edge, so that the tree's longest branch is half
# the width and the top's trunk reaches it from the channel above.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# place pins by interface
set_io_pin_constraint -pin_names [get_ports {rx_sample* ted_error*}] -region left:*
set_io_pin_constraint -pin_names [get_ports sc_sym*] -region right:*
set_io_pin_constraint -pin_names [get_ports ring_out*] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {core_clk ring_clk core_rst_n ring_rst_n rate_half ring_in* scan*}] \
  -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# order the pins along each edge by a rough placement
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# report the utilization
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.1f%% (cells and taps %.1f um2 over core %.1f um2)" \
  [expr {100.0 * $placed_area / $core_um2}] $placed_area $core_um2]

write_db $::env(OUT_ODB)
