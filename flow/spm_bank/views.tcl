source [file join [file dirname [info script]] .. common session.tcl]
file mkdir $::env(STAGE_OUTPUT)

# ABSTRACT ONLY
# Before placement there is no timing to model, and the LEF alone lets the top start.
if {$::env(VIEW_CORNER) eq "none"} {
  read_db $::env(STAGE_INPUT)
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)/spm_bank.lef
  exit
}

# TIMING MODEL
# One corner per session: with both loaded, the fast model takes the slow clock-to-output.
# views.sdc has no driving cell, which would otherwise be counted into every arc. The clock is
# propagated through the built tree, so every arc carries the insertion delay.
set corner $::env(VIEW_CORNER)
open_stage $::env(STAGE_INPUT) [list [file join [file dirname [info script]] .. .. constraints spm_bank views.sdc]] $corner
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_timing_model -library_name spm_bank_$corner -cell_name spm_bank $::env(STAGE_OUTPUT)/spm_bank_$corner.lib
write_spef $::env(STAGE_OUTPUT)/spm_bank_$corner.spef

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)/spm_bank.lef
}
