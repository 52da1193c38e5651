# The mode's constraints are read on the level's final database at the slow corner, with the
# clocks propagated through the built tree and the extracted wires, and written back resolved.
# The port budgets then name the register clock pin that they count from, and the SDC needs
# nothing beyond the netlist.
set level $::env(LEVEL)
if {$level eq "spm_bank"} {
  source flow/common/session.tcl
  read_corners slow
} else {
  set ::env(TOP_CORNERS) slow
  source flow/ceiba_spm/libraries.tcl
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUT)
