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

# Take the partitions' core clock pins off the tree builder as well. Their trunk is built below with
# the same buffers and wire lengths to every pin, because the tree builder's trunk reached them 77 ps
# apart (run top-6).
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ptd_sc"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  lappend partition_pins [list [$inst getBBox] $iterm]
  set partition_root [$iterm getNet]
  $iterm disconnect
}
if {[llength $partition_pins] != 4} {
  puts "cts: [llength $partition_pins] partitions, where the trunk is drawn for four"
  exit 1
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

# Rebuild the upper levels of each tree in COLUMN_TREES as a binary tree in the logic column. The tree
# builder centres its H-tree on the sinks' bounding box; core_clk's two leaves in the middle channel
# put that centre 3 um inside the partitions, and the buffers that it moved off them stood in the
# channel 40 to 70 um west of the column, so that each branch reached its leaves through a chain of
# long-wire buffers and 48 registers of u_align0 came 13 ps after all the rest (run top-26). The tree
# builder's leaf buffers stay; its upper buffers go, with the long-wire buffers that its own repair put
# above the leaves. Above the leaves each node stands in the column at the middle of the span of leaves
# it drives and feeds the two halves of that span, COLUMN_TREE_LEVELS deep, so that the two wires of
# every node are the same length; a wire longer than CLOCK_MAX_WIRE gets evenly spaced repeaters, the
# same number on both sides.
# The tree builder's clusters also leave a few registers far from their leaf buffer (write_state_q[3]
# 80 um away, fed through two long-wire buffers, 50 ps after the median in the placement estimate of
# the first column tree), and hangs a few straight on its upper nets. Every such register, farther
# than COLUMN_REHOME from its leaf buffer or on an upper net, moves to the nearest leaf buffer, and
# long-wire buffers left without a load go.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc is_repair_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match wire* $name] || [string match max_length* $name]}]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc column_tree {root_name levels max_wire rehome} {
  global block
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    puts "cts: no net $root_name for a column tree"
    exit 1
  }
  set leaves {}
  set upper {}
  set stray {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match clkbuf_leaf_* $name]} {
        lappend leaves $inst
      } elseif {[string match clkbuf_* $name] || [is_repair_buffer $inst]} {
        lappend upper $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match clkload* $name]} {
        lappend upper $inst
      } elseif {![string match BUF* [[$inst getMaster] getName]]} {
        lappend stray $iterm
      } else {
        puts "cts: $name hangs on the upper tree of $root_name"
        exit 1
      }
    }
  }
  if {[llength $leaves] < 2} {
    puts "cts: $root_name has [llength $leaves] leaf buffers"
    exit 1
  }
  # the registers below each leaf buffer, through the repair's long-wire buffers
  set far {}
  set below {}
  foreach leaf $leaves {
    set pending [list [[$leaf findITerm Y] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repair_buffer $inst]} {
          lappend below $inst
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match clkload* [$inst getName]]} {
          continue
        } elseif {[distance $inst $leaf] > $rehome} {
          lappend far $iterm
        }
      }
    }
  }
  foreach inst $upper {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      odb::dbNet_destroy [$output getNet]
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm [concat $stray $far] {
    set inst [$iterm getInst]
    set nearest ""
    foreach leaf $leaves {
      set d [distance $inst $leaf]
      if {$nearest eq "" || $d < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $d
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "cts: %s moved to %s %.1f um away" [$inst getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
  }
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach inst $below {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getITermCount] <= 1} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        puts "cts: [$inst getName] has no load left and goes"
        odb::dbInst_destroy $inst
        set removed 1
      } else {
        lappend kept $inst
      }
    }
    set below $kept
  }
  set xs [lsort -integer [lmap leaf $leaves {lindex [$leaf getLocation] 0}]]
  set ys [lsort -integer [lmap leaf $leaves {lindex [$leaf getLocation] 1}]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  puts [format "cts: %s's upper tree rebuilt over %d leaf buffers at x %.1f um, y %.1f to %.1f um, %d levels" \
    $root_name [llength $leaves] [expr {$x / 1000.0}] [expr {[lindex $ys 0] / 1000.0}] \
    [expr {[lindex $ys end] / 1000.0}] $levels]
  column_node $root_name $root [lmap leaf $leaves {$leaf findITerm A}] $x [lindex $ys 0] \
    [expr {[lindex $ys end] + 1}] 0 $levels 0 $max_wire
}
proc column_buffer {name x y input} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}
proc column_node {root_name input leaves x low high level levels index max_wire} {
  set y [expr {($low + $high) / 2}]
  set name clkcolumn_${level}_${index}_$root_name
  set net [column_buffer $name $x $y $input]
  if {$level == $levels} {
    foreach leaf $leaves {
      $leaf disconnect
      $leaf connect $net
    }
    puts [format "cts: %s at y %.1f um drives %d leaf buffers" $name [expr {$y / 1000.0}] [llength $leaves]]
    return
  }
  set middle [expr {($low + $high) / 2}]
  set halves [list {} {}]
  foreach leaf $leaves {
    lset halves [expr {[lindex [[$leaf getInst] getLocation] 1] < $middle ? 0 : 1}] end+1 $leaf
  }
  foreach half $halves span [list [list $low $middle] [list $middle $high]] child {0 1} {
    if {[llength $half] == 0} {
      continue
    }
    set child_index [expr {2 * $index + $child}]
    set child_y [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    set repeaters [expr {int(ceil(abs($child_y - $y) / double($max_wire))) - 1}]
    set feed $net
    for {set k 1} {$k <= $repeaters} {incr k} {
      set feed [column_buffer clkcolumn_${level}_${index}_${child}_repeater${k}_$root_name $x \
        [expr {$y + ($child_y - $y) * $k / ($repeaters + 1)}] $feed]
    }
    column_node $root_name $feed $half $x {*}$span [expr {$level + 1}] $levels $child_index $max_wire
  }
}
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
foreach tree $::env(COLUMN_TREES) {
  column_tree $tree $::env(COLUMN_TREE_LEVELS) [expr {int($::env(CLOCK_MAX_WIRE) * $dbu)}] \
    [expr {int($::env(COLUMN_REHOME) * $dbu)}]
}

# Buffer long leaf wires, because a leaf in the thin logic column can span the core's height and
# miss the clock slew limit at the typical corner (run top-4).
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)

