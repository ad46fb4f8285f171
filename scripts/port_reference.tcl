# Port timing references of the top, as the top's own timing takes them
#
# The top's constraints count its port budgets from the register nearest each clock's mean arrival at
# the top's own registers, with the partitions as macros. This session loads the routed top as sign-off
# does (the layout with the partitions and SRAMs by their Liberty), reads one mode's constraints at one
# corner and writes, for each clock, the register clock pin that the constraints chose:
#   CLOCK PIN
# scripts/flat_timing.tcl names these pins in port_reference before it reads the same constraints on
# the flat netlist, whose partition registers would otherwise move the mean.

proc fail {message} {
  puts "port_reference: FAIL $message"
  exit 1
}

foreach name {IN_ODB LIB_FILES SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set session "$::env(MODE) $::env(CORNER)"
set inputs [concat [list $::env(IN_ODB) $::env(SDC)] $::env(LIB_FILES)]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  lappend inputs $::env(SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$session: $file is missing"
  }
}

read_db $::env(IN_ODB)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "port_reference: $session, parasitics from $::env(SPEF)"
} else {
  puts "port_reference: $session, NO PARASITICS"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "$session: $::env(SDC): $message"
}
if {[llength [info procs ::port_reference]] != 1} {
  fail "$session: $::env(SDC) defines no port_reference, so a flat run could not take these pins"
}
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
  fail "$session: the constraints chose no reference register; is the clock tree built?"
}

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set split [string first , $key]
  set clock [string range $key 0 [expr {$split - 1}]]
  if {[dict exists $references $clock]} {
    fail "$session: two reference registers for $clock"
  }
  dict set references $clock [sta::get_full_name $::clock_arrival::chosen($key)]
}
set output [open $::env(OUT).tmp w]
dict for {clock pin} $references {
  puts $output "$clock $pin"
  puts "port_reference: $session $clock $pin"
}
close $output
file rename -force $::env(OUT).tmp $::env(OUT)
