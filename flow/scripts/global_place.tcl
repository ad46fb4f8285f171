# Global placement

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# time at the slow corner, with the derates of the constraints
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Give each tied pin its own tie cell before placement, so that the placer keeps them out of the
# keep-outs beside the macros.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# drop the synthesis buffers, which placement repair replaces, and buffer the ports
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# connect the supplies of the port and repair buffers
global_connect

# report the estimate
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_ODB)
