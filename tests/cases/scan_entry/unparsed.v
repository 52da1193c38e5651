// A concatenated assignment that the reader does not take apart reads scan_in[1].
module spm_bank (clk,
    d,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire si0;
 wire si1_held;
 wire si1;
 wire se_n;
 wire se0;
 wire d1;
 wire q0;
 wire q1;
 wire unused;
 wire gated_clk;
 wire \u_core/q_copy ;

 // CHAIN 0
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[0]),
    .Y(si0));
 INVx1_ASAP7_75t_R se_inverter0 (.A(scan_en),
    .Y(se_n));
 INVx2_ASAP7_75t_R se_inverter1 (.A(se_n),
    .Y(se0));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(test_mode),
    .SE(se0),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_core/first_q[0]$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(d),
    .SE(se0),
    .SI(si0));

 // CHAIN 1
 HB1xp67_ASAP7_75t_R hold3 (.A(scan_in[1]),
    .Y(si1_held));
 INVx1_ASAP7_75t_L input3 (.A(si1_held),
    .Y(si1));
 INVx1_ASAP7_75t_R data_inverter (.A(q0),
    .Y(d1));
 SDFLx1_ASAP7_75t_R \u_core/first_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(q1),
    .D(d1),
    .SE(scan_en),
    .SI(si1));

 BUFx2_ASAP7_75t_R output0 (.A(q0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R copy (.A(q1),
    .Y(\u_core/q_copy ));
 assign {scan_out[1], unused} = {\u_core/q_copy , scan_in[1]};
endmodule
