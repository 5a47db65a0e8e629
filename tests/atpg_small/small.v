// Two chains, one clock gate, one bank stand-in, one redundant term and one path held by scan_mode
module atpg_small (clk, rst_n, axi_clk, axi_rst_n, din, scan_mode, scan_en, scan_in, dout, scan_out);
 input clk;
 input rst_n;
 input axi_clk;
 input axi_rst_n;
 input [1:0] din;
 input scan_mode;
 input scan_en;
 input [1:0] scan_in;
 output dout;
 output [1:0] scan_out;
 wire axi_clk_leaf, gated_clk, scan_enable, high_ao, high_cube, reset_ao, reset_cube;
 wire both, either, front_q, back_q, first_q, second_q, third_q;
 wire front_d, first_d, third_d, bank_din, bank_dout, spare_low, spare_y;

 sg13g2_tiehi u_high_ao (.L_HI(high_ao));
 sg13g2_tiehi u_high_cube (.L_HI(high_cube));
 sg13g2_buf_1 u_scan_enable (.A(scan_en), .X(scan_enable));
 sg13g2_buf_2 u_axi_clk_leaf (.A(axi_clk), .X(axi_clk_leaf));
 sg13g2_mux2_1 u_reset_ao (.A0(high_ao), .A1(axi_rst_n), .S(scan_mode), .X(reset_ao));
 sg13g2_mux2_1 u_reset_cube (.A0(high_cube), .A1(rst_n), .S(scan_mode), .X(reset_cube));

 sg13g2_and2_1 u_both (.A(din[0]), .B(din[1]), .X(both));
 sg13g2_or2_1 u_either (.A(din[0]), .B(both), .X(either));
 sg13g2_sdfrbpq_1 \u_ao.front_reg  (.D(either), .SCD(scan_in[0]), .SCE(scan_enable), .RESET_B(reset_ao), .CLK(axi_clk_leaf), .Q(front_q));
 sg13g2_nand2_1 u_front_d (.A(front_q), .B(din[1]), .Y(front_d));
 sg13g2_sdfrbpq_1 \u_ao.back_reg  (.D(front_d), .SCD(front_q), .SCE(scan_enable), .RESET_B(reset_ao), .CLK(axi_clk_leaf), .Q(back_q));
 sg13g2_buf_1 u_scan_out_ao (.A(back_q), .X(scan_out[0]));

 sg13g2_xor2_1 u_first_d (.A(din[0]), .B(third_q), .X(first_d));
 sg13g2_sdfrbpq_1 \u_cube.first_reg  (.D(first_d), .SCD(scan_in[1]), .SCE(scan_enable), .RESET_B(reset_cube), .CLK(clk), .Q(first_q));
 sg13g2_slgcp_1 \u_cube.u_gate  (.GATE(first_q), .SCE(scan_enable), .CLK(clk), .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_cube.second_reg  (.D(first_q), .SCD(first_q), .SCE(scan_enable), .RESET_B(reset_cube), .CLK(gated_clk), .Q(second_q));
 sg13g2_inv_1 u_third_d (.A(bank_dout), .Y(third_d));
 sg13g2_sdfrbpq_1 \u_cube.third_reg  (.D(third_d), .SCD(second_q), .SCE(scan_enable), .RESET_B(reset_cube), .CLK(gated_clk), .Q(third_q));
 sg13g2_and2_1 u_clamp (.A(third_q), .B(scan_mode), .X(scan_out[1]));
 sg13g2_buf_1 u_dout (.A(second_q), .X(dout));

 sg13g2_buf_1 u_bank_din (.A(back_q), .X(bank_din));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_cube.u_banks.u_macro  (.A_DIN(bank_din), .A_DOUT(bank_dout), .A_CLK(clk));

 sg13g2_tielo spare_tielo_0 (.L_LO(spare_low));
 sg13g2_inv_1 spare_inv_0 (.A(spare_low), .Y(spare_y));
 sg13g2_antennanp PIN_ANTENNA_0 (.A(din[0]));
 sg13g2_fill_1 FILLER_0 ();
endmodule
