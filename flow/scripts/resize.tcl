# Electrical repair and SLVT share

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# time at the slow corner, with the derates of the constraints
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Free the scan enable, which the constraints hold by case analysis, so that repair buffers its fanout.
if {[info exists ::env(FREE_INPUTS)]} {
  unset_case_analysis [get_ports $::env(FREE_INPUTS)]
}

# Free the inputs that every mode holds, such as test_mode, for this electrical repair only. No later
# stage times them, but their nets still have a slew limit.
if {[info exists ::env(HELD_INPUTS)] && $::env(HELD_INPUTS) ne ""} {
  unset_case_analysis [get_ports $::env(HELD_INPUTS)]
}
estimate_parasitics -placement

# buffer the scan inputs that stitching has just joined, then repair slew, capacitance and fanout
buffer_ports -inputs
repair_design -verbose
global_connect
estimate_parasitics -placement

# rank the SLVT cells by the slack at their outputs
set count 0
set ranked {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr count
  if {![string match *_SL $master]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  lappend ranked [list $slack $cell $master]
}

# Swap the SLVT cells with the most slack to LVT of the same footprint until the SLVT share is
# within the limit. Synthesis maps for delay and leaves more SLVT than the limit allows.
set excess [expr {[llength $ranked] - int($::env(SLVT_SHARE) * $count)}]
set swapped 0
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
  lassign $entry slack cell master
  if {$slack < $::env(SWAP_SLACK)} {
    break
  }
  replace_cell $cell [get_lib_cells */[regsub {_SL$} $master _L]]
  incr swapped
}
puts [format "resize: %d of %d SLVT cells swapped to LVT, SLVT share %.1f%%" $swapped [llength $ranked] \
  [expr {100.0 * ([llength $ranked] - $swapped) / $count}]]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_ODB)
