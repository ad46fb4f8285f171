# Receive clock pin buffer chosen on the extracted wires
#
# At full rate the core clock's high phase at the rate mux output is half the rx_clk_f period plus
# the path's falling delay less its rising delay from the rx_clk_f pin, and its low phase the other
# way round. Both must stay at least 470 ps of the 470.6 ps half period, so the difference must lie
# within 0.6 ps either way. The buffer chosen on the wires of an earlier run left 0.7 ps (run top-8),
# so the choice is made here on this layout's own extracted wires, at both corners as the rate-switch
# simulation measures them: chosen at the slow corner alone, the buffer of run top-35 left a low
# phase of 469.9 ps at FF there.

# fall less rise delay in ps from the rx_clk_f pin to the rate mux output at a corner (slow or fast),
# from the arrivals of core_clk's two edges there: the late ones at the slow corner and the early
# ones at the fast corner, as the simulation takes the maximum and the minimum delays
proc rate_mux_duty_error {corner} {
  sta::delays_invalid
  sta::arrivals_invalid
  sta::worst_slack_cmd max
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set vertex [lindex [[get_pins u_clock/u_rate_mux/u_merge/Y] vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ core_clk " [$path tag]]} {
        dict set found $edge [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![dict exists $found rise] || ![dict exists $found fall]} {
    puts "pin_buffer: no $corner core_clk arrival of both edges at u_clock/u_rate_mux/u_merge/Y"
    exit 1
  }
  set half [expr {[sta::time_sta_ui [[sta::find_clock core_clk] period]] / 2.0}]
  return [expr {[dict get $found fall] - $half - [dict get $found rise]}]
}

# Give the buffer that the rx_clk_f pin drives each candidate master in turn and keep the one whose
# larger difference of the two corners is smallest. Returns the buffer instance.
proc choose_pin_buffer {candidates} {
  set block [ord::get_db_block]
  set buffer ""
  foreach iterm [[$block findNet rx_clk_f] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    puts "pin_buffer: the rx_clk_f pin drives no buffer"
    exit 1
  }
  set half [expr {[sta::time_sta_ui [[sta::find_clock core_clk] period]] / 2.0}]
  set best ""
  set best_error 0.0
  foreach name [concat [list [[$buffer getMaster] getName]] $candidates] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      puts "pin_buffer: no cell $name"
      exit 1
    }
    $buffer swapMaster $master
    set slow [rate_mux_duty_error slow]
    set fast [rate_mux_duty_error fast]
    set error [expr {max(abs($slow), abs($fast))}]
    puts [format "pin_buffer: %-22s fall less rise %6.2f ps at SS and %6.2f ps at FF, shorter phase %6.2f ps" \
      $name $slow $fast [expr {$half - $error}]]
    if {$best eq "" || $error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "pin_buffer: %s gets %s, at most %.2f ps at either corner" [$buffer getName] $best $best_error]
  return $buffer
}
