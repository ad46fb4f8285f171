# Trim the top's register leaves to the partitions' registers on the routed wires
#
# The functional repair stage delays early leaves and leaves a late leaf as it is. On run top-24's
# shift stage output (extracted wires, SS), the leaves behind the long-wire buffer wire2418 in the top's
# register column came 19 to 31 ps after the partitions' mean register arrival and three SRAM write
# clocks 15 to 24 ps after it; core_clk's per-sink skew was 112.8 ps against 100 ps. host_clk's latest
# register came 33 ps after the mean of its tree, and its skew was 81.0 ps against 80 ps.
#
# This stage reads each leaf on the extracted wires, at SS and with the functional constraints, and
# changes only masters, which leave every pin on its net, so that each candidate is timed on these
# wires. A leaf whose registers' mean comes more than TRIM_LIMIT ps after the target first gets the
# master of TRIM_MASTERS for its own buffer that brings it nearest the target; where it is still late,
# the clock buffer that drives it gets the master that brings the latest leaf below that buffer
# nearest the target. No step brings a leaf more than TRIM_EARLY ps before the target (or before where
# it stood), so that no leaf becomes the tree's earliest sink, and no buffer above a partition's pin
# is changed. Moving a leaf onto another net was tried in run top-25 and misjudged, since the moved
# nets have no extracted wire: the SRAM read clock that moved past its feeder came 69 ps earlier
# where 34 ps had been reckoned, and host_clk's skew rose from 81.0 to 92.1 ps.
# The target of core_clk is the partitions' mean register arrival (their pins' arrival and their own
# insertion from PARTITION_ARRIVAL), that of a clock without partitions the mean of the top's
# registers. The stage legalizes the cells whose master changed, with the rest held, and routes again.

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

foreach name {TRIM_CLOCKS TRIM_LIMIT TRIM_EARLY TRIM_MASTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trim: $name is not set"
    exit 1
  }
}

# time on the extracted wires
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(REPORT_DIR) trim.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
define_process_corner -ext_model_index 0 X
# The input's parasitics come from a session of their own (flow/scripts/extract.tcl), so that the
# wires that this stage keeps still hold the router's patches.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_propagated_clock [all_clocks]

# the instance that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the top's registers and SRAM clock pins on a net, with their mean arrival
proc leaf_registers {net clock} {
  set registers {}
  set total 0.0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] ? [string match u_sc* [[$load getInst] getName]] : ![$master isSequential]} {
      continue
    }
    set arrival [clock_arrival_ps [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] $clock]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      lappend registers $load
    }
  }
  if {![llength $registers]} {
    return {}
  }
  return [list $registers [expr {$total / [llength $registers]}]]
}

# the mean arrival at some register pins, timed again
proc leaf_mean {registers clock} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach load $registers {
    set total [expr {$total + [clock_arrival_ps [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] $clock]}]
  }
  return [expr {$total / [llength $registers]}]
}

# whether an instance is a buffer of a clock tree
proc clock_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
}

# the register groups of the leaves below a clock buffer, or nothing where a partition pin hangs below
proc subtree_groups {inst clock} {
  set groups {}
  set queue [list $inst]
  while {[llength $queue]} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set child [$load getInst]
      if {[[$child getMaster] isBlock] && [string match u_sc* [$child getName]]} {
        return {}
      }
      if {[clock_buffer $child]} {
        lappend queue $child
      }
    }
    set leaf [leaf_registers $output $clock]
    if {[llength $leaf]} {
      lappend groups [lindex $leaf 0]
    }
  }
  return $groups
}

# the latest and the earliest mean of some register groups, in ps after the target, timed again
proc group_offsets {groups clock target} {
  set offsets [lmap registers $groups {expr {[leaf_mean $registers $clock] - $target}}]
  return [list [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::min {*}$offsets]]
}

