// Small stitched netlist for the scan check: two chains, one behind a clock
// gate, with buffers and inverters in the links and three threshold flavours.
module scan_example (clk_core,
    clk_dem,
    rst_core_n,
    d_in,
    scan_en,
    scan_in,
    scan_out,
    q_out);
 input clk_core;
 input clk_dem;
 input rst_core_n;
 input d_in;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire clknet_0;
 wire gclk_dem;
 wire se_0;
 wire si_0;
 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire f2_si;
 wire f3_q;
 wire f4_q;
 wire f4_si;
 wire g0_q;
 wire g1_q;
 wire g2_q;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_core),
    .Y(clknet_0));
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(se_0));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(si_0));
 AND2x2_ASAP7_75t_R _10_ (.A(d_in),
    .B(f0_q),
    .Y(_00_));
 AND2x2_ASAP7_75t_L _11_ (.A(rst_core_n),
    .B(f1_q),
    .Y(_01_));
 OR2x2_ASAP7_75t_SL _12_ (.A(d_in),
    .B(f3_q),
    .Y(_02_));
 INVx1_ASAP7_75t_R _13_ (.A(g1_q),
    .Y(_03_));
 SDFHx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(f0_q),
    .D(d_in),
    .SE(se_0),
    .SI(si_0));
 SDFHx2_ASAP7_75t_L \u_core.state[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(f1_q),
    .D(_00_),
    .SE(se_0),
    .SI(f0_q));
 INVx1_ASAP7_75t_R scan_link_inverter (.A(f1_q),
    .Y(f2_si));
 SDFHx1_ASAP7_75t_SL \u_core.state[2]$_DFF_P_  (.CLK(clknet_0),
    .QN(f2_q),
    .D(_01_),
    .SE(se_0),
    .SI(f2_si));
 SDFHx1_ASAP7_75t_R \u_core.count_q[0]$_SDFF_PP0_  (.CLK(clknet_0),
    .QN(f3_q),
    .D(f2_q),
    .SE(se_0),
    .SI(f2_q));
 BUFx2_ASAP7_75t_R scan_link_buffer (.A(f3_q),
    .Y(f4_si));
 SDFHx1_ASAP7_75t_R \u_core.count_q[1]$_SDFF_PP0_  (.CLK(clknet_0),
    .QN(f4_q),
    .D(_02_),
    .SE(se_0),
    .SI(f4_si));
 BUFx2_ASAP7_75t_R output1 (.A(f4_q),
    .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R \u_dem.u_gate.u_cell  (.CLK(clk_dem),
    .ENA(d_in),
    .SE(se_0),
    .GCLK(gclk_dem));
 SDFHx1_ASAP7_75t_R \u_dem.held[0]$_DFF_P_  (.CLK(gclk_dem),
    .QN(g0_q),
    .D(d_in),
    .SE(se_0),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_dem.held[1]$_DFF_P_  (.CLK(gclk_dem),
    .QN(g1_q),
    .D(g0_q),
    .SE(se_0),
    .SI(g0_q));
 SDFHx1_ASAP7_75t_R \u_dem.held[2]$_DFF_P_  (.CLK(gclk_dem),
    .QN(g2_q),
    .D(_03_),
    .SE(se_0),
    .SI(g1_q));
 INVx1_ASAP7_75t_R output2 (.A(g2_q),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output3 (.A(f2_q),
    .Y(q_out));
endmodule
