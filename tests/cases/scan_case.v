module scan_case (clk,
    rst,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire gated_clk;
 wire enable;
 wire shift;
 wire hold_qn0;
 wire hold_qn1;
 wire hold_si2;
 wire hold_qn2;
 wire valid_d;
 wire count_qn0;
 wire count_qn1;
 wire count_qn2;
 wire count_qn3;
 wire count_d1;
 wire count_d2;
 wire spare_low_0;
 wire spare_qn0;

 TIELOx1_ASAP7_75t_R tie_enable (.L(enable));
 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 ICGx2_ASAP7_75t_R \u_hold.u_gate.u_icg  (.CLK(clk_leaf),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(shift));
 NOR2x1_ASAP7_75t_R _1_ (.A(rst),
    .B(data_in[0]),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_R \u_hold.data_q[0]$_DFF_P_  (.CLK(gated_clk),
    .D(data_in[0]),
    .QN(hold_qn0),
    .SE(shift),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_hold.data_q[1]$_DFF_P_  (.CLK(gated_clk),
    .D(data_in[1]),
    .QN(hold_qn1),
    .SE(shift),
    .SI(hold_qn0));
 HB1xp67_ASAP7_75t_R hold2 (.A(hold_qn1),
    .Y(hold_si2));
 SDFHx2_ASAP7_75t_SL \u_hold.valid_q$_SDFF_PP0_  (.CLK(gated_clk),
    .D(valid_d),
    .QN(hold_qn2),
    .SE(shift),
    .SI(hold_si2));
 BUFx2_ASAP7_75t_R output2 (.A(hold_qn2),
    .Y(scan_out[0]));
 NAND2x1_ASAP7_75t_R _2_ (.A(count_qn0),
    .B(hold_qn2),
    .Y(count_d1));
 INVx1_ASAP7_75t_R _3_ (.A(count_qn1),
    .Y(count_d2));
 SDFHx1_ASAP7_75t_R \count_q[0]$_SDFF_PP0_  (.CLK(clk_leaf),
    .D(valid_d),
    .QN(count_qn0),
    .SE(shift),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \count_q[1]$_SDFF_PP0_  (.CLK(clk_leaf),
    .D(count_d1),
    .QN(count_qn1),
    .SE(shift),
    .SI(count_qn0));
 SDFHx1_ASAP7_75t_SL \count_q[2]$_SDFF_PP0_  (.CLK(clk_leaf),
    .D(count_d2),
    .QN(count_qn2),
    .SE(shift),
    .SI(spare_qn0));
 SDFHx1_ASAP7_75t_L \count_q[3]$_SDFF_PP0_  (.CLK(clk_leaf),
    .D(count_qn2),
    .QN(count_qn3),
    .SE(shift),
    .SI(count_qn2));
 BUFx2_ASAP7_75t_R output3 (.A(count_qn3),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R output4 (.A(count_qn3),
    .Y(data_out));
 TIELOx1_ASAP7_75t_R tie_spare_0 (.L(spare_low_0));
 SDFHx1_ASAP7_75t_R spare_sdff_0 (.CLK(clk_leaf),
    .D(spare_low_0),
    .QN(spare_qn0),
    .SE(shift),
    .SI(count_qn1));
endmodule