# The partitions' trunk: the partitions stand one above the other with their clock pins on their north
# edges, and buffers stand only in the channels between them. Each pin gets a leaf buffer in a channel
# one partition height away, reached over the partition below it or beside it, and each pair of leaves
# a buffer halfway between them, fed from a root buffer in the middle channel. Every pin is thus three
# buffers and the same lengths of wire from the root net.
set partition_pins [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] yMin] - [[lindex $b 0] yMin]}
}}} $partition_pins]
set pin_x {}
set height 0
foreach entry $partition_pins {
  lassign $entry box iterm
  lassign [$iterm getAvgXY] found x y
  if {abs($y - [$box yMax]) > 1000} {
    puts "cts: [[$iterm getInst] getName]/core_clk is not on the partition's north edge"
    exit 1
  }
  lappend pin_x $x
  set height [$box getDY]
}
if {[lsort -unique $pin_x] ne [lindex $pin_x 0]} {
  puts "cts: the partitions' clock pins are not in one column"
  exit 1
}
set x [lindex $pin_x 0]
set near_x [expr {$x - $height}]
set mid_x [expr {$x - $height / 2}]
if {$near_x < [[lindex $partition_pins 0 0] xMin]} {
  puts "cts: no room for the near leaves west of the clock pins"
  exit 1
}
proc channel_y {upper lower} {
  return [expr {([[lindex $upper 0] yMin] + [[lindex $lower 0] yMax]) / 2}]
}
set upper_channel [channel_y [lindex $partition_pins 0] [lindex $partition_pins 1]]
set middle_channel [channel_y [lindex $partition_pins 1] [lindex $partition_pins 2]]
set lower_channel [channel_y [lindex $partition_pins 2] [lindex $partition_pins 3]]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
proc trunk_buffer {name x y input} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}
set root_net [trunk_buffer clktrunk_root $mid_x $middle_channel $partition_root]
set upper_net [trunk_buffer clktrunk_upper $mid_x $upper_channel $root_net]
set lower_net [trunk_buffer clktrunk_lower $mid_x $lower_channel $root_net]
foreach index {0 1 2 3} leaf_x [list $x $near_x $x $near_x] leaf_y [list $upper_channel $upper_channel $lower_channel $lower_channel] \
  feed [list $upper_net $upper_net $lower_net $lower_net] {
  set iterm [lindex $partition_pins $index 1]
  set name clktrunk_[[$iterm getInst] getName]
  set leaf_net [trunk_buffer $name $leaf_x $leaf_y $feed]
  $iterm connect $leaf_net
  puts [format "cts: %s/core_clk fed by %s at (%.1f, %.1f)" [[$iterm getInst] getName] $name \
    [expr {$leaf_x / 1000.0}] [expr {$leaf_y / 1000.0}]]
}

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

