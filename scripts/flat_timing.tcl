# Flat timing across the hierarchy

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set level [setting LEVEL ptd_top]
set mode [setting MODE]
set corner [setting CORNER]
set parasitics [setting PARASITICS 1]
set partitions {u_sc0 u_sc1 u_sc2 u_sc3}
set session "$level $mode $corner"

# check the inputs
set netlists [list [setting SC_NETLIST]]
set spefs [list [setting SC_SPEF none]]
if {$level eq "ptd_top"} {
  lappend netlists [setting TOP_NETLIST]
  lappend spefs [setting TOP_SPEF none]
}
set sdc [setting SDC]
set libraries [concat [setting LIB_FILES] [setting SRAM_LIB]]
set inputs [concat $libraries $netlists [list $sdc]]
if {$parasitics} {
  lappend inputs {*}$spefs
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$session: $file is missing"
  }
}
puts "flat_timing: $session, [expr {$parasitics ? "extracted parasitics" : "NO PARASITICS"}]"

# Read the cell libraries ahead of the SRAM's, which is in ns, so that times stay in ps.
foreach library $libraries {
  read_liberty $library
}
puts "flat_timing: the SRAM has only a typical view, [file tail [setting SRAM_LIB]], which serves the $corner corner too"

# read the netlists and link
foreach netlist $netlists {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
if {[catch {link_design $level} message] || ![sta::network_is_linked]} {
  fail "$session: link_design $level: $message"
}
set unbound {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $inst]
  }
}
if {[llength $unbound]} {
  fail "$session: [llength $unbound] instances have no cell or module ([lrange $unbound 0 9])"
}
if {$level eq "ptd_top"} {
  foreach partition $partitions {
    if {[llength [get_cells -quiet $partition]] != 1} {
      fail "$session: partition instance $partition is missing"
    }
  }
}
puts "flat_timing: linked $level, [sta::network_leaf_instance_count] cells"

# read each level's parasitics
if {$parasitics} {
  if {$level eq "ptd_top"} {
    puts "flat_timing: reading [lindex $spefs 1]"
    read_spef [lindex $spefs 1]
    foreach partition $partitions {
      puts "flat_timing: reading [lindex $spefs 0] for $partition"
      read_spef -path $partition [lindex $spefs 0]
    }
  } else {
    puts "flat_timing: reading [lindex $spefs 0]"
    read_spef [lindex $spefs 0]
  }

  # A driver whose net has no load has no wire to extract, so it is listed and not counted.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set floating 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend missing $name
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend missing $name
    } else {
      incr floating
    }
  }
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    fail "$session: no parasitic annotation report"
  }
  puts "flat_timing: parasitics missing on [llength $missing] driven nets, $partial partially, $floating drivers without loads"
  if {[llength $missing] || $partial} {
    fail "$session: nets without parasitics ([lrange $missing 0 9])"
  }
} else {
  puts "flat_timing: without parasitics the figures are NOT sign-off figures"
}

# The constraints name leaf pins, so a name that the flat netlist lacks would leave a mode half constrained.
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  puts "flat_timing: reading $sdc"
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$::session: $sdc: $message"
  }
  if {[regexp {not found} $log]} {
    fail "$::session: constraints in $sdc match nothing in the flat netlist"
  }
}

# Stop here when another script sources this one for the loaded design.
if {[info exists ::load_only] && $::load_only} {
  return
}

# The top's port budgets count from the register that the top's own timing takes as reference
# (scripts/port_reference.tcl), because the partitions' registers in this netlist would move the mean.
if {$level eq "ptd_top"} {
  set references [setting REFERENCE_FILE]
  if {![file readable $references]} {
    fail "$session: $references is missing"
  }
  set file [open $references]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      fail "$session: $references: cannot read '$line'"
    }
    lassign $line clock pin
    if {[sta::find_pin $pin] eq "NULL"} {
      fail "$session: reference register pin $pin of $clock is not in the flat netlist"
    }
    set ::port_reference($clock) $pin
    puts "flat_timing: port budgets of $clock count from $pin, the top's own reference"
  }
  close $file
  if {![array exists ::port_reference]} {
    fail "$session: $references names no reference register"
  }
}

# read the mode's constraints against the built tree
read_constraints $sdc

# A clock that the top's constraints measured here took its reference from the flat mean instead.
if {$level eq "ptd_top" && [array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen]} {
  fail "$session: port budgets counted from the flat netlist's mean for [array names ::clock_arrival::chosen]"
}

