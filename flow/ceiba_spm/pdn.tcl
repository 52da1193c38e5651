set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ceiba_spm"}]
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL AND MESH GRID
# Rails on M1 and M2, M5 and M6 straps where the top has cells, M7 straps over
# the whole die, and an M8 and M9 mesh under the bumps. M8 and M9 straps are
# 2.0 um wide, the widest the rules allow, and alternate VDD and VSS every
# 4 um, so a 16 um bump pad covers two straps of its own net on M9. With
# 1.6 um straps and M7 at 10.8 um, the top's functional VDD drop stood at its
# limit (14.2 mV at 1.25 times the workload's power).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing of the rules deck
# (45 nm on V6), so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -macro -cells spm_bank -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $build/pdn.odb
