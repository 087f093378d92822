// Launch and capture case in which hold_q follows s3_q, so its loop can launch
module launch_capture (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire s0_d;
 wire s0_qn;
 wire s1_d;
 wire s1_qn;
 wire s2_d;
 wire s2_qn;
 wire s3_d;
 wire s3_qn;
 wire hold_d;
 wire hold_qn;

 INVx1_ASAP7_75t_R \u_pipe.u_wrap  (.A(s3_qn),
    .Y(s0_d));
 SDFHx1_ASAP7_75t_L \u_pipe.s0_q$_DFF_P_  (.CLK(clk),
    .D(s0_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(s0_qn));
 NOR2x1_ASAP7_75t_R \u_pipe.u_gate  (.A(s0_qn),
    .B(hold_qn),
    .Y(s1_d));
 SDFHx1_ASAP7_75t_L \u_pipe.s1_q$_DFF_P_  (.CLK(clk),
    .D(s1_d),
    .SE(scan_en),
    .SI(s0_qn),
    .QN(s1_qn));
 NOR2x1_ASAP7_75t_R \u_pipe.u_join  (.A(s0_qn),
    .B(s1_qn),
    .Y(s2_d));
 SDFHx1_ASAP7_75t_L \u_pipe.s2_q$_DFF_P_  (.CLK(clk),
    .D(s2_d),
    .SE(scan_en),
    .SI(s1_qn),
    .QN(s2_qn));
 INVx1_ASAP7_75t_R \u_pipe.u_out_inv  (.A(s2_qn),
    .Y(s3_d));
 SDFHx1_ASAP7_75t_L \u_pipe.s3_q$_DFF_P_  (.CLK(clk),
    .D(s3_d),
    .SE(scan_en),
    .SI(s2_qn),
    .QN(s3_qn));
 INVx1_ASAP7_75t_R \u_pipe.u_hold_inv  (.A(s3_qn),
    .Y(hold_d));
 SDFHx1_ASAP7_75t_L \u_pipe.hold_q$_DFF_P_  (.CLK(clk),
    .D(hold_d),
    .SE(scan_en),
    .SI(s3_qn),
    .QN(hold_qn));
 BUFx2_ASAP7_75t_R scan_out_0 (.A(hold_qn),
    .Y(scan_out[0]));
endmodule