# The constraints propagate the clocks where they measure a mean arrival, which the named references
# skip, so every clock is propagated here, as sign-off times them.
set propagated 0
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    set_propagated_clock $clock
    incr propagated
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    fail "$session: clock [sta::get_name $clock] is not propagated"
  }
}
puts "flat_timing: $propagated clocks propagated after the constraints"

# A generated clock has its period once timing has been updated.
sta::worst_slack_cmd max

# The top's constraints do not carry the partitions' own exceptions between ring_clk and core_clk
# (the partition's constraints, functional modes: the ring node's handshake is bounded by one core_clk
# period and has no hold check), so they are set again on the partition's core_clk registers. The
# other direction, core_clk to ring_clk, the top bounds in the same way for the whole design.
if {$level eq "ptd_top" && $mode ne "shift"} {
  set core_period [get_property [get_clocks core_clk] period]
  if {!($core_period > 0)} {
    fail "$session: core_clk has no period ($core_period)"
  }
  set core_data {}
  foreach pin [all_registers -clock core_clk -data_pins] {
    if {[regexp {^u_sc\d/} [get_full_name $pin]]} {
      lappend core_data $pin
    }
  }
  # the enables of the partitions' clock gates, whose gating checks the same exceptions cover
  foreach pin [get_pins -hierarchical -quiet */u_icg/ENA] {
    if {[regexp {^u_sc\d/} [get_full_name $pin]]} {
      lappend core_data $pin
    }
  }
  if {![llength $core_data]} {
    fail "$session: no core_clk register data pins inside the partitions"
  }
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $core_data
  set_false_path -hold -from [get_clocks ring_clk] -to $core_data
  puts [format "flat_timing: the partitions' ring_clk to core_clk exceptions set on %d register and clock gate inputs, %.1f ps" \
    [llength $core_data] $core_period]
}

# collect the partition boundary pins
set boundary {}
if {$level eq "ptd_top"} {
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      if {[get_property $pin lib_pin_name] ni {core_clk ring_clk}} {
        lappend boundary $pin
      }
    }
  }
}

proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_sc\d)/} $name -> partition]} {
    return $partition
  }
  return top
}

proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return inf
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

# measure each check
set out [setting OUT_DIR]
set count [setting PATH_COUNT 10]
file mkdir $out
set rows {}
foreach {check side} {setup max hold min} {
  puts "flat_timing: $session $check"
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 \
    -fields {slew cap fanout} > $out/${mode}_${corner}_$check.txt

  # list the worst crossing paths
  set crossing_slack -
  set crossing {}
  set shown 0
  if {[llength $boundary]} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]]
    set listing [open $out/${mode}_${corner}_${check}_crossing.txt w]
    foreach end $ends {
      set start [[[$end path] start_path] pin]
      set finish [[$end path] pin]
      set line [format "%8s ps  %-6s -> %-6s  %s -> %s" [ps [$end slack]] [owner $start] [owner $finish] \
        [get_full_name $start] [get_full_name $finish]]
      puts $listing $line
      if {![llength $crossing]} {
        set crossing_slack [ps [$end slack]]
        set crossing [list "[owner $start]->[owner $finish]" "[get_full_name $start] -> [get_full_name $finish]"]
      }
      if {[incr shown] <= 3} {
        puts "flat_timing:   crossing $line"
      }
    }
    close $listing
    sta::set_report_path_format full_clock_expanded
    sta::redirect_file_append_begin $out/${mode}_${corner}_${check}_crossing.txt
    sta::report_path_ends [lrange $ends 0 2]
    sta::redirect_file_end
  }
  if {![llength $crossing]} {
    set crossing {- -}
  }
  lappend rows [list $mode $corner $check [ps $worst] [ps $total] $failing $crossing_slack {*}$crossing]
}

# give the least slack between the receive clocks, which bounds the skew of rx_clk_h at the pins
if {[llength [get_clocks -quiet rx_clk_f]] && [llength [get_clocks -quiet rx_clk_h]]} {
  foreach {from to} {rx_clk_h rx_clk_f rx_clk_f rx_clk_h} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        puts [format "flat_timing: receive clocks %s %s %s to %s %s ps, %s -> %s" $session $check $from $to \
          [ps [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
      } else {
        puts "flat_timing: receive clocks $session $check $from to $to no path"
      }
    }
  }
}

# write the session's rows
set summary [open $out/${mode}_${corner}.tsv w]
foreach row $rows {
  puts $summary [join $row "\t"]
  puts "flat_timing: result [join $row { | }]"
}
close $summary
