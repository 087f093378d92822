// Flop out_q behind a clock gate whose enable is the scan flop en_q
module clock_gate (clk,
    rst_n,
    scan_en,
    test_mode,
    din,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] din;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire en_d;
 wire en_qn;
 wire ena;
 wire gclk;
 wire a_d;
 wire a_qn;
 wire b_d;
 wire b_qn;
 wire lockup_q;
 wire out_d;
 wire out_qn;
 wire stat_gclk;
 wire count_qn;

 AND2x2_ASAP7_75t_R \u_ctl.u_rst  (.A(din[0]),
    .B(rst_n),
    .Y(en_d));
 SDFHx1_ASAP7_75t_L \u_ctl.en_q$_DFF_P_  (.CLK(clk),
    .D(en_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(en_qn));
 INVx1_ASAP7_75t_R \u_gate.u_en_inv  (.A(en_qn),
    .Y(ena));
 ICGx1_ASAP7_75t_SL \u_gate.u_icg  (.CLK(clk),
    .ENA(ena),
    .SE(scan_en),
    .GCLK(gclk));
 INVx1_ASAP7_75t_R \u_data.u_feedback  (.A(out_qn),
    .Y(a_d));
 SDFHx1_ASAP7_75t_L \u_data.a_q$_DFF_P_  (.CLK(clk),
    .D(a_d),
    .SE(scan_en),
    .SI(en_qn),
    .QN(a_qn));
 INVx1_ASAP7_75t_R \u_data.u_shift  (.A(a_qn),
    .Y(b_d));
 SDFHx1_ASAP7_75t_L \u_data.b_q$_DFF_P_  (.CLK(clk),
    .D(b_d),
    .SE(scan_en),
    .SI(a_qn),
    .QN(b_qn));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk),
    .D(b_qn),
    .Q(lockup_q));
 NOR2x1_ASAP7_75t_R \u_data.u_next  (.A(a_qn),
    .B(b_qn),
    .Y(out_d));
 SDFHx1_ASAP7_75t_L \u_data.out_q$_DFF_P_  (.CLK(gclk),
    .D(out_d),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(out_qn));
 BUFx2_ASAP7_75t_R scan_out_0 (.A(out_qn),
    .Y(scan_out[0]));
 ICGx1_ASAP7_75t_SL \u_stat.u_icg  (.CLK(clk),
    .ENA(din[1]),
    .SE(scan_en),
    .GCLK(stat_gclk));
 SDFHx1_ASAP7_75t_L \u_stat.count_q$_DFF_P_  (.CLK(stat_gclk),
    .D(count_qn),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(count_qn));
 BUFx2_ASAP7_75t_R scan_out_1 (.A(count_qn),
    .Y(scan_out[1]));
endmodule
