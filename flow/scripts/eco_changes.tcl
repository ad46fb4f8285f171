# Cells and nets that a repair stage on the routed database changes

# The pins of a net, as instance/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The master, place and orientation of every cell, and the pins of every signal net
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

# Count the cells that the stage inserted, resized and moved since the snapshot, drop the wires of the
# nets whose pins changed or that reach such a cell, and print the counts. The router then routes the
# nets without wires and keeps the others.
proc eco_reroute {block before} {
  set inserted 0
  set resized 0
  set moved 0
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before cells $name]} {
      incr inserted
      dict set changed $name 1
      continue
    }
    lassign [dict get $before cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      dict set changed $name 1
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      dict set changed $name 1
    }
  }
  set dropped 0
  set routed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set drop [expr {![dict exists $before nets $name] || [dict get $before nets $name] ne [net_pins $net]}]
    if {!$drop} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set drop 1
          break
        }
      }
    }
    if {$drop && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $inserted cells inserted, $resized resized, $moved moved"
  puts "eco: $unrouted nets to route ($dropped of them dropped here), $routed keep their wires"
}

# Detailed routing of a repair stage. The router can stop with DRT-1231 (a pin without an access
# point) on a pin whose own net the stage left alone, next to cells that it added: in run top-36 the
# shift-mode stage stopped so at u_packer/tail_q[146]$_DFFE_PP_/SE. The wires of each such pin's net
# are then dropped too and the router runs again, at most three times; any other error, or a DRT-1231
# whose pin cannot be found, stops the stage.
proc eco_detailed_route {block drc_file} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {- printed} $pins {
      set iterm "NULL"
      foreach name [list $printed [string map {\\ {}} $printed]] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
          break
        }
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "eco: DRT-1231 names $printed, which is no connected pin of the design"
        error $message
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 at $printed, the wires of [$net getName] are dropped and detailed routing runs again"
    }
  }
}
