source /opt/signoff/sdc.tcl

# CLOCKS
# Four phases a quarter period apart. The top and partitions 0 and 7 run on
# scan_clk0, partitions 1 and 6 on scan_clk1, 2 and 5 on scan_clk2, 3 and 4
# on scan_clk3.
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode and scan_en also drive the clock gates' test enables, and the kit's ICG passes no
# rising edge in OpenSTA while that pin is held at 1. Both ports are left free, and the case
# values go on the clock muxes and the scan flops instead, so that every register, the
# partitions included, is clocked on its phase.

# Clock mux inputs on test_mode, through its buffers, without the root gates and partitions
set clock_selects {}
set test_nets [get_nets test_mode]
while {[llength $test_nets]} {
  set next_nets {}
  foreach pin [get_pins -of_objects $test_nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set type [get_property $cell ref_name]
    if {[string match BUF* $type]} {
      lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {![string match ICG* $type] && $type ne "spm_bank"} {
      lappend clock_selects $pin
    }
  }
  set test_nets $next_nets
}
# Every clock mux in the clock root selects its scan clock.
set_case_analysis 1 $clock_selects

# Scan flop SE pins, none yet in the synthesized netlist
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
# Shift: every scan flop takes SI. OpenSTA keeps the D and SI checks of a scan flop whatever
# SE holds, so both test modes time both. On the synthesized netlist the case is left out,
# since sign-off's early run fails an exception that matches no path.
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# FUNCTIONAL PORTS
# Every domain of the top runs on scan_clk0 in the test modes.
set test_outside [at_mean_arrival scan_clk0]
set functional_inputs [get_ports -filter "direction == input" {local_* link_* ahb_*}]
set functional_outputs [get_ports -filter "direction == output" {local_* link_* ahb_*}]
set_input_delay {*}$test_outside -max 2500 -add_delay $functional_inputs
set_input_delay {*}$test_outside -min 0 -add_delay $functional_inputs
set_output_delay {*}$test_outside -max 2500 -add_delay $functional_outputs
set_output_delay {*}$test_outside -min 0 -add_delay $functional_outputs

# SCAN PORTS
# The partition chains come first, bank by bank: chain c of u_bankN is on
# scan_in and scan_out bit N * chains + c, on the partition's phase. The top
# chains follow on scan_clk0.
set bank_chains [llength [get_pins u_bank0/scan_in*]]
set phase_of_bank {0 1 2 3 3 2 1 0}
set chain_clocks {}
for {set bank 0} {$bank < 8} {incr bank} {
  set phase scan_clk[lindex $phase_of_bank $bank]
  for {set chain 0} {$chain < $bank_chains} {incr chain} {
    lappend chain_clocks $phase
  }
}
while {[llength $chain_clocks] < [llength [get_ports scan_in*]]} {
  lappend chain_clocks scan_clk0
}

# Partitions 1 to 6 reach the top only at their scan entry latches, so their
# phases count from the latches' clock arrival.
set outside_of [dict create]
foreach phase {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  dict set outside_of $phase [at_mean_arrival $phase]
}

set index 0
foreach phase $chain_clocks {
  set phase_outside [dict get $outside_of $phase]
  set_input_delay {*}$phase_outside -max 2500 -add_delay [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$phase_outside -min 0 -add_delay [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$phase_outside -max 2500 -add_delay [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$phase_outside -min 0 -add_delay [get_ports "scan_out\[$index\]"]
  incr index
}

# RESETS
# The reset pins stay asynchronous in the test modes, where their
# synchronizers run on scan_clk0. The bound is one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_ahb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_ahb_n}]

# TEST CONTROLS
# test_mode and scan_en change only while the scan clocks are stopped, so
# they are bounded to one scan period, like the resets, and have no hold
# check. They reach the clock gates' test enables and the partitions' pins.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
