VERSION 5.8 ;
DESIGN atpg_small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 26 ;
    - u_high_ao sg13g2_tiehi ;
    - u_high_cube sg13g2_tiehi ;
    - u_scan_enable sg13g2_buf_1 ;
    - u_axi_clk_leaf sg13g2_buf_2 ;
    - u_reset_ao sg13g2_mux2_1 ;
    - u_reset_cube sg13g2_mux2_1 ;
    - u_both sg13g2_and2_1 ;
    - u_either sg13g2_or2_1 ;
    - u_ao.front_reg sg13g2_sdfrbpq_1 ;
    - u_front_d sg13g2_nand2_1 ;
    - u_ao.back_reg sg13g2_sdfrbpq_1 ;
    - u_scan_out_ao sg13g2_buf_1 ;
    - u_first_d sg13g2_xor2_1 ;
    - u_cube.first_reg sg13g2_sdfrbpq_1 ;
    - u_cube.u_gate sg13g2_slgcp_1 ;
    - u_cube.second_reg sg13g2_sdfrbpq_1 ;
    - u_third_d sg13g2_inv_1 ;
    - u_cube.third_reg sg13g2_sdfrbpq_1 ;
    - u_clamp sg13g2_and2_1 ;
    - u_dout sg13g2_buf_1 ;
    - u_bank_din sg13g2_buf_1 ;
    - u_cube.u_banks.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist ;
    - spare_tielo_0 sg13g2_tielo ;
    - spare_inv_0 sg13g2_inv_1 ;
    - PIN_ANTENNA_0 sg13g2_antennanp ;
    - FILLER_0 sg13g2_fill_1 ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD_AO ( u_high_ao VDD ) ( u_scan_enable VDD ) ( u_axi_clk_leaf VDD ) ( u_reset_ao VDD ) ( u_both VDD )
      ( u_either VDD ) ( u_ao.front_reg VDD ) ( u_front_d VDD ) ( u_ao.back_reg VDD ) ( u_scan_out_ao VDD )
      ( u_clamp VDD ) ( spare_tielo_0 VDD ) ( spare_inv_0 VDD ) + USE POWER ;
    - VDD_CUBE ( u_high_cube VDD ) ( u_reset_cube VDD ) ( u_first_d VDD ) ( u_cube.first_reg VDD ) ( u_cube.u_gate VDD )
      ( u_cube.second_reg VDD ) ( u_third_d VDD ) ( u_cube.third_reg VDD ) ( u_dout VDD ) ( u_bank_din VDD )
      ( u_cube.u_banks.u_macro VDD! ) ( u_cube.u_banks.u_macro VDDARRAY! ) + USE POWER ;
    - VSS ( * VSS ) ( * VSS! ) + USE GROUND ;
END SPECIALNETS
END DESIGN
