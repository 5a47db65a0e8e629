# gyantse_rcw: scan capture cycle on the 25 MHz tester

# Skew between the clk and axi_clk pins
# The SoC's test clocking must bring both pulses to the block within 0.20 ns of each
# other. At 0.21 ns, hold between the clocks falls below the block's 0.070 ns floor
# at the fast corner (integration notes, section Scan and production test).
set tester_skew 0.20

# Clocks
# One return-to-zero pulse on clk and axi_clk together, at 20 ns to 30 ns of the 40 ns cycle
create_clock -name core_clk -period 40.0 -waveform {20.0 30.0} [get_ports clk]
create_clock -name axi_clk -period 40.0 -waveform {20.0 30.0} [get_ports axi_clk]
set_propagated_clock [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# Tester edges
# Inputs are driven at 0 ns and outputs strobed at 10 ns of the cycle
create_clock -name tester_drive -period 40.0 -waveform {0.0 20.0}
create_clock -name tester_strobe -period 40.0 -waveform {10.0 30.0}

# Inter-clock uncertainty
# The pulses on clk and axi_clk come from two tester pins, so their skew is added to
# every check between the two clocks, in both directions
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -setup [expr {0.25 + $tester_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {0.05 + $tester_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Test mode on, so both resets come from their ports and the clamps stay open
set_case_analysis 1 [get_ports scan_mode]
# Scan enable off, so every flop and every clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# The banks' read data pins state a limit of 6.4e-14 pF, a unit slip that no
# wire can meet. Their delay tables reach 0.064 pF, which is held here instead.
set_max_capacitance 0.064 [get_pins */A_DOUT[*]]

# Primary inputs
# Every non-clock input comes from the pattern, the scan inputs and both resets included
set pattern_in [get_ports {rfft_valid rfft_data[*] rfft_chan[*] rfft_bin[*] rfft_chirp[*]
    dop_req_valid dop_req_addr[*]
    s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready pwr_down_req scan_in[*]}]
set_input_delay -clock tester_drive -max 0.0 $pattern_in
set_input_delay -clock tester_drive -min 0.0 $pattern_in

# Reset bypass
# rst_n and axi_rst_n reach the reset logic through the scan_mode muxes. Every RESET_B
# pin is tied high, so the bypass ends at data pins and gate enables.
set reset_in [get_ports {rst_n axi_rst_n}]
set_input_delay -clock tester_drive -max 0.0 $reset_in
set_input_delay -clock tester_drive -min 0.0 $reset_in

# Primary outputs
# Every output is strobed at 10 ns of the next cycle, before that cycle's pulse
set_output_delay -clock tester_strobe -max 0.0 [all_outputs]
set_output_delay -clock tester_strobe -min 0.0 [all_outputs]
