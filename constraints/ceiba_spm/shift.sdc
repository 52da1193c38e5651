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

# Every clock mux in the clock root selects its scan clock.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan multiplexer selects its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Partitions 1 to 6 reach the top only at their scan entry latches, behind
# the root gates, whose test enable is test_mode. While that is held at 1 the
# kit's clock gate passes only falling edges in OpenSTA, so scan_clk1 to
# scan_clk3 are measured with test_mode free. In the test modes the timer
# then sees no rising edge at the latches or partitions, so their entry paths
# are timed in the flow alone.
set outside_of [dict create scan_clk0 [at_mean_arrival scan_clk0]]
unset_case_analysis [get_ports test_mode]
foreach phase {scan_clk1 scan_clk2 scan_clk3} {
  dict set outside_of $phase [at_mean_arrival $phase]
}
# Test modes again, as above.
set_case_analysis 1 [get_ports test_mode]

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
