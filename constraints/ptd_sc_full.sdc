# Subcarrier partition, full rate

set mode full
set core_period 941.2
set core_uncertainty 28.3
set sample_top_budget 612.0

# ORFS reads a copy of this file from its results folder, so the shared part is also looked for
# beside the original, which SDC_FILE names.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints ptd_sc_common.sdc]]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints ptd_sc_common.sdc]
