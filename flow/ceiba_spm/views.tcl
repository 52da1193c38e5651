source flow/ceiba_spm/stage.tcl
set corner $::env(TOP_CORNERS)

# TYPICAL CELLS
# The stages read the kit's cells at slow and fast only. The typical view, which integration
# takes with the others, reads the TT cells here.
if {$corner eq "typical"} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {R L} {
      read_liberty -corner typical [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_TT_nldm_${release}.lib*]
    }
  }
}
set views $build/views
file mkdir $views
read_db $build/final.odb

# TIMING MODEL
# One corner per session, from clocks alone: no driving cell, which would be counted into every
# arc, and no case analysis, so that the scan arcs stay in the model. The clocks are propagated
# through the built trees, so every arc carries the insertion delay.
set model_sdc $build/views_model.sdc
set handle [open $model_sdc w]
puts $handle {create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_link -period 1250 [get_ports clk_link]
create_clock -name clk_ahb -period 4000 [get_ports clk_ahb]
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]
set_clock_groups -logically_exclusive \
  -group {clk_core clk_link clk_ahb} \
  -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}}
close $handle
read_checked_sdc $model_sdc
set_propagated_clock [all_clocks]
# The timer takes the extracted wires only from the SPEF read back, as in the partition's
# views (top-14).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ceiba_spm_$corner.spef
read_spef $views/ceiba_spm_$corner.spef
write_timing_model -library_name ceiba_spm_$corner -cell_name ceiba_spm $views/ceiba_spm_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ceiba_spm.lef
  # A copy keeps its source's date, which make would take for out of date.
  file copy -force $build/final.v $views/ceiba_spm.v
  file mtime $views/ceiba_spm.v [clock seconds]
  foreach mode {func shift capture} {
    file copy -force constraints/ceiba_spm/$mode.sdc $views/ceiba_spm_$mode.sdc
    file mtime $views/ceiba_spm_$mode.sdc [clock seconds]
  }
}
