// Flop y_q takes a*b + !a*c + b*c, and the consensus term b*c never decides the sum
module redundant (clk,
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

 wire a_d;
 wire a_qn;
 wire a;
 wire b_qn;
 wire b;
 wire c_qn;
 wire c;
 wire term_ab;
 wire term_nac;
 wire term_bc;
 wire y_d;
 wire y_qn;

 INVx1_ASAP7_75t_R \u_logic.u_y_inv  (.A(y_qn),
    .Y(a_d));
 SDFHx1_ASAP7_75t_L \u_logic.a_q$_DFF_P_  (.CLK(clk),
    .D(a_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a_qn));
 INVx1_ASAP7_75t_R \u_logic.u_a_inv  (.A(a_qn),
    .Y(a));
 SDFHx1_ASAP7_75t_L \u_logic.b_q$_DFF_P_  (.CLK(clk),
    .D(a),
    .SE(scan_en),
    .SI(a_qn),
    .QN(b_qn));
 INVx1_ASAP7_75t_R \u_logic.u_b_inv  (.A(b_qn),
    .Y(b));
 SDFHx1_ASAP7_75t_L \u_logic.c_q$_DFF_P_  (.CLK(clk),
    .D(b),
    .SE(scan_en),
    .SI(b_qn),
    .QN(c_qn));
 INVx1_ASAP7_75t_R \u_logic.u_c_inv  (.A(c_qn),
    .Y(c));
 AND2x2_ASAP7_75t_R \u_logic.u_ab  (.A(a),
    .B(b),
    .Y(term_ab));
 AND2x2_ASAP7_75t_R \u_logic.u_nac  (.A(a_qn),
    .B(c),
    .Y(term_nac));
 AND2x2_ASAP7_75t_R \u_logic.u_consensus  (.A(b),
    .B(c),
    .Y(term_bc));
 OR3x1_ASAP7_75t_R \u_logic.u_sum  (.A(term_ab),
    .B(term_nac),
    .C(term_bc),
    .Y(y_d));
 SDFHx1_ASAP7_75t_L \u_logic.y_q$_DFF_P_  (.CLK(clk),
    .D(y_d),
    .SE(scan_en),
    .SI(c_qn),
    .QN(y_qn));
 BUFx2_ASAP7_75t_R scan_out_0 (.A(y_qn),
    .Y(scan_out[0]));
endmodule
