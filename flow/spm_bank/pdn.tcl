source [file join [file dirname [info script]] .. common session.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on the M6 straps, where
# the top's M7 straps land. Nothing is drawn above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars across the macro. The core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies [ord::get_db_block]

save_stage $::env(STAGE_OUTPUT)
