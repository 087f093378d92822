// Two chains, the first with a repair inverter and a lockup latch onto the second clock branch
module inverting_chain (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0_clk;
 wire clknet_1_0__leaf_clk;
 wire clknet_1_1__leaf_clk;
 wire scan_in_0_held;
 wire f0_d;
 wire f0_qn;
 wire f1_d;
 wire f1_qn;
 wire f1_repaired;
 wire f2_d;
 wire f2_qn;
 wire lockup_0_q;
 wire f3_d;
 wire f3_qn;
 wire f3_value;
 wire f4_qn;
 wire g0_qn;
 wire g1_d;
 wire g1_qn;
 wire g2_d;
 wire g2_qn;
 wire lockup_1_q;

 BUFx4f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4f_ASAP7_75t_SL clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_0__leaf_clk));
 BUFx4f_ASAP7_75t_SL clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_1__leaf_clk));
 BUFx2_ASAP7_75t_R hold_scan_in_0 (.A(scan_in[0]),
    .Y(scan_in_0_held));
 INVx1_ASAP7_75t_R \u_core.u_wrap  (.A(f4_qn),
    .Y(f0_d));
 SDFHx1_ASAP7_75t_L \u_core.f_q[0]$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .D(f0_d),
    .SE(scan_en),
    .SI(scan_in_0_held),
    .QN(f0_qn));
 XOR2x2_ASAP7_75t_R \u_core.u_mix  (.A(f0_qn),
    .B(g0_qn),
    .Y(f1_d));
 SDFHx1_ASAP7_75t_L \u_core.f_q[1]$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .D(f1_d),
    .SE(scan_en),
    .SI(f0_qn),
    .QN(f1_qn));
 INVx1_ASAP7_75t_R scan_repair_0 (.A(f1_qn),
    .Y(f1_repaired));
 INVx1_ASAP7_75t_R \u_core.u_copy  (.A(f1_qn),
    .Y(f2_d));
 SDFHx1_ASAP7_75t_L \u_core.f_q[2]$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .D(f2_d),
    .SE(scan_en),
    .SI(f1_repaired),
    .QN(f2_qn));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clknet_1_0__leaf_clk),
    .D(f2_qn),
    .Q(lockup_0_q));
 NAND2x1_ASAP7_75t_R \u_core.u_any  (.A(f1_qn),
    .B(f2_qn),
    .Y(f3_d));
 SDFHx1_ASAP7_75t_L \u_core.f_q[3]$_DFF_P_  (.CLK(clknet_1_1__leaf_clk),
    .D(f3_d),
    .SE(scan_en),
    .SI(lockup_0_q),
    .QN(f3_qn));
 INVx1_ASAP7_75t_R \u_core.u_pass  (.A(f3_qn),
    .Y(f3_value));
 SDFHx1_ASAP7_75t_L \u_core.f_q[4]$_DFF_P_  (.CLK(clknet_1_1__leaf_clk),
    .D(f3_value),
    .SE(scan_en),
    .SI(f3_qn),
    .QN(f4_qn));
 BUFx2_ASAP7_75t_R scan_out_0 (.A(f4_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_core.g_q[0]$_DFF_P_  (.CLK(clknet_1_1__leaf_clk),
    .D(f3_value),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(g0_qn));
 NOR2x1_ASAP7_75t_R \u_core.u_both  (.A(g0_qn),
    .B(f0_qn),
    .Y(g1_d));
 SDFHx1_ASAP7_75t_L \u_core.g_q[1]$_DFF_P_  (.CLK(clknet_1_1__leaf_clk),
    .D(g1_d),
    .SE(scan_en),
    .SI(g0_qn),
    .QN(g1_qn));
 INVx1_ASAP7_75t_R \u_core.u_delay  (.A(g1_qn),
    .Y(g2_d));
 SDFHx1_ASAP7_75t_L \u_core.g_q[2]$_DFF_P_  (.CLK(clknet_1_1__leaf_clk),
    .D(g2_d),
    .SE(scan_en),
    .SI(g1_qn),
    .QN(g2_qn));
 DLLx1_ASAP7_75t_L scan_lockup_1_end (.CLK(clknet_1_1__leaf_clk),
    .D(g2_qn),
    .Q(lockup_1_q));
 BUFx2_ASAP7_75t_R scan_out_1 (.A(lockup_1_q),
    .Y(scan_out[1]));
endmodule
