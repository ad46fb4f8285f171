# Clock insertion and skew at every sink

if {![info exists ::env(MODE)] || $::env(MODE) ni {full half}} {
  puts "clock_insertion: FAIL core_clk is measured in the full and half modes only"
  exit 1
}

# load the flat design
set ::load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
read_constraints $sdc

# list the clocks and their limits
# The top's skew limits cover the tree below each clock's source with its OCV (the plan's Budgets
# section keeps 44 ps for 5% OCV on the 440 ps below the mux), so they hold the derated skew less the
# early and late difference at the source, which every sink shares: the rate mux output for core_clk
# and the port for host_clk. The skew derated without that credit is reported beside it. The
# partition's 30 ps is its share before OCV, which the top's budget keeps apart, so it holds the skew
# without derate.
if {$level eq "ptd_top"} {
  set receive_clock [dict get {full rx_clk_f half rx_clk_h} $mode]
  set core_source [lindex [[sta::find_clock core_clk] sources] 0]
  set clocks [list \
    [list core_clk $core_source [sta::get_port_pin [get_ports $receive_clock]] $receive_clock 600 100 credited] \
    [list host_clk [sta::get_port_pin [get_ports host_clk]] [sta::get_port_pin [get_ports host_clk]] host_clk 350 80 credited]]
} else {
  set clocks [list \
    [list core_clk [sta::get_port_pin [get_ports core_clk]] [sta::get_port_pin [get_ports core_clk]] core_clk 240 30 nominal]]
}

# trace a tree through the netlist
set cell_kinds {}
proc cell_kind {cell} {
  global cell_kinds
  set name [$cell name]
  if {![dict exists $cell_kinds $name]} {
    set kind logic
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[get_property $port is_register_clock]} {
        set kind register
        break
      }
      if {[get_property $port is_clock]} {
        set kind [expr {[get_property $cell is_memory] ? "register" : "gate"}]
      }
    }
    $ports finish
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

proc netlist_sinks {start} {
  set sinks {}
  set data 0
  set drivers [list $start]
  set seen [dict create [get_full_name $start] 1]
  for {set next 0} {$next < [llength $drivers]} {incr next} {
    set loads [[lindex $drivers $next] connected_pin_iterator]
    while {[$loads has_next]} {
      set pin [$loads next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      set port [$pin liberty_port]
      set kind [cell_kind [[$pin instance] liberty_cell]]
      if {$kind eq "register"} {
        if {[get_property $port is_register_clock] || [get_property $port is_clock]} {
          lappend sinks $pin
        } else {
          incr data
        }
        continue
      }
      set outputs [[$pin instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[get_property $output direction] eq "output" && ![dict exists $seen [get_full_name $output]]} {
          dict set seen [get_full_name $output] 1
          lappend drivers $output
        }
      }
      $outputs finish
    }
    $loads finish
  }
  return [list $sinks $data]
}

# find the active clock edge
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# get a clock arrival in ps
proc arrival {pin edge clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
    set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
  }
  $paths finish
  return $found
}

proc owner {pin} {
  if {[regexp {^(u_sc\d)/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return $::level
}

# check the netlist sinks against the timed ones
set out [setting OUT_DIR]
file mkdir $out
sta::worst_slack_cmd max
set registers [all_registers -clock_pins]
foreach inst [sta::network_leaf_instances] {
  if {[get_property [$inst liberty_cell] is_memory]} {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property [$pin liberty_port] is_clock]} {
        lappend registers $pin
      }
    }
    $pins finish
  }
}
set traced {}
foreach entry $clocks {
  lassign $entry clock start reference reference_clock
  lassign [netlist_sinks $start] sinks data
  puts "clock_insertion: $clock tree from [get_full_name $start]: [llength $sinks] clock pins in the netlist, $data data pins"
  if {![llength $sinks]} {
    fail "$session: no clock pin on the $clock tree"
  }
  set in_tree {}
  foreach pin $sinks {
    dict set in_tree [get_full_name $pin] 1
  }
  set timed {}
  foreach pin $registers {
    if {![dict exists $in_tree [get_full_name $pin]] && [get_property [$pin liberty_port] is_clock]
        && [cell_kind [[$pin instance] liberty_cell]] eq "register" && [arrival $pin [active_edge $pin] $clock max] ne ""} {
      lappend timed [get_full_name $pin]
    }
  }
  set unclocked {}
  set edges {}
  foreach pin $sinks {
    set edge [active_edge $pin]
    dict set edges $pin $edge
    if {[arrival $pin $edge $clock max] eq ""} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $timed] || [llength $unclocked]} {
    fail "$session: $clock reaches [llength $timed] clock pins outside its netlist tree ([lrange $timed 0 4]),\
      and [llength $unclocked] of its [llength $sinks] netlist sinks get no $clock edge ([lrange $unclocked 0 4])"
  }
  dict set traced $clock [list $sinks $edges [expr {[llength $sinks] - [llength $unclocked] + [llength $timed]}]]
}

