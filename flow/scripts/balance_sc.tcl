# Ring clock balance against the core clock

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

# In shift mode scan_clk enters on both clock ports, so the ring tree is delayed at its port to the
# core tree's mean arrival, one buffer at a time, until the two are within half a buffer's delay.
# The target is the core tree's mean on these placement estimates plus BALANCE_OFFSET (ps), because
# routing shortens the core tree's many long leaf wires more than the ring tree's buffers at its port.
set port_net [[$block findBTerm $::env(BALANCE_PORT)] getNet]
set master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
set added 0
set step $::env(BALANCE_STEP)
while {1} {
  estimate_parasitics -placement
  set reference [mean_clock_arrival $::env(REFERENCE_CLOCK)]
  set balanced [mean_clock_arrival $::env(BALANCE_CLOCK)]
  set difference [expr {$reference + $::env(BALANCE_OFFSET) - $balanced}]
  puts [format "balance: %s %.1f ps, %s %.1f ps, difference to the target %.1f ps" $::env(REFERENCE_CLOCK) $reference \
    $::env(BALANCE_CLOCK) $balanced $difference]
  if {$added > 0} {
    set step [expr {abs($last_difference - $difference)}]
  }
  set last_difference $difference
  if {$difference <= $step / 2 || $added >= $::env(MAX_DELAY_BUFFERS)} {
    break
  }

  # put the buffer between the port and its loads
  set inst [odb::dbInst_create $block $master clkdelay_ring_$added]
  set net [odb::dbNet_create $block clkdelay_ring_net_$added]
  $net setSigType CLOCK
  lassign [[$block findBTerm $::env(BALANCE_PORT)] getFirstPinLocation] found x y
  $inst setLocation $x [expr {$y - 2000}]
  $inst setPlacementStatus PLACED
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  incr added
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
