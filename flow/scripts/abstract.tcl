# Partition abstract and timing view

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# Read the constraints without clock port drivers, because write_timing_model would count them into
# every arc of the view.
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ptd_sc_ss -cell_name ptd_sc $::env(LIB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
