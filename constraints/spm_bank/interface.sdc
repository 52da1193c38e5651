# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty has a typical view only, so its arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every functional input lands in a register next to its pin, and every output leaves a register
# through at most one gate, so a cycle that crosses the spine is wire from a register on one side
# to a register on the other. The top's share of each crossing is taken from its paths at global
# route (SS, the top of b385057, estimate on the global route), where repeated wire cost 1.0 to
# 1.6 ps/um:
#   XQ bus_wdata[7] to u_bank7, 258.7 um: 410.0 ps from the register's clock pin to the bank pin
#   core reset register to u_bank3/rst_n, 374.0 um: 328.3 ps
#   XR grant[0] to u_bank0/local_rsp_ready, 354.5 um: 364.5 ps
#   u_bank3/local_req_credit to XQ's credit register, 261.9 um: 371.7 ps
#   u_bank3/local_rsp_valid to XR's arbiter register, 242.6 um: 601.9 ps, arbitration included
#   u_bank0/local_rsp_rdata[0] to XR's register, 509.5 um of path: 718.0 ps through the OR merge
# The farthest partition pin lies about 375 um from a spine register, 560 ps at 1.5 ps/um with
# the clock-to-output, so every input gets 600 ps. The bank then has 370 ps to its landing
# register, or to the landing register's clock gates for a valid pin. Flags and credits get
# 650 ps, which covers XR's arbitration behind the wire, and the response fields 680 ps, which
# covers the merge of ten sources. The bank needs about 100 ps from a register to a pin, and
# the routed partition of revision 1 needed 285 ps through a grant register copy, its buffers,
# the NOR and the output buffer (-15.3 ps against 700 ps), so the response fields leave it 290. Both minimums are 0, because
# the top balances its spine registers to the bank's clock insertion.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_in 600
set spine_out 650
set grant_in 600
set response_out 680

# Request buses and response grants
set_input_delay {*}$outside -max $spine_in [get_ports {local_req_* remote_req_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {local_req_* remote_req_*} -filter "direction == input"]
set_input_delay {*}$outside -max $grant_in [get_ports {local_rsp_ready remote_rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {local_rsp_ready remote_rsp_ready}]
set_output_delay {*}$outside -max $spine_out [get_ports {local_req_credit remote_req_credit}]
set_output_delay {*}$outside -min 0 [get_ports {local_req_credit remote_req_credit}]
set_output_delay {*}$outside -max $spine_out [get_ports {local_rsp_valid remote_rsp_valid}]
set_output_delay {*}$outside -min 0 [get_ports {local_rsp_valid remote_rsp_valid}]
set_output_delay {*}$outside -max $response_out [get_ports {local_rsp_op* local_rsp_rdata* local_rsp_tag* local_rsp_status*}]
set_output_delay {*}$outside -min 0 [get_ports {local_rsp_op* local_rsp_rdata* local_rsp_tag* local_rsp_status*}]
set_output_delay {*}$outside -max $response_out [get_ports {remote_rsp_op* remote_rsp_rdata* remote_rsp_tag* remote_rsp_status*}]
set_output_delay {*}$outside -min 0 [get_ports {remote_rsp_op* remote_rsp_rdata* remote_rsp_tag* remote_rsp_status*}]

# Home agent
set_input_delay {*}$outside -max $spine_in [get_ports home_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports home_* -filter "direction == input"]
set_output_delay {*}$outside -max $spine_out [get_ports home_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports home_* -filter "direction == output"]

# Reset
set_input_delay {*}$outside -max $spine_in [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test controls and scan chains
# These are exempt from the landing rule, because scan_en must reach every scan flop in the same
# shift cycle, and they keep the old 300 ps. With 600 ps, scan_en missed by 287 ps at the clock
# gates' test enables after the tree in the flow's own SDC, where it is left free at 1.0 GHz.
set test_in 300
set test_out 300
set_input_delay {*}$outside -max $test_in [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $test_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
