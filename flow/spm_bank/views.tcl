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

# CLOCK PIN SLEW
# The model is characterized at the slew that the top's root gate gives the partition's clock
# pin, not at an ideal edge. On the routed top of 1ece357 the eight pins read 51 to 113 ps at
# SS and 25 to 46 ps at FF (top-14); typical is taken between them.
set_input_transition [dict get {slow 85 fast 40 typical 60} $corner] [get_ports clk]
# The extracted parasitics reach the timer only when the SPEF is read back. Until top-14 the
# model was written before that, from wires that the timer had not been given: its clock tree
# paths then read 161.7 ps at SS against about 240 ps with the SPEF read (top-14).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT)/spm_bank_$corner.spef
read_spef $::env(STAGE_OUTPUT)/spm_bank_$corner.spef
write_timing_model -library_name spm_bank_$corner -cell_name spm_bank $::env(STAGE_OUTPUT)/spm_bank_$corner.lib

# INSERTION
# The top balances its own registers against the partition's, whose mean clock arrival from
# the clock pin is written beside the model. The model's min and max_clock_tree_path give only
# the earliest and latest register, and the top balanced on their midpoint until top-14.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set mean [mean_clock_arrival clk]
if {$mean <= 0} {
  error "no clock arrival at the partition's registers"
}
set handle [open $::env(STAGE_OUTPUT)/spm_bank_$corner.insertion w]
puts $handle [format "%.2f" $mean]
close $handle
puts [format "views: %s mean register clock arrival %.2f ps" $corner $mean]

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)/spm_bank.lef
}
