# Shift-mode hold between a partition's two clock trees, at a margin of its own
#
# In shift mode scan_clk enters the partition at both clock pins, core_clk and ring_clk, and the
# partition's own timing sees the two pins at one time. At the top the two pins hang on different
# trees, which part at the scan port some 200 ps above them, so flat timing derates the launch tree
# early and the capture tree late over that length too, and the top's pin matching leaves a few ps
# between the pins. In run top-28 on partition sc-6, the hold slack at FF from u_regs/acc_ack to
# u_ack_sync/stage_q[0][0] was +28.5 ps in the partition's routed timing and -3.1 ps in flat timing
# of u_sc0 (scripts/flat_timing.sh), while the next path between the trees had +43.0 ps here.
#
# Each path from the registers of one tree to those of the other whose hold slack, at FF on the
# placement estimate, is under CROSS_HOLD_MARGIN ps gets delay buffers (CROSS_HOLD_BUFFER) in front of
# its endpoint, one at a time, until it reaches the margin, at most CROSS_HOLD_STEPS each. A
# register belongs to the tree of the clock port that its clock pin is traced back to through
# buffers, inverters and clock gates. Returns the number of buffers added; they are legalized with
# the stage's other new cells.

# the clock port that drives a register's clock pin, or nothing
proc cross_hold_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # a clock gate passes its clock input, a buffer or inverter its only input
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# put one delay buffer in front of an input pin, at its instance's place
proc cross_hold_buffer {iterm master index} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master crosshold_$index]
  set output [odb::dbNet_create $block crosshold_net_$index]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm Y] connect $output
  return $inst
}

# the worst hold slack in ps at FF from some registers to an endpoint pin, or nothing
proc cross_hold_slack {from pin} {
  set ends [find_timing_paths -from $from -to $pin -path_delay min -corner fast]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc repair_cross_hold {margin steps master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "cross_hold: no master $master_name"
    exit 1
  }
  set trees [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set port [cross_hold_port $iterm]
    if {$port ne ""} {
      dict lappend trees $port $pin
    }
  }
  dict for {port pins} $trees {
    puts "cross_hold: [llength $pins] registers on the tree of $port"
  }
  set added 0
  foreach launch [dict keys $trees] {
    foreach capture [dict keys $trees] {
      if {$launch eq $capture} {
        continue
      }
      set from [get_cells -of_objects [dict get $trees $launch]]
      set ends [find_timing_paths -from $from -to [get_cells -of_objects [dict get $trees $capture]] -path_delay min -corner fast \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
      puts "cross_hold: [llength $ends] endpoints from $launch to $capture under $margin ps"
      foreach end $ends {
        set pin [[$end path] pin]
        set iterm [sta::sta_to_db_pin $pin]
        set slack [expr {[$end slack] * 1e12}]
        set start $slack
        set count 0
        while {$slack < $margin && $count < $steps} {
          cross_hold_buffer $iterm $master $added
          incr added
          incr count
          estimate_parasitics -placement
          set slack [cross_hold_slack $from $pin]
        }
        puts [format "cross_hold: %s from %.1f to %.1f ps with %d buffers" [get_full_name $pin] $start $slack $count]
      }
    }
  }
  return $added
}
