// Macro case with the register file replaced by buffers from the read enable
module macro_unknown (clk,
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
 wire c_d;
 wire c_qn;
 wire d_d;
 wire d_qn;
 wire e_d;
 wire e_qn;
 wire ren;
 wire rdata_0;
 wire rdata_1;

 INVx1_ASAP7_75t_R \u_ctl.u_loop  (.A(e_qn),
    .Y(a_d));
 SDFHx1_ASAP7_75t_L \u_ctl.a_q$_DFF_P_  (.CLK(clk),
    .D(a_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a_qn));
 INVx1_ASAP7_75t_R \u_ctl.u_a_inv  (.A(a_qn),
    .Y(a));
 SDFHx1_ASAP7_75t_L \u_ctl.b_q$_DFF_P_  (.CLK(clk),
    .D(a),
    .SE(scan_en),
    .SI(a_qn),
    .QN(b_qn));
 INVx1_ASAP7_75t_R \u_ctl.u_b_inv  (.A(b_qn),
    .Y(b));
 NAND2x1_ASAP7_75t_R \u_ctl.u_nand  (.A(a),
    .B(b),
    .Y(e_d));
 AND2x2_ASAP7_75t_R \u_dir.u_ren  (.A(a),
    .B(b),
    .Y(ren));
 BUFx2_ASAP7_75t_R \u_dir.u_wire0  (.A(ren),
    .Y(rdata_0));
 BUFx2_ASAP7_75t_R \u_dir.u_wire1  (.A(ren),
    .Y(rdata_1));
 INVx1_ASAP7_75t_R \u_read.u_inv  (.A(rdata_0),
    .Y(c_d));
 SDFHx1_ASAP7_75t_L \u_read.c_q$_DFF_P_  (.CLK(clk),
    .D(c_d),
    .SE(scan_en),
    .SI(b_qn),
    .QN(c_qn));
 AND2x2_ASAP7_75t_R \u_read.u_and  (.A(a),
    .B(rdata_1),
    .Y(d_d));
 SDFHx1_ASAP7_75t_L \u_read.d_q$_DFF_P_  (.CLK(clk),
    .D(d_d),
    .SE(scan_en),
    .SI(c_qn),
    .QN(d_qn));
 SDFHx1_ASAP7_75t_L \u_ctl.e_q$_DFF_P_  (.CLK(clk),
    .D(e_d),
    .SE(scan_en),
    .SI(d_qn),
    .QN(e_qn));
 BUFx2_ASAP7_75t_R scan_out_0 (.A(e_qn),
    .Y(scan_out[0]));
endmodule
