# Scan clock at the partitions' clock pins on the extracted wires
#
# Each partition was signed off with scan_clk on its core_clk and ring_clk pins at the same time. At
# the top the two pins hang on different trees: the core pins on the drawn trunk below the core test
# mux, the ring pins on the tree builder's ring tree below the ring test mux. The scan balance stage
# matches them on placement estimates, but on the routed top the ring pins came 147 ps after the core
# pins (run top-9, flat timing: shift-mode hold inside the partitions missed by 79 ps), because the
# ring tree gained long-wire buffers and the trunk runs on the upper layers. This stage matches them on
# the extracted wires, with the scan-only delay chains in front of the two test muxes' scan inputs.

# scan_clk arrival in ps at a pin at the scan corner, midway between early and late, of the edge that
# the pin acts on: the fall at a falling-edge register. On run top-11's wires the scan clock's fall came
# 41 to 51 ps after its rise at the two falling-edge registers of the receive clock trees, behind the
# scan-only chains, and sign-off's clock skew counts that edge.
set ::scan_corner slow
proc scan_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set arrivals [::clock_arrival::at_vertex $vertex $edge]
  set corners [expr {$::scan_corner eq "both" ? {slow fast} : [list $::scan_corner]}]
  set sum 0.0
  foreach corner $corners {
    if {![dict exists $arrivals scan_clk $corner]} {
      puts "scan_pins: scan_clk does not reach [get_full_name $pin] at the $corner corner"
      exit 1
    }
    set sum [expr {$sum + [dict get $arrivals scan_clk $corner]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $corners]}]]
}

# Time the design again after a change, unless the caller has just done so (::keep_timing).
proc refresh_timing {} {
  if {[info exists ::keep_timing] && $::keep_timing} {
    return
  }
  sta::delays_invalid
  sta::arrivals_invalid
  sta::worst_slack_cmd max
}

# An error that a command returns in ps, at the scan corner, or with SHIFT_TREE_CORNER = each at both
# corners: then the one larger in size, with its sign. The trees must meet at both corners, because
# shift-mode hold at the rx_sample ports binds at FF and at m_axis_tready at SS (runs top-19, top-20).
proc corner_error {args} {
  if {$::env(SHIFT_TREE_CORNER) ne "each"} {
    return [{*}$args]
  }
  set saved $::scan_corner
  set worst ""
  foreach corner {slow fast} {
    set ::scan_corner $corner
    set error [{*}$args]
    set ::keep_timing 1
    if {$worst eq "" || abs($error) > abs($worst)} {
      set worst $error
    }
  }
  set ::keep_timing 0
  set ::scan_corner $saved
  return $worst
}

# Ring pin less core pin arrival in ps of each partition, plus SCAN_RING_LEAD: the matching brings the
# ring pins that much before the core pins. Flat timing reads the two trees with their OCV from where
# they part at the scan port, where the partition's own sign-off parts them at its pins: on run
# top-24's wires shift-mode hold at FF from core_clk to ring_clk registers inside the partitions stood at
# -4.3 to 2.0 ps and from ring_clk to core_clk registers at 20.9 to 27.4 ps, which a lead of about
# 11 ps centres (scripts/flat_timing.sh).
proc scan_pin_differences {{report 0}} {
  refresh_timing
  set lead [expr {[info exists ::env(SCAN_RING_LEAD)] ? $::env(SCAN_RING_LEAD) : 0.0}]
  set differences {}
  foreach core [get_pins u_sc*/core_clk] {
    set partition [get_full_name [$core instance]]
    set core_time [scan_arrival $core]
    set ring_time [scan_arrival [get_pins $partition/ring_clk]]
    dict set differences $partition [expr {$ring_time - $core_time + $lead}]
    if {$report} {
      puts [format "scan_pins: %s core_clk %.1f ps, ring_clk %.1f ps, ring less core %.1f ps, lead %.1f ps" \
        $partition $core_time $ring_time [expr {$ring_time - $core_time}] $lead]
    }
  }
  if {[dict size $differences] == 0} {
    puts "scan_pins: no partition clock pins"
    exit 1
  }
  return $differences
}

