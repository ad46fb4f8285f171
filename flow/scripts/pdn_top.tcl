# Top level power grid

read_db $::env(IN_ODB)

# connect every supply pin, the partitions' and SRAMs' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# rails on M1 and M2, straps on M5, M6 and M7; M6 and M7 run over the partitions
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts, because pdngen's default array stands closer than the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# reach the partitions' M5 straps from M6
define_pdn_grid -name partition -macro -cells ptd_sc -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M6}

# Reach the SRAMs' M4 supply rails with three M5 straps of their own over the rails. The signal pins
# sit on M4 at the west edge, so the straps start 1.5 um inside it, and a 3 um halo keeps the core
# straps out of the pin escape.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -grid_over_pg_pins \
  -halo {3.0 3.0 3.0 3.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -number_of_straps 3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# check both nets
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT_ODB)
