# Abstract and timing view of a level

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# Read the constraints without clock port drivers, because write_timing_model would count them into
# every arc of the view.
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# time the routed partition on its extracted parasitics with its built tree, the placed one on estimates
if {$::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# The clock ports get the transition that the level above delivers at them (CLOCK_PIN_TRANSITION:
# port and ps pairs), because the view's check values are scalars, taken at one clock slew, and an
# ideal edge made the partition's clock path inside faster than the top gives it.
set clock_transitions {}
if {[info exists ::env(CLOCK_PIN_TRANSITION)]} {
  set clock_transitions $::env(CLOCK_PIN_TRANSITION)
}
foreach {port transition} $clock_transitions {
  set_input_transition $transition [get_ports $port]
  puts "view: clock port $port at a transition of $transition ps"
}

proc fail {message} {
  puts "view: FAIL $message"
  exit 1
}

# Setup or hold value of one check arc of the view, in ps: the worst path from the data port to the
# registers of the clock, with the port's data at the clock port's edge. Clock uncertainty is left
# out, as write_timing_model leaves it out, and the level above adds its own. It is empty where the
# constraints time no such path, and "bounded" where a set_max_delay or set_min_delay times it.
proc check_value {port clock type edge} {
  set side [expr {$type eq "hold_rising" ? "min" : "max"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    return "bounded"
  }
  set inside [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
  set latency [$end target_clk_delay]
  set margin [$end margin]
  if {$type eq "hold_rising"} {
    set value [expr {$latency + $margin - $inside}]
  } else {
    set value [expr {$inside - $latency + $margin}]
  }
  return [sta::time_sta_ui $value]
}

# Rewrite the setup and hold values of a view written by write_timing_model. That command times the
# partition without the constraints' derates (the same view came out with and without them), so a
# view's check arcs lacked the on-chip variation inside the partition, which the level above cannot
# add to a check arc: at FF the fast view's hold time at rx_sample[22] was 63.3 ps where the flat
# netlist needs 76.5 ps (run top-15). Each value is first timed again without derates, which must give
# the value that write_timing_model wrote, and is then replaced by its value with the derates. A value
# whose path the constraints leave untimed (a hold check under set_false_path -hold between the clocks)
# or bound by set_max_delay (asynchronous reset pins) stays as written and is listed in the log, since
# the level above times such a path by the same exception, not by the arc.
proc derate_checks {file} {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input

  # the check arcs of the view, with the line of each value
  set arcs {}
  set pin ""
  set clock ""
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$type ni {hold_rising setup_rising combinational rising_edge falling_edge
                    min_clock_tree_path max_clock_tree_path}} {
        fail "$file: timing type $type at $pin is neither a delay arc nor a rising-edge setup or hold check"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)} $line]} {
      set edge ""
    } elseif {[regexp {^\s*values\("([-0-9.eE]+)"\)} $line -> value]} {
      if {$type in {hold_rising setup_rising}} {
        if {$edge eq "" || $clock eq ""} {
          fail "$file: a $type value at $pin without its clock or data edge (line [expr {$index + 1}])"
        }
        lappend arcs [list $index $pin $clock $type $edge $value]
      }
    } elseif {[regexp {values\(} $line] && $type in {hold_rising setup_rising}} {
      fail "$file: a $type arc at $pin is not a scalar (line [expr {$index + 1}])"
    }
    incr index
  }
  if {[llength $arcs] == 0} {
    fail "$file: no setup or hold arc was found"
  }

  # with the constraints' derates first, then with every derate at 1.0
  set derated {}
  foreach arc $arcs {
    lassign $arc index pin clock type edge value
    lappend derated [check_value $pin $clock $type $edge]
  }
  foreach type {cell_delay net_delay} {
    foreach side {early late} {
      set_timing_derate -$side 1.0 -$type
    }
  }
  set largest -1e9
  set unmatched {}
  set kept {}
  foreach arc $arcs new $derated {
    lassign $arc index pin clock type edge value
    set timed [check_value $pin $clock $type $edge]
    if {$timed in {"" bounded} || $new in {"" bounded}} {
      set reason [expr {"bounded" in [list $timed $new] ? "a path delay exception bounds it" : "the constraints time no such path"}]
      lappend kept "$pin $clock $type $edge left at $value ps: $reason"
      continue
    }
    if {abs($timed - $value) > 0.01} {
      lappend unmatched [format "%s %s %s %s: timed again without derates %.3f ps, the view has %.3f ps" $pin $clock $type $edge $timed $value]
      continue
    }
    set line [lindex $lines $index]
    regsub {values\("[^"]+"\)} $line [format {values("%.5f")} $new] line
    lset lines $index $line
    if {$new - $value > $largest} {
      set largest [expr {$new - $value}]
      set worst [format "%s %s %s %s, %.3f ps to %.3f ps" $pin $clock $type $edge $value $new]
    }
  }
  foreach line $kept {
    puts "view: $line"
  }
  foreach line $unmatched {
    puts "view: unmatched $line"
  }
  if {[llength $unmatched]} {
    fail "[llength $unmatched] of [llength $arcs] setup and hold values could not be timed again as written"
  }
  set output [open $file w]
  puts -nonewline $output [join $lines "\n"]
  close $output
  puts "view: [expr {[llength $arcs] - [llength $kept]}] of [llength $arcs] setup and hold values timed again without derates equal the written view, and take their derated values"
  puts "view: with the constraints' derates the largest change is at $worst"
}

if {$::env(LIB) ne ""} {
  set cell [[ord::get_db_block] getName]
  write_timing_model -library_name ${cell}_$::env(CORNER) -cell_name $cell $::env(LIB)
  derate_checks $::env(LIB)
}
if {$::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