# Move each SRAM buffer's input to the nearby tree net that clocks the pin closest to the mean arrival
# at the registers of its clock. Fed beside the nearest leaf, pins whose leaf stood far away came up to
# 70 ps after the host registers (run top-6).
set_propagated_clock [all_clocks]
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock {core_clk host_clk} {
    if {[dict exists $arrivals $clock]} {
      return [list $clock [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]]
    }
  }
  return {}
}
foreach entry $sram_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  set name "clkbuf_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set input [[$block findInst $name] findITerm A]
  lassign [[$input getInst] getLocation] x y
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root || [string match clktrunk* [$net getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [tree_root $net] ne $root} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  # Rank the nets by the arrival at their driver's output plus a first guess of the SRAM buffer's delay
  # and of its input wire's, and try the best few on the estimated wires.
  set means [dict create core_clk [mean_clock_arrival core_clk] host_clk [mean_clock_arrival host_clk]]
  set target [dict get $means [lindex [pin_arrival $iterm] 0]]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate distance net
    set driver_arrival ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_arrival [lindex [pin_arrival $other] 1]
      }
    }
    if {$driver_arrival eq ""} {
      continue
    }
    set guess [expr {$driver_arrival + $::env(SRAM_BUFFER_PS) + $::env(SRAM_WIRE_PS_PER_UM) * $distance / 1000.0}]
    lappend ranked [list [expr {abs($guess - $target)}] $distance $net]
  }
  set best ""
  set best_error 1e12
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(SRAM_CANDIDATES) - 1}]] {
    set candidate [lrange $candidate 1 end]
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    # the mean brings the arrivals up to date before the pin's is read
    set means [dict create core_clk [mean_clock_arrival core_clk] host_clk [mean_clock_arrival host_clk]]
    lassign [pin_arrival $iterm] clock arrival
    if {$clock eq ""} {
      continue
    }
    set mean [dict get $means $clock]
    set error [expr {abs($arrival - $mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_line [format "cts: %s/%s fed from %s %.1f um away, %.1f ps against the %s registers' %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {[lindex $candidate 0] / 1000.0}] \
        $arrival $clock $mean]
    }
  }
  if {$best eq ""} {
    puts "cts: no tree net of $root_name clocks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  $input disconnect
  $input connect $best
  puts $best_line
}

detailed_placement
global_connect
estimate_parasitics -placement
mean_clock_arrival core_clk
foreach entry $partition_pins {
  set iterm [lindex $entry 1]
  puts [format "cts: %s/core_clk at %.1f ps" [[$iterm getInst] getName] [lindex [pin_arrival $iterm] 1]]
}
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_ODB)
