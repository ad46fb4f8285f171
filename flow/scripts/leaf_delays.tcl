# Delay buffers on the routed top's clock trees, from the arrivals that flow/scripts/clock_leaves.tcl
# reads; the functional repair stage sources both.

# Put the top registers of each clock buffer that reach them early against the partitions' registers
# behind a chain of delay buffers, as many as the difference asks for. Other loads of the buffer, such
# as deeper buffers and the partitions' pins, keep their arrival. Returns the number of buffers added.
# The ring clock's top registers are judged the same way against the partitions' ring_clk registers:
# its tree was balanced only at the partitions' pins, so that in shift mode, where the scan clock runs
# through every tree, its 120 top registers came about 180 ps before every other register of the top
# (run top-10, clock skew 355.1 ps).
# The SRAMs' clock pins, each on a buffer of its own, are judged the same way: on run top-11's wires
# the first SRAM pair's write clock came 31 ps before the partitions' registers and its read clock
# 26 ps before the top's host_clk registers, which took the per-sink skew over its limits. A clock
# that no partition pin takes, such as host_clk, is judged against the mean of the top's registers.
proc delay_early_leaves {master step {clock core_clk} {prefix clkdelay_leaf}} {
  set block [ord::get_db_block]
  # bring the arrivals up to date before reading them pin by pin
  set top_mean [mean_clock_arrival $clock slow]
  if {[llength [get_pins -quiet u_sc*/$clock]] > 0} {
    set target [partition_mean $clock]
  } else {
    set target $top_mean
  }
  set added 0
  foreach driver [$block getInsts] {
    if {![string match BUF* [[$driver getMaster] getName]] || [[$driver findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set output [[$driver findITerm Y] getNet]
    if {[$output getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set total 0.0
    foreach load [$output getITerms] {
      # the partitions' timing views make them sequential too, but their pins keep their arrival;
      # the other blocks are the SRAMs
      set master [[$load getInst] getMaster]
      if {[$load isOutputSignal]} {
        continue
      }
      if {[$master isBlock] ? [string match u_sc* [[$load getInst] getName]] : ![$master isSequential]} {
        continue
      }
      set arrival [clock_arrival_ps [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] $clock]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        lappend registers $load
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set mean [expr {$total / [llength $registers]}]
    set buffers [expr {int(round(($target - $mean) / $step))}]
    if {$buffers < 1} {
      continue
    }
    puts [format "balance: %s clocks %d registers at %.1f ps against %.1f, %d buffers" [$driver getName] \
      [llength $registers] $mean $target $buffers]

    # chain the buffers from the driver's net and move the registers to the end of the chain
    set net $output
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $buffers} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_$added]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block ${prefix}_net_$added]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      incr added
    }
    foreach load $registers {
      $load disconnect
      $load connect $net
    }
  }
  return $added
}

# Delay the partitions' trunk at its root buffer while the partitions' registers reach the clock
# earlier than the top's, by as many buffers as the difference holds. The trunk runs over the
# partitions on the upper layers, where its routed wires were 70 ps faster than the placement estimate
# on the clock layer (run top-7). Returns the number of buffers added.
proc delay_partition_trunk {master step} {
  set block [ord::get_db_block]
  set top_mean [mean_clock_arrival core_clk slow]
  set difference [expr {$top_mean - [partition_mean]}]
  set buffers [expr {int(round($difference / $step))}]
  puts [format "balance: top registers %.1f ps, partition registers %.1f ps, %d trunk delay buffers" \
    $top_mean [partition_mean] [expr {max(0, $buffers)}]]
  set root [$block findInst clktrunk_root]
  if {$root eq "NULL"} {
    puts "balance: no partition trunk root clktrunk_root"
    exit 1
  }
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  for {set i 0} {$i < $buffers} {incr i} {
    set inst [odb::dbInst_create $block $master clkdelay_trunk_$i]
    set net [odb::dbNet_create $block clkdelay_trunk_net_$i]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$input getNet]
    [$inst findITerm Y] connect $net
    $input disconnect
    $input connect $net
  }
  return [expr {max(0, $buffers)}]
}