# measure with and without derates
set measured {}
foreach pass {derated nominal} {
  if {$pass eq "nominal"} {
    unset_timing_derate
  }
  sta::worst_slack_cmd max
  foreach entry $clocks {
    lassign $entry clock start reference reference_clock
    lassign [dict get $traced $clock] sinks edges
    set origin_late [arrival $reference rise $reference_clock max]
    set origin_early [arrival $reference rise $reference_clock min]
    set shared_late [arrival $start rise $clock max]
    set shared_early [arrival $start rise $clock min]
    if {"" in [list $origin_late $origin_early $shared_late $shared_early]} {
      fail "$session: no $clock edge at [get_full_name $reference] or [get_full_name $start]"
    }
    dict set measured $clock $pass shared [expr {$shared_late - $shared_early}]
    foreach pin $sinks {
      set edge [dict get $edges $pin]
      dict set measured $clock $pass late $pin [expr {[arrival $pin $edge $clock max] - $origin_late}]
      dict set measured $clock $pass early $pin [expr {[arrival $pin $edge $clock min] - $origin_early}]
    }
  }
}

# write the sinks and judge
set rows {}
foreach entry $clocks {
  lassign $entry clock start reference reference_clock insertion_limit skew_limit judged
  lassign [dict get $traced $clock] sinks edges timed_count
  set listing [open $out/${mode}_${corner}_${clock}_sinks.tsv w]
  puts $listing "sink\tlevel\tcell\tedge\tinsertion_ps\tlate_ps\tearly_ps"
  set nominal {}
  set late {}
  set early {}
  foreach pin $sinks {
    set value [dict get $measured $clock nominal late $pin]
    lappend nominal $value
    lappend late [dict get $measured $clock derated late $pin]
    lappend early [dict get $measured $clock derated early $pin]
    puts $listing [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" [get_full_name $pin] [owner $pin] \
      [[[$pin instance] liberty_cell] name] [dict get $edges $pin] $value [lindex $late end] [lindex $early end]]
  }
  close $listing
  set smallest [tcl::mathfunc::min {*}$nominal]
  set largest [tcl::mathfunc::max {*}$nominal]
  set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
  set skew [expr {$largest - $smallest}]
  set derated_skew [expr {[lindex $late [lsearch -exact $nominal $largest]] - [lindex $early [lsearch -exact $nominal $smallest]]}]
  set credited_skew [expr {$derated_skew - [dict get $measured $clock derated shared]}]
  set judged_skew [dict get [dict create credited $credited_skew nominal $skew] $judged]

  # The insertion budget is a sum of nominal delays, so the latest sink without derate is held to it.
  set verdict [expr {$largest <= $insertion_limit && $judged_skew <= $skew_limit ? "pass" : "FAIL"}]

  # report each level
  set levels {}
  foreach pin $sinks value $nominal {
    dict lappend levels [owner $pin] $value
  }
  dict for {name values} $levels {
    puts [format "clock_insertion:   %s %-6s %6d sinks  insertion %6.1f to %6.1f ps, skew %5.1f ps" $clock $name \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }

  set row [list $level $mode $corner $clock [get_full_name $reference] $timed_count [llength $sinks] \
    [format %.1f $smallest] [format %.1f $largest] [format %.1f $mean] [format %.1f $skew] \
    [format %.1f $derated_skew] [format %.1f $credited_skew] "$insertion_limit" "$skew_limit ($judged)" $verdict]
  lappend rows $row
  puts "clock_insertion: result [join $row { | }]"
}

set summary [open $out/${mode}_$corner.tsv w]
foreach row $rows {
  puts $summary [join $row "\t"]
}
close $summary
