# Mean clock arrival at a routed partition's registers, one corner a session, as the top sees it
#
# The top balances its own registers against the partition's pins plus this figure. The partition's
# constraints drive its clock ports with a weak buffer, which made the figure 179.1 ps at SS on run
# sc-6 where the partitions' registers in the flat top came 164.8 ps after their pins (run top-12):
# the top was built about 15 ps late against the partitions. Here the ports are driven by the cell
# that drives them in the top, the last buffer of the top's partition trunk (162.7 ps on run sc-6).
# One corner a session, because with both corners loaded the slow figures moved by 11 ps on the top.

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(PIN_DRIVER) -pin Y [get_ports $::env(CLOCK_PORTS)]

set output [open $::env(OUT) w]
foreach clock $::env(CLOCK_PORTS) {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    puts "partition_arrival: no arrival of $clock at the registers"
    exit 1
  }
  puts $output [format "%s %s %.1f" $clock $::env(CORNER) $mean]
  puts [format "partition_arrival: %s %s %.1f ps" $clock $::env(CORNER) $mean]
}
close $output