# Give a buffer the master of TRIM_MASTERS that brings the latest of some register groups nearest the
# target without bringing the earliest more than TRIM_EARLY ps before it (or before where it stood).
# Returns 1 where the master changed.
proc swap_master {inst groups clock target early} {
  set original [$inst getMaster]
  lassign [group_offsets $groups $clock $target] late start_early
  set floor [expr {min(-$early, $start_early)}]
  set best $original
  set best_late $late
  foreach name $::env(TRIM_MASTERS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      puts "trim: no master $name"
      exit 1
    }
    if {$master eq $original} {
      continue
    }
    $inst swapMaster $master
    lassign [group_offsets $groups $clock $target] new_late new_early
    if {$new_early >= $floor && abs($new_late) < abs($best_late) - 1.0} {
      set best $master
      set best_late $new_late
    }
  }
  $inst swapMaster $best
  puts [format "trim: %s, %d leaves, latest %.1f ps after the target, %s, now %.1f ps" [$inst getName] \
    [llength $groups] $late [$best getName] $best_late]
  return [expr {$best ne $original}]
}

proc trim_clock {clock limit early} {
  set block [ord::get_db_block]
  set top_mean [mean_clock_arrival $clock slow]
  if {[llength [get_pins -quiet u_sc*/$clock]] > 0} {
    set target [partition_mean $clock]
  } else {
    set target $top_mean
  }
  puts [format "trim: %s target %.1f ps, top registers' mean %.1f ps" $clock $target $top_mean]

  # the late leaves
  set late {}
  foreach driver [$block getInsts] {
    if {![clock_buffer $driver]} {
      continue
    }
    set leaf [leaf_registers [[$driver findITerm Y] getNet] $clock]
    if {[llength $leaf] && [lindex $leaf 1] - $target > $limit} {
      lappend late [list $driver [lindex $leaf 0]]
    }
  }
  puts "trim: $clock, [llength $late] leaves more than $limit ps after the target"

  # each late leaf's own buffer, then the clock buffer that drives it, with all the leaves below that
  set swapped {}
  foreach item $late {
    lassign $item driver registers
    if {[swap_master $driver [list $registers] $clock $target $early]} {
      lappend swapped $driver
    }
  }
  set tried {}
  foreach item $late {
    lassign $item driver registers
    if {[leaf_mean $registers $clock] - $target <= $limit} {
      continue
    }
    set feeder [net_driver [[$driver findITerm A] getNet]]
    if {$feeder eq "" || ![clock_buffer $feeder] || [lsearch -exact $tried $feeder] >= 0} {
      continue
    }
    lappend tried $feeder
    set groups [subtree_groups $feeder $clock]
    if {![llength $groups]} {
      continue
    }
    if {[swap_master $feeder $groups $clock $target $early]} {
      lappend swapped $feeder
    }
  }
  puts "trim: $clock, [llength [lsort -unique $swapped]] masters changed"
  lappend ::swapped {*}[lsort -unique $swapped]
  return [llength [lsort -unique $swapped]]
}

puts "trim: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] eco_changes.tcl]
set before [eco_snapshot $block]
global_route -start_incremental
set ::swapped {}
set steps 0
foreach clock $::env(TRIM_CLOCKS) {
  incr steps [trim_clock $clock $::env(TRIM_LIMIT) $::env(TRIM_EARLY)]
}
# Legalize the cells whose master changed, with the rest held in place, as the repair stages do.
if {[llength $::swapped]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::swapped $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::env(PLACE_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
global_connect
global_route -end_incremental

# Route again only the nets of the cells whose master changed (flow/scripts/eco_changes.tcl).
puts "trim: $steps steps"
eco_reroute $block $before
eco_detailed_route $block $::env(REPORT_DIR)/[file rootname [file tail $::env(OUT_ODB)]]_drc.rpt
write_db $::env(OUT_ODB)

# report on the new wires
extract_and_read
puts "trim: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock $::env(TRIM_CLOCKS) {
  set top_mean [mean_clock_arrival $clock slow]
  if {[llength [get_pins -quiet u_sc*/$clock]] > 0} {
    puts [format "trim: %s after, partitions' mean %.1f ps, top registers' mean %.1f ps" $clock [partition_mean $clock] $top_mean]
  } else {
    puts [format "trim: %s after, top registers' mean %.1f ps" $clock $top_mean]
  }
}
