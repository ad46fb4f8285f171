# Core clock balance between the top and the partitions

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_leaves.tcl]

# the tree roots that the tree builder made for the registers and for the partitions
set root [[[$block findInst u_clock/u_test_mux/u_merge] findITerm Y] getNet]
while {1} {
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
puts "balance: the trees split at net [$root getName]"
# The branch whose buffers reach a partition's clock pin is the partition tree, the other the register tree.
proc reaches_partition {iterm} {
  set pending [list [[[$iterm getInst] findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master getName] eq "ptd_sc"} {
        return 1
      }
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        continue
      }
      set output [[[$load getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return 0
}
set register_root ""
set partition_root ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[reaches_partition $iterm]} {
    set partition_root $iterm
  } else {
    set register_root $iterm
  }
}
if {$register_root eq "" || $partition_root eq ""} {
  puts "balance: the core clock root does not split into a register and a partition tree"
  exit 1
}

# Delay the earlier tree by one buffer at a time at its root until the means are within half a buffer.
# BALANCE_TRUNK_DELAYS buffers go on the partition trunk first, for a register tree faster than the
# trunk: the sample ports' budgets were closed with one there (run top-26).
set master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
set added 0
for {set trunk 0} {$trunk < $::env(BALANCE_TRUNK_DELAYS)} {incr trunk} {
  set inst [odb::dbInst_create $block $master clkdelay_core_$added]
  set net [odb::dbNet_create $block clkdelay_core_net_$added]
  $net setSigType CLOCK
  lassign [[$partition_root getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  $partition_root disconnect
  $partition_root connect $net
  set partition_root [$inst findITerm A]
  incr added
  puts "balance: a delay buffer on the partition trunk first"
}
set step $::env(BALANCE_STEP)
while {1} {
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival core_clk]
  set sc_mean [partition_mean]
  set difference [expr {$sc_mean - $top_mean}]
  puts [format "balance: top registers %.1f ps, partition registers %.1f ps (pins + %.1f), difference %.1f ps" \
    $top_mean $sc_mean $::partition_arrival $difference]
  if {$added > $::env(BALANCE_TRUNK_DELAYS)} {
    set step [expr {abs($last_difference - $difference)}]
  }
  set last_difference $difference
  if {abs($difference) <= $step / 2 || $added >= $::env(MAX_DELAY_BUFFERS)} {
    break
  }
  set target [expr {$difference > 0 ? $register_root : $partition_root}]
  set inst [odb::dbInst_create $block $master clkdelay_core_$added]
  set net [odb::dbNet_create $block clkdelay_core_net_$added]
  $net setSigType CLOCK
  lassign [[$target getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  $target disconnect
  $target connect $net
  incr added
  if {$difference > 0} {
    set register_root [$inst findITerm A]
  } else {
    set partition_root [$inst findITerm A]
  }
}
puts "balance: $added delay buffers"
if {abs($difference) > $::env(BALANCE_TOLERANCE)} {
  puts "balance: the trees differ by more than $::env(BALANCE_TOLERANCE) ps"
  exit 1
}

detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_ODB)
