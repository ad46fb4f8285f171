# Scan clock balance between the test muxes

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the partition's own mean arrivals, from its routed run
set own {}
set input [open $::env(PARTITION_ARRIVAL)]
foreach line [split [read $input] "\n"] {
  if {[lindex $line 1] eq "slow"} {
    dict set own [lindex $line 0] [lindex $line 2]
  }
}
close $input

# the test mux whose tree drives a net, back through the tree's buffers
proc tree_mux {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock/(u_\w+_mux)/u_merge$} [$inst getName] -> mux]} {
      return $mux
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mean scan clock arrival of each test mux's registers. A partition's pins count with the partition's
# own core_clk arrival added, so that they compare with the top's registers. A tree that reaches the
# partitions is judged by their pins alone, because each partition was signed off with scan_clk on its
# core and ring clock pins together: judged with the top's registers too, the ring tree's mean was its
# 120 top registers', and the partitions' ring pins got scan_clk 370 ps after their core pins (run
# top-8, flat timing). Both kinds of pin count with the core_clk arrival, so that the trees balance
# when the pins meet.
proc tree_means {} {
  global own
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums {}
  set partition_sums {}
  set sinks [sta::all_registers -clock_pins]
  foreach pin [get_pins {u_sc*/core_clk u_sc*/ring_clk}] {
    lappend sinks $pin
  }
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set mux [tree_mux [$iterm getNet]]
    if {$mux eq ""} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals scan_clk]} {
      continue
    }
    set time [sta::time_sta_ui [lindex [dict get $arrivals scan_clk] 1]]
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "ptd_sc"} {
      set time [expr {$time + [dict get $own core_clk]}]
      dict lappend partition_sums $mux $time
    }
    dict lappend sums $mux $time
  }
  set ::partition_muxes [dict keys $partition_sums]
  dict for {mux times} $partition_sums {
    dict set sums $mux $times
  }
  return [dict map {mux times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Delay the scan clock at the input of every other test mux, one buffer at a time, until its tree
# reaches its registers with the core clock's tree; where a tree that reaches the partitions comes
# later than the core tree, delay the core tree instead. Only shift mode passes these buffers.
set master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
set added 0
set step $::env(BALANCE_STEP)
set last {}
while {1} {
  set means [tree_means]
  set reference [dict get $means u_test_mux]
  set worst ""
  set worst_difference 0.0
  dict for {mux mean} $means {
    set difference [expr {$reference - $mean}]
    puts [format "balance: %-16s %7.1f ps, %6.1f ps before the core tree" $mux $mean $difference]
    if {$difference > $worst_difference} {
      set worst $mux
      set worst_difference $difference
    }
    if {$mux in $::partition_muxes && -$difference > $worst_difference} {
      set worst u_test_mux
      set worst_difference [expr {-$difference}]
    }
  }
  if {$worst eq "" || $worst_difference <= $step / 2 || $added >= $::env(MAX_DELAY_BUFFERS)} {
    break
  }

  # put as many buffers as the difference holds in front of that mux's scan clock input
  set count [expr {max(1, int($worst_difference / $step - 0.5))}]
  for {set index 0} {$index < $count} {incr index} {
    set pin [[$block findInst u_clock/$worst/u_gate1] findITerm A]
    set feed [$pin getNet]
    set inst [odb::dbInst_create $block $master scandelay_${worst}_$added]
    set net [odb::dbNet_create $block scandelay_${worst}_net_$added]
    $net setSigType CLOCK
    lassign [[$pin getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    incr added
  }
  dict set last $worst [list $worst_difference $count]
}
puts "balance: $added scan clock delay buffers"
if {$worst_difference > $::env(BALANCE_TOLERANCE)} {
  puts "balance: a tree is still $worst_difference ps before the core tree"
  exit 1
}

# Mark the scan clock's nets from its port through the buffers to the test muxes as clock nets. The
# functional constraints that the later stages load leave them signal nets, and the router then gave
# them signal layers: u_clock/net2356 took 100 um of M2, 47 ps of wire delay that the fast corner does
# not shorten as it shortens the delay buffers above, and in shift mode at FF the host_clk registers
# came 37 ps before the top's core_clk registers (run top-15). This stage estimated these nets as
# clock wires, and the router gives clock nets that drive no register the clock layers.
proc mark_clock_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "balance: no net on the port $port"
    exit 1
  }
  set marked 0
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "balance: [dict size $seen] nets from $port to the test muxes, $marked of them marked as clock nets"
}
mark_clock_nets $::env(SCAN_CLOCK_PORT)

detailed_placement
global_connect
write_db $::env(OUT_ODB)
