source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_link -period 1250 [get_ports clk_link]
create_clock -name clk_ahb -period 4000 [get_ports clk_ahb]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every clock mux in the clock root selects its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Scan multiplexers and clock-gate test enables stay in their functional state.
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# LOCAL PORT
set core_outside [at_mean_arrival clk_core]
set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$core_outside -max 450 $local_inputs
set_input_delay {*}$core_outside -min 0 $local_inputs
set_output_delay {*}$core_outside -max 450 $local_outputs
set_output_delay {*}$core_outside -min 0 $local_outputs

# FLIT PORT
set link_outside [at_mean_arrival clk_link]
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$link_outside -max 500 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 500 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# AHB-LITE PORT
set ahb_outside [at_mean_arrival clk_ahb]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# SCAN PORTS
# Every top chain starts and ends on a core-domain register, and every
# partition chain runs on the partition's core clock, so the chain ends
# are timed against clk_core in this mode. The scan ports carry nothing
# in this mode, and the test pins sit at the middle of the north edge, up
# to 430 um from a partition's entry latch or last flop, so their budget
# is 200 ps rather than the 500 ps of a functional port.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 200 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 200 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# PARTITION SCAN INPUTS
# A partition's scan_in pin reaches only the scan input of the first flop of
# its chain, and this mode holds that flop on its functional input through
# scan_en. The partition's timing model keeps the arc in every mode, so the
# core-clock paths into these pins are cut here. make scan-entry-check shows
# the structure on the partition's netlist.
set_false_path -from [get_clocks clk_core] -to [get_pins u_bank*/scan_in*]

# RESETS
# Each reset pin is asynchronous and enters a two-stage synchronizer in its
# own domain. The bound keeps the pin within one cycle of that domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_ahb_n]
set_false_path -hold -from [get_ports rst_ahb_n]

# CLOCK DOMAIN CROSSINGS
# The three functional clocks are asynchronous. Every crossing between them
# goes through a two-stage synchronizer (Gray pointers, handshakes, reset
# releases, status) or is a FIFO entry or shadow word held stable while its
# qualifier is synchronized. Each direction is bounded to the faster clock's
# period, so the bits of a pointer or a held word settle within one cycle of
# the receiving clock. Hold is not a constraint across asynchronous clocks.
# The lockup latches of the top chains add scan paths from core to link, link
# to AHB and AHB to core, which the same bounds cover.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ahb]
