# Core clock arrival at the partitions and at the top's register leaves

# the partition's own mean core_clk arrival at its registers, from its routed run
set ::partition_arrival ""
set input [open $::env(PARTITION_ARRIVAL)]
foreach line [split [read $input] "\n"] {
  if {[lindex $line 0] eq "core_clk" && [lindex $line 1] eq "slow"} {
    set ::partition_arrival [lindex $line 2]
  }
}
close $input
if {$::partition_arrival eq ""} {
  puts "balance: no slow core_clk arrival in $::env(PARTITION_ARRIVAL)"
  exit 1
}

# core_clk arrival at a pin in ps, or nothing where core_clk does not reach it
proc core_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict get $arrivals core_clk] 1]]
}

# mean arrival at the partition registers: the pin's arrival plus the partition's own
proc partition_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins u_sc*/core_clk] {
    set total [expr {$total + [core_arrival $pin]}]
    incr count
  }
  return [expr {$total / $count + $::partition_arrival}]
}

# Put the top registers of each clock buffer that reach them early against the partitions' registers
# behind a chain of delay buffers, as many as the difference asks for. Other loads of the buffer, such
# as deeper buffers and the partitions' pins, keep their arrival. Returns the number of buffers added.
proc delay_early_leaves {master step} {
  set block [ord::get_db_block]
  # bring the arrivals up to date before reading them pin by pin
  mean_clock_arrival core_clk slow
  set target [partition_mean]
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
      # the partitions' timing views make them sequential too, but their pins keep their arrival
      set master [[$load getInst] getMaster]
      if {[$load isOutputSignal] || [$master isBlock] || ![$master isSequential]} {
        continue
      }
      set arrival [core_arrival [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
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
      set inst [odb::dbInst_create $block $master clkdelay_leaf_$added]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block clkdelay_leaf_net_$added]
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