# the latest partition's ring pin less core pin arrival
proc scan_pin_error {{report 0}} {
  return [tcl::mathfunc::max {*}[dict values [scan_pin_differences $report]]]
}

# one partition's ring pin less core pin arrival
proc partition_scan_error {partition} {
  return [dict get [scan_pin_differences] $partition]
}

# the latest ring pin less its core pin among some partitions
proc partitions_scan_error {partitions} {
  set differences [scan_pin_differences]
  return [tcl::mathfunc::max {*}[lmap partition $partitions {dict get $differences $partition}]]
}

# The delay buffers in front of a test mux's scan input, the one nearest the mux first. The farthest
# buffer stays: its input hangs on a long tap net of the core mux's scan path, and a buffer put there in
# its place has no extracted wire to it, so this stage misjudged the ring mux's scan input by about
# 50 ps at SS once its whole chain had been taken out and one buffer put back (run top-21).
proc scan_chain {mux} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst u_clock/$mux/u_gate1] findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match scandelay_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# take the chain buffer nearest the mux out
proc remove_scan_buffer {mux} {
  set buffer [lindex [scan_chain $mux] 0]
  set block [ord::get_db_block]
  set pin [[$block findInst u_clock/$mux/u_gate1] findITerm A]
  set feed [[$buffer findITerm A] getNet]
  set output [$pin getNet]
  $pin disconnect
  $pin connect $feed
  puts "scan_pins: $mux loses [$buffer getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# put one more buffer in front of the mux's scan input
proc add_scan_buffer {mux master index} {
  set block [ord::get_db_block]
  set pin [[$block findInst u_clock/$mux/u_gate1] findITerm A]
  set inst [odb::dbInst_create $block $master scandelay_${mux}_match_$index]
  set net [odb::dbNet_create $block scandelay_${mux}_match_net_$index]
  $net setSigType CLOCK
  lassign [[$pin getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$pin getNet]
  [$inst findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  puts "scan_pins: $mux gains [$inst getName]"
  return $inst
}

# put one delay buffer in front of a partition's ring_clk pin, beside the pin net's driver
proc add_ring_pin_buffer {partition master index} {
  set block [ord::get_db_block]
  set pin [[$block findInst $partition] findITerm ring_clk]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inst [odb::dbInst_create $block $master scandelay_${partition}_ring_$index]
  set output [odb::dbNet_create $block scandelay_${partition}_ring_net_$index]
  $output setSigType CLOCK
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  puts "scan_pins: $partition/ring_clk gains [$inst getName]"
  return $inst
}

# take the buffer nearest a partition's ring_clk pin out again
proc remove_ring_pin_buffer {partition buffer} {
  set pin [[[ord::get_db_block] findInst $partition] findITerm ring_clk]
  set output [$pin getNet]
  set feed [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $feed
  puts "scan_pins: $partition/ring_clk loses [$buffer getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# give a buffer the candidate master that leaves the error that a command returns nearest zero
proc fine_step {buffer candidates command} {
  set best [[$buffer getMaster] getName]
  set best_error [{*}$command]
  foreach name $candidates {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    set error [{*}$command]
    if {abs($error) < abs($best_error)} {
      set best $name
      set best_error $error
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "scan_pins: %s gets %s, %.1f ps" [$buffer getName] $best $best_error]
}

# First bring the latest partition's ring pin to its core pin: take buffers out of the ring mux's
# scan chain, or add them to the core mux's, one at a time while that brings the difference nearer
# zero, and give the chain buffer nearest a mux the master that leaves the least. Then delay each
# other partition's ring pin by its own buffers, the last of which gets the master that leaves the
# least. The ring tree's functional ring_clk passes these pin buffers too; inside a partition
# ring_clk and core_clk are unrelated in functional modes. Returns the names of the buffers that were
# added or given another master, for legalizing.
proc match_scan_pins {master candidates limit} {
  set added {}
  scan_pin_error 1
  set error [corner_error scan_pin_error]
  puts [format "scan_pins: latest ring pin less its core pin %.1f ps before" $error]
  for {set step 0} {$step < $limit} {incr step} {
    if {$error > 0} {
      set late u_ring_test_mux
      set early u_test_mux
    } else {
      set late u_test_mux
      set early u_ring_test_mux
    }
    if {[llength [scan_chain $late]] > 1} {
      set undo [list add $late]
      remove_scan_buffer $late
    } else {
      lappend added [add_scan_buffer $early $master [llength $added]]
      set undo [list remove $early]
    }
    set new_error [corner_error scan_pin_error]
    puts [format "scan_pins: latest ring pin less its core pin %.1f ps" $new_error]
    if {abs($new_error) >= abs($error)} {
      # the step overshot: take it back
      lassign $undo action mux
      if {$action eq "add"} {
        lappend added [add_scan_buffer $mux $master [llength $added]]
      } else {
        set added [lrange $added 0 end-1]
        remove_scan_buffer $mux
      }
      break
    }
    set error $new_error
  }
  set chain [concat [scan_chain u_ring_test_mux] [scan_chain u_test_mux]]
  if {[llength $chain] > 0} {
    fine_step [lindex $chain 0] $candidates {corner_error scan_pin_error}
    lappend added [lindex $chain 0]
  }

  # each other partition's ring pin
  set pin_chains {}
  foreach partition [dict keys [scan_pin_differences]] {
    set difference [corner_error partition_scan_error $partition]
    set pin_buffers {}
    while {[llength $pin_buffers] < $limit} {
      set buffer [add_ring_pin_buffer $partition $master [llength $pin_buffers]]
      set new_difference [corner_error partition_scan_error $partition]
      if {abs($new_difference) >= abs($difference)} {
        remove_ring_pin_buffer $partition $buffer
        break
      }
      lappend pin_buffers $buffer
      set difference $new_difference
    }
    if {[llength $pin_buffers] > 0} {
      fine_step [lindex $pin_buffers end] $candidates [list corner_error partition_scan_error $partition]
      set added [concat $added $pin_buffers]
      dict set pin_chains $partition [lindex $pin_buffers end]
    }
  }
  # The pin buffers load the ring tree and move the latest partition's pin again (by 6.2 ps in run
  # top-9): a second round of the fine steps.
  set unbuffered [lmap partition [dict keys [scan_pin_differences]] {
    expr {[dict exists $pin_chains $partition] ? [continue] : $partition}
  }]
  if {[llength $chain] > 0 && [llength $unbuffered] > 0} {
    fine_step [lindex $chain 0] $candidates [list corner_error partitions_scan_error $unbuffered]
  }
  dict for {partition buffer} $pin_chains {
    fine_step $buffer $candidates [list corner_error partition_scan_error $partition]
  }
  scan_pin_differences 1
  set names [lmap inst $added {$inst getName}]
  # then the top's registers of every tree together
  if {[info exists ::env(SHIFT_TREE_STEP)]} {
    lappend names {*}[balance_shift_trees $master $candidates $::env(SHIFT_TREE_STEP) $limit]
  }
  return [lsort -unique $names]
}

# The top's own registers of each tree in shift mode
#
# In shift mode one clock runs through every tree, so the top's registers of all trees make one clock
# and their skew is one figure. The scan balance stage matches the trees' means on placement
# estimates; on the routed top of run top-11 the host tree's registers came 86 ps after the core
# tree's, and the ring tree's registers follow the ring mux's scan chain, which the pin matching above
# shortens. This part brings each tree's mean to the core tree's on the extracted wires: the host and
# receive clock trees by their scan-only chains in front of their test muxes, the ring tree by delay
# buffers at its register leaves, because its mux's chain is set by the partitions' pins.

# the test mux whose tree clocks a pin, back through the tree's buffers and inverters
proc clock_tree_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    if {[string match u_clock/u_*_mux/u_merge [$source getName]]} {
      return [lindex [split [$source getName] /] 1]
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# the clock pins of the top's own registers, by tree; macros and partitions are left out
proc shift_tree_registers {} {
  set trees {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set tree [clock_tree_of $iterm]
    if {$tree ne ""} {
      dict lappend trees $tree $pin
    }
  }
  return $trees
}

# mean scan_clk arrival in ps of some clock pins, on fresh timing
proc shift_mean {pins} {
  refresh_timing
  set times [lmap pin $pins {scan_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# a tree's mean less the reference tree's
proc tree_offset {pins reference_pins} {
  set mean [shift_mean $pins]
  set ::keep_timing_saved [expr {[info exists ::keep_timing] ? $::keep_timing : 0}]
  set ::keep_timing 1
  set reference [shift_mean $reference_pins]
  set ::keep_timing $::keep_timing_saved
  return [expr {$mean - $reference}]
}

# each tree's mean, earliest and latest register, and the spread over all of them
proc report_shift_trees {trees} {
  set low ""
  set high ""
  dict for {tree pins} $trees {
    set times [lsort -real [lmap pin $pins {scan_arrival $pin}]]
    puts [format "scan_trees: %-16s %4d registers, %.1f to %.1f ps, mean %.1f ps" $tree [llength $times] \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    set low [expr {$low eq "" ? [lindex $times 0] : min($low, [lindex $times 0])}]
    set high [expr {$high eq "" ? [lindex $times end] : max($high, [lindex $times end])}]
  }
  puts [format "scan_trees: the top's registers %.1f to %.1f ps, %.1f ps apart" $low $high [expr {$high - $low}]]
}

# the instance that drives a net, or nothing
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang each register that comes more than a step after its tree's mean on the net one buffer nearer
# the root, and keep the move where it brings that register a half step earlier without making the
# tree's latest register later; repeat while moves are kept, at most three times. The rx_clk_f reset
# synchronizer's second flop hung on a long-wire buffer behind its first flop, 39 ps after it (run
# top-11). Judging each move by the tree's latest register alone kept two registers on one late buffer
# where they were: u_pause_sync's last two flops stayed 47 ps after the core tree's mean, and the
# falling-edge register sel_half 44 ps after its tree's, and these set sign-off's clock skew of run
# top-11. A buffer left without loads is removed.
# A move is judged on wires extracted before it, which lack the new connection, so the target net
# must stay within a leaf cluster of the tree builder: at most MOVE_MAX_SINKS sinks, and the register
# at most MOVE_MAX_DISTANCE um from the net's driver. Without that, run top-17 hung 54 registers on
# one long-wire buffer about 44 um away, and run top-16 hung nine on one net and failed the clock pin
# slew limit.
proc pull_late_registers {trees step} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    dict for {tree pins} $trees {
      set mean [shift_mean $pins]
      set times [lmap pin $pins {scan_arrival $pin}]
      set latest [tcl::mathfunc::max {*}$times]
      foreach pin $pins time $times {
        if {$time - $mean <= $step} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [net_source $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set upper [[$driver findITerm A] getNet]
        set upper_driver [net_source $upper]
        if {$upper_driver eq "" || ![regexp {^(BUF|NAND)} [[$upper_driver getMaster] getName]]} {
          continue
        }

        # stay within a leaf cluster of the tree builder
        if {[llength [$upper getITerms]] > $::env(MOVE_MAX_SINKS)} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lassign [$upper_driver getLocation] driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > $::env(MOVE_MAX_DISTANCE)} {
          continue
        }
        $iterm disconnect
        $iterm connect $upper
        shift_mean $pins
        set new_time [scan_arrival $pin]
        set new_latest [tcl::mathfunc::max {*}[lmap other $pins {scan_arrival $other}]]
        if {$new_time > $time - $step / 2 || $new_latest > $latest} {
          $iterm disconnect
          $iterm connect $net
          continue
        }
        puts [format "scan_trees: %s moves from %s to %s, %.1f ps instead of %.1f, %s latest %.1f ps" \
          [get_full_name $pin] [$net getName] [$upper getName] $new_time $time $tree $new_latest]
        set latest $new_latest
        incr moved
        if {[llength [$net getITerms]] == 1} {
          puts "scan_trees: [$driver getName] has no load left and is removed"
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
      }
    }
    if {$moved == 0} {
      break
    }
  }
  shift_mean [dict get $trees u_test_mux]
}

# Put each register of the other trees that comes more than EARLY_LIMIT ps before the core tree's mean
# behind delay buffers of its own, beside it. Sign-off's clock skew is the spread of every register of
# the top, and on run top-21 three registers of the receive clock tree (rate_pause[1], rate_pause[3]
# and u_half_enabled_sync's first flop) set its low end at SS, 18 ps before the next. The core tree's
# registers are left alone, because they are balanced against the partitions for the functional
# clock, and so are the rate mux's enable flops and the falling-edge flop that takes the half-rate
# enable into rx_clk_f (SHIFT_KEEP_REGISTERS), whose gating and setup and hold checks bound them.
proc delay_early_registers {trees reference master step} {
  set block [ord::get_db_block]
  set added {}

  # time the ring leaves' new delay buffers first
  refresh_timing
  dict for {tree pins} $trees {
    if {$tree eq "u_test_mux"} {
      continue
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set keep 0
      foreach pattern $::env(SHIFT_KEEP_REGISTERS) {
        if {[string match $pattern $name]} {
          set keep 1
        }
      }
      set time [scan_arrival $pin]
      if {$keep || $time >= $reference - $::env(EARLY_LIMIT)} {
        continue
      }
      set buffers [expr {max(1, int(round(($reference - $time) / $step)))}]
      set iterm [sta::sta_to_db_pin $pin]
      set feed [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      for {set i 0} {$i < $buffers} {incr i} {
        set index [llength $added]
        set inst [odb::dbInst_create $block $master clkdelay_shift_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $feed
        set feed [odb::dbNet_create $block clkdelay_shift_net_$index]
        $feed setSigType CLOCK
        [$inst findITerm Y] connect $feed
        lappend added $inst
      }
      $iterm disconnect
      $iterm connect $feed
      puts [format "scan_trees: %s of %s at %.1f ps against %.1f, %d buffers" $name $tree $time $reference $buffers]
    }
  }
  return $added
}

# The trees are balanced at SHIFT_TREE_CORNER: slow, fast, both (the mean of the two arrivals) or
# each (the larger of the two offsets). Balanced at SS, the host_clk registers came 33 to 37 ps
# before the top's core_clk registers at FF (runs top-15 and top-17), which moved the mean arrival that
# the shift-mode port budgets count from early, and the rx_sample ports needed hold buffers that their
# functional setup cannot afford. Balanced at FF, they came 47 ps after them at SS (run top-19), and
# m_axis_tready did. The cause was the core tree's scan path, which runs through long wires, whose
# delay FF does not shorten as it shortens the other trees' delay buffers; the scan balance stage now
# gives each other tree the tap on that path that meets the core tree at both corners, and this stage
# sets the chains' lengths and then their buffers' masters, FINE_BUFFERS of them nearest each mux, so
# that the larger of the two offsets is least.
# Returns the names of the buffers that were added or given another master, for legalizing.
proc balance_shift_trees {master candidates step limit} {
  set ::scan_corner [expr {$::env(SHIFT_TREE_CORNER) eq "each" ? "both" : $::env(SHIFT_TREE_CORNER)}]
  set trees [shift_tree_registers]
  foreach tree {u_test_mux u_ring_test_mux} {
    if {![dict exists $trees $tree]} {
      puts "scan_trees: no registers below $tree"
      exit 1
    }
  }
  shift_mean [dict get $trees u_test_mux]
  report_shift_trees $trees
  pull_late_registers $trees $step
  set core_pins [dict get $trees u_test_mux]
  set reference [shift_mean $core_pins]
  set changed {}

  # the other trees' scan-only chains, one buffer at a time while that brings the mean nearer
  dict for {tree pins} $trees {
    if {$tree in {u_test_mux u_ring_test_mux}} {
      continue
    }
    set offset [corner_error tree_offset $pins $core_pins]
    for {set count 0} {$count < $limit && abs($offset) > $step / 2} {incr count} {
      if {$offset > 0} {
        if {[llength [scan_chain $tree]] <= 1} {
          break
        }
        remove_scan_buffer $tree
        set undo add
      } else {
        lappend changed [add_scan_buffer $tree $master tree$count]
        set undo remove
      }
      set new_offset [corner_error tree_offset $pins $core_pins]
      if {abs($new_offset) >= abs($offset)} {
        if {$undo eq "add"} {
          lappend changed [add_scan_buffer $tree $master undo$count]
        } else {
          set changed [lrange $changed 0 end-1]
          remove_scan_buffer $tree
        }
        break
      }
      set offset $new_offset
    }
    foreach buffer [lrange [scan_chain $tree] 0 [expr {$::env(FINE_BUFFERS) - 1}]] {
      fine_step $buffer $candidates [list corner_error tree_offset $pins $core_pins]
      lappend changed $buffer
    }
    foreach corner {slow fast} {
      set ::scan_corner $corner
      puts [format "scan_trees: %s mean %.1f ps from the core tree's at the %s corner" $tree \
        [tree_offset $pins $core_pins] $corner]
    }
    set ::scan_corner [expr {$::env(SHIFT_TREE_CORNER) eq "each" ? "both" : $::env(SHIFT_TREE_CORNER)}]
  }

  # the ring tree's registers, leaf by leaf, behind chains of delay buffers beside the leaf's driver
  set leaves {}
  foreach pin [dict get $trees u_ring_test_mux] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$iterm getNet] [list $iterm $pin]
  }
  shift_mean [dict get $trees u_test_mux]
  set block [ord::get_db_block]
  set added 0
  dict for {net loads} $leaves {
    set times [lmap load $loads {scan_arrival [lindex $load 1]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set buffers [expr {int(round(($reference - $mean) / $step))}]
    if {$buffers < 0} {
      puts [format "scan_trees: %s clocks %d ring registers at %.1f ps, %.1f ps after the core tree" \
        [$net getName] [llength $loads] $mean [expr {$mean - $reference}]]
    }
    if {$buffers < 1} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lassign [$driver getLocation] x y
    set feed $net
    for {set i 0} {$i < $buffers} {incr i} {
      set inst [odb::dbInst_create $block $master clkdelay_ringshift_$added]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed
      set feed [odb::dbNet_create $block clkdelay_ringshift_net_$added]
      $feed setSigType CLOCK
      [$inst findITerm Y] connect $feed
      lappend changed $inst
      incr added
    }
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $feed
    }
    puts [format "scan_trees: %s clocks %d ring registers at %.1f ps against %.1f, %d buffers" [$net getName] \
      [llength $loads] $mean $reference $buffers]
  }
  lappend changed {*}[delay_early_registers $trees $reference $master $step]
  shift_mean [dict get $trees u_test_mux]
  report_shift_trees $trees
  foreach corner {slow fast} {
    set ::scan_corner $corner
    shift_mean [dict get $trees u_test_mux]
    puts "scan_trees: at the $corner corner"
    report_shift_trees $trees
  }
  set ::scan_corner slow
  return [lsort -unique [lmap inst $changed {$inst getName}]]
}
