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
# Every input is launched by a register at the spine centre (XQ, XR grants, the home agent and
# the reset synchronizer), and every output is captured there (XR, home agent). The farthest
# bank pin is about 300 um away along the spine and its channel. At SS a repeated M4/M5 route
# costs about 0.5 ps/um, so 300 um is 150 ps.
#   input  max = clock-to-Q 60 + wire 150 + XQ to bank clock offset 30 + fanout to 8 banks 30 = 270, taken as 300
#   output max = wire 150 + 8-bank AND-OR 40 + XR source mux 25 + XR setup 25 + clock offset 30 = 270, taken as 300
# That leaves 670 ps inside the bank for a port path. Both minimums are 0, because the top
# balances XQ and XR to the bank's clock insertion.
#
# The response handshake has no path from an input to an output. P_rsp_ready ends at the bank's
# own grant register, and the response fields start at that register and the queue head, with
# one AND gate a bit. In the placed top of top-02, the XR grant register reached the farthest
# bank's P_rsp_ready in 456 ps, and the bank's pins reached XR's register through the OR of the
# eight buses and XR's selection in 667 ps (1,426 ps less 456 and the bank's own arc of 303).
# The ready input therefore gets 500 ps. The response outputs first got 700 ps, which left the
# grant register 270 ps to reach the pins through its fanout to the 268 AND gates. The routed
# partition needed 286 ps there and missed by 31 ps, while the top placed without its centre
# region had at least 129 ps to spare from these pins to XR's registers (top-08). The outputs
# now get 640 ps, which moves 60 ps of that margin into the bank.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_in 300
set spine_out 300
set grant_in 500
set response_out 640

# Request buses and response grants
set_input_delay {*}$outside -max $spine_in [get_ports {local_req_* remote_req_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {local_req_* remote_req_*} -filter "direction == input"]
set_input_delay {*}$outside -max $grant_in [get_ports {local_rsp_ready remote_rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {local_rsp_ready remote_rsp_ready}]
set_output_delay {*}$outside -max $spine_out [get_ports {local_req_credit remote_req_credit}]
set_output_delay {*}$outside -min 0 [get_ports {local_req_credit remote_req_credit}]
set_output_delay {*}$outside -max $response_out [get_ports {local_rsp_* remote_rsp_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {local_rsp_* remote_rsp_*} -filter "direction == output"]

# Home agent
set_input_delay {*}$outside -max $spine_in [get_ports home_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports home_* -filter "direction == input"]
set_output_delay {*}$outside -max $spine_out [get_ports home_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports home_* -filter "direction == output"]

# Reset, test controls and scan chains
set_input_delay {*}$outside -max $spine_in [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $spine_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
