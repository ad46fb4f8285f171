# Clock trees of the top

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# Take the SRAM clock pins off their nets before the tree is built, so that the tree builder does not
# give them a macro tree of their own that runs ahead of the registers. They join the register trees below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Fix the mux gates where placement put them, because the tree builder otherwise moves the driver of
# each tree toward its sinks, which leaves a long unbuffered wire between the gates.
foreach inst [$block getInsts] {
  if {[string match u_clock/u_*mux/* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Buffer the receive clock pins beside the rate mux, because each pin would otherwise drive two mux
# gates straight from the port.
foreach port $::env(CLOCK_PORT_BUFFERS) {
  set gate [$block findInst u_clock/u_rate_mux/u_gate0]
  lassign [$gate getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net $port -buffer_name ${port}_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Build trees only below the test muxes. The receive clock pins feed only the mux gates, whose clock
# must not be delayed to match the core clock sinks, because the gating checks bound the enable flops.
set tree_nets {}
foreach mux {u_test_mux u_host_test_mux u_ring_test_mux u_rx_f_test_mux u_rx_h_test_mux} {
  lappend tree_nets [[[$block findInst u_clock/$mux/u_merge] findITerm Y] getNet]
}
set tree_names [lmap net $tree_nets {$net getName}]
puts "cts: trees below $tree_names"
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets \
  -clk_nets $tree_names

# Buffer long leaf wires, because a leaf in the thin logic column can span the core's height and
# miss the clock slew limit at the typical corner (run top-4).
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)

# the root of each clock tree, back through the tree's buffers
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Give each SRAM clock pin a buffer of its own beside the SRAM, driven by the net that drives the
# nearest leaf buffer of its register tree, so that the pin is clocked with the registers.
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach entry $sram_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} {
      continue
    }
    set driver ""
    set registers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[[$other getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[tree_root $net] ne $root} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "cts: no register leaf of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  set name "clkbuf_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x - 2000}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer beside the SRAM, fed like %s %.1f um away" \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_ODB)
