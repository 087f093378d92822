// Register file whose read data feeds c_q and d_q and whose read enable reaches nothing else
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
 wire tie_lo;
 wire rdata_0;
 wire rdata_1;
 wire rdata_2;
 wire rdata_3;
 wire rdata_4;
 wire rdata_5;
 wire rdata_6;
 wire rdata_7;
 wire rdata_8;
 wire rdata_9;
 wire rdata_10;
 wire rdata_11;
 wire rdata_12;
 wire rdata_13;
 wire rdata_14;
 wire rdata_15;
 wire rdata_16;
 wire rdata_17;
 wire rdata_18;
 wire rdata_19;
 wire rdata_20;
 wire rdata_21;
 wire rdata_22;
 wire rdata_23;
 wire rdata_24;
 wire rdata_25;
 wire rdata_26;
 wire rdata_27;
 wire rdata_28;
 wire rdata_29;
 wire rdata_30;
 wire rdata_31;
 wire rdata_32;
 wire rdata_33;
 wire rdata_34;
 wire rdata_35;
 wire rdata_36;
 wire rdata_37;
 wire rdata_38;
 wire rdata_39;
 wire rdata_40;
 wire rdata_41;
 wire rdata_42;
 wire rdata_43;
 wire rdata_44;
 wire rdata_45;
 wire rdata_46;
 wire rdata_47;
 wire rdata_48;
 wire rdata_49;
 wire rdata_50;
 wire rdata_51;
 wire rdata_52;
 wire rdata_53;
 wire rdata_54;
 wire rdata_55;
 wire rdata_56;
 wire rdata_57;
 wire rdata_58;
 wire rdata_59;
 wire rdata_60;
 wire rdata_61;
 wire rdata_62;
 wire rdata_63;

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
 TIELOx1_ASAP7_75t_L \u_dir.u_tie  (.L(tie_lo));
 fakeregfile_128x64 \u_dir.u_macro  (.rdata_out({rdata_63,
    rdata_62,
    rdata_61,
    rdata_60,
    rdata_59,
    rdata_58,
    rdata_57,
    rdata_56,
    rdata_55,
    rdata_54,
    rdata_53,
    rdata_52,
    rdata_51,
    rdata_50,
    rdata_49,
    rdata_48,
    rdata_47,
    rdata_46,
    rdata_45,
    rdata_44,
    rdata_43,
    rdata_42,
    rdata_41,
    rdata_40,
    rdata_39,
    rdata_38,
    rdata_37,
    rdata_36,
    rdata_35,
    rdata_34,
    rdata_33,
    rdata_32,
    rdata_31,
    rdata_30,
    rdata_29,
    rdata_28,
    rdata_27,
    rdata_26,
    rdata_25,
    rdata_24,
    rdata_23,
    rdata_22,
    rdata_21,
    rdata_20,
    rdata_19,
    rdata_18,
    rdata_17,
    rdata_16,
    rdata_15,
    rdata_14,
    rdata_13,
    rdata_12,
    rdata_11,
    rdata_10,
    rdata_9,
    rdata_8,
    rdata_7,
    rdata_6,
    rdata_5,
    rdata_4,
    rdata_3,
    rdata_2,
    rdata_1,
    rdata_0}),
    .wdata_in({tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo}),
    .raddr_in({tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo}),
    .waddr_in({tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo}),
    .wmask_in({tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo,
    tie_lo}),
    .wen_in(tie_lo),
    .ren_in(ren),
    .wclk(clk),
    .rclk(clk));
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
