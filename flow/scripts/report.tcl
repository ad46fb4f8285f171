# Stage reports and flow checks

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORT_DIR)
set prefix $::env(REPORT_DIR)/$::env(STAGE)
set failures {}

# read the main constraints and keep their warnings
tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# time the worst path of each clock
tee -file $prefix.timing.txt -quiet \
  [list report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1]
tee -file $prefix.timing.txt -append -quiet \
  [list report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 \
  -fields {fanout cap slew} -digits 1]
set slack_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    lappend slack_lines [format "%-10s no paths" $name]
  } else {
    lappend slack_lines [format "%-10s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $name $worst $total $failing]
  }
}

# list the endpoints that no constraint reaches
tee -variable setup_log -quiet \
  [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> unconstrained
set output [open $prefix.constraints.txt w]
puts $output $setup_log
close $output
tee -file $prefix.constraints.txt -append -quiet \
  [list report_checks -unconstrained -path_delay max -group_path_count 20 -format end]
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# list constraints that match nothing, in every mode
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend unmatched "[file tail $::env(FLOW_SDC)]: $line"
  }
}
foreach sdc $::env(OTHER_SDC) {
  tee -variable log -quiet [list read_sdc $sdc]
  foreach line [split $log "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
      lappend unmatched "[file tail $sdc]: $line"
    }
  }
}
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraints match nothing"
}

# count cells by Vt and by unit
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
array set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[$master getName] eq "ptd_sc"} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top level)"}]
  incr units($unit)
}
set unit_lines {}
foreach unit [lsort [array names units]] {
  lappend unit_lines [format "  %-28s %7d" $unit $units($unit)]
}

# compute the utilization over the core less the partitions
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_um2 - $partition_area)}]

# check each macro: placed, on the grid, inside the core, and clear of the others
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend illegal "$name not placed"
    continue
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if {$::env(LEGAL)} {
  set violations [check_placement -verbose -report_file $prefix.placement.txt]
  if {$violations > 0} {
    lappend illegal "check_placement: $violations violations"
  }
}
if {[llength $illegal] > 0} {
  lappend failures "[llength $illegal] illegal macro or placement findings"
}

# check every supply pin
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set grid_options [expr {$::env(LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend floating "$net grid: $message"
  }
}
if {[llength $floating] > 0} {
  lappend failures "[llength $floating] unconnected supplies"
}

# write the summary
set summary [list \
  "stage $::env(STAGE) of [$block getName]" \
  [format "core %.3f x %.3f um, die %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]] \
  [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, over core %.1f um2 less partitions %.1f um2)" \
    $utilization $cell_area $macro_area $core_um2 $partition_area] \
  [format "cells %d, SLVT %d (%.1f%%, limit 35%%)" $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
  "cells by unit:" {*}$unit_lines \
  "setup at SS, full mode, 5% OCV, estimated parasitics:" {*}$slack_lines \
  "unconstrained endpoints $unconstrained" \
  "constraints that match nothing [llength $unmatched]" {*}$unmatched \
  "illegal macro or placement findings [llength $illegal]" {*}[lrange $illegal 0 20] \
  "unconnected supplies [llength $floating]" {*}[lrange $floating 0 20] \
  "result [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "pass"}]"]
set output [open $prefix.summary.txt w]
puts $output [join $summary "\n"]
close $output
puts [join $summary "\n"]

if {[llength $failures] > 0} {
  exit 1
}
