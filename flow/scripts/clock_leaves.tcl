# Clock arrival at the partitions and at the top's register leaves

# the partition's own mean arrival of each clock at its registers, from its routed run
set ::partition_arrivals {}
set input [open $::env(PARTITION_ARRIVAL)]
foreach line [split [read $input] "\n"] {
  if {[lindex $line 1] eq "slow"} {
    dict set ::partition_arrivals [lindex $line 0] [lindex $line 2]
  }
}
close $input
foreach clock {core_clk ring_clk} {
  if {![dict exists $::partition_arrivals $clock]} {
    puts "balance: no slow $clock arrival in $::env(PARTITION_ARRIVAL)"
    exit 1
  }
}
set ::partition_arrival [dict get $::partition_arrivals core_clk]

# arrival of a clock at a pin in ps, or nothing where that clock does not reach it
proc clock_arrival_ps {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
}
proc core_arrival {pin} {
  return [clock_arrival_ps $pin core_clk]
}

# mean arrival of a clock at the partition registers: the pins' arrival plus the partition's own
proc partition_mean {{clock core_clk}} {
  set total 0.0
  set count 0
  foreach pin [get_pins u_sc*/$clock] {
    set total [expr {$total + [clock_arrival_ps $pin $clock]}]
    incr count
  }
  return [expr {$total / $count + [dict get $::partition_arrivals $clock]}]
}
