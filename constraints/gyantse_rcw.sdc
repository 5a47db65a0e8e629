# gyantse_rcw: functional (func) and scan shift (shift) constraints
source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Clocks
# axi_clk rises on every other core_clk rising edge, so both start at 0 and are timed together.
if {$mode eq "shift"} {
    set core_period 40.0
    set axi_period 40.0
} else {
    set core_period 6.667
    set axi_period 13.334
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
if {$mode eq "shift"} {
    # Shift holds the test mode, which takes resets from the ports and isolation off
    set_case_analysis 1 [get_ports scan_mode]
    # Shift holds scan enable, so every scan flop takes its chain input
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds the test mode off
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode holds scan enable off, so every flop takes its data input
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# The banks' read data pins state a limit of 6.4e-14 pF, a unit slip that no
# wire can meet. Their delay tables reach 0.064 pF, which is held here instead.
set_max_capacitance 0.064 [get_pins */A_DOUT[*]]

# Port groups
set rfft_in [get_ports {rfft_valid rfft_data[*] rfft_chan[*] rfft_bin[*] rfft_chirp[*]}]
set rfft_out [get_ports rfft_ready]
set dop_in [get_ports {dop_req_valid dop_req_addr[*]}]
set dop_out [get_ports {dop_req_ready dop_rsp_valid dop_rsp_data[*]}]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set pwr_in [get_ports pwr_down_req]
set pwr_out [get_ports pwr_down_ack]
set core_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[0\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[0\]"]
set ao_scan_in [get_ports {scan_in[0]}]
set ao_scan_out [get_ports {scan_out[0]}]

if {$mode eq "shift"} {
    # Shift: every port at 40% of the shift period each way
    set core_outside [at_mean_arrival core_clk]
    set axi_outside [at_mean_arrival axi_clk]
    set budget [expr {0.4 * $core_period}]
    foreach ports [list $rfft_in $dop_in $core_scan_in [get_ports rst_n]] {
        set_input_delay {*}$core_outside -max $budget $ports
        set_input_delay {*}$core_outside -min 0.0 $ports
    }
    foreach ports [list $rfft_out $dop_out $core_scan_out] {
        set_output_delay {*}$core_outside -max $budget $ports
        set_output_delay {*}$core_outside -min 0.0 $ports
    }
    foreach ports [list $axi_in $pwr_in $ao_scan_in [get_ports axi_rst_n]] {
        set_input_delay {*}$axi_outside -max $budget $ports
        set_input_delay {*}$axi_outside -min 0.0 $ports
    }
    foreach ports [list $axi_out $pwr_out $ao_scan_out] {
        set_output_delay {*}$axi_outside -max $budget $ports
        set_output_delay {*}$axi_outside -min 0.0 $ports
    }
} else {
    # Range FFT sample stream (core_clk)
    set core_outside [at_mean_arrival core_clk]
    set_input_delay {*}$core_outside -max 3.3 $rfft_in
    set_input_delay {*}$core_outside -min 0.0 $rfft_in
    set_output_delay {*}$core_outside -max 3.3 $rfft_out
    set_output_delay {*}$core_outside -min 0.0 $rfft_out

    # Doppler read port (core_clk)
    set_input_delay {*}$core_outside -max 3.75 $dop_in
    set_input_delay {*}$core_outside -min 0.0 $dop_in
    set_output_delay {*}$core_outside -max 4.2 $dop_out
    set_output_delay {*}$core_outside -min 0.0 $dop_out

    # AXI4-Lite configuration port (axi_clk)
    set axi_outside [at_mean_arrival axi_clk]
    set_input_delay {*}$axi_outside -max 8.3 $axi_in
    set_input_delay {*}$axi_outside -min 0.0 $axi_in
    set_output_delay {*}$axi_outside -max 8.3 $axi_out
    set_output_delay {*}$axi_outside -min 0.0 $axi_out

    # Power handshake (axi_clk)
    set_input_delay {*}$axi_outside -max 4.6 $pwr_in
    set_input_delay {*}$axi_outside -min 0.0 $pwr_in
    set_output_delay {*}$axi_outside -max 4.6 $pwr_out
    set_output_delay {*}$axi_outside -min 0.0 $pwr_out

    # Scan ports idle in func, held to 40% of their clock's period so that their wires stay short
    set scan_budget [expr {0.4 * $core_period}]
    set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
    set_input_delay {*}$core_outside -min 0.0 $core_scan_in
    set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
    set_output_delay {*}$core_outside -min 0.0 $core_scan_out
    set ao_scan_budget [expr {0.4 * $axi_period}]
    set_input_delay {*}$axi_outside -max $ao_scan_budget $ao_scan_in
    set_input_delay {*}$axi_outside -min 0.0 $ao_scan_in
    set_output_delay {*}$axi_outside -max $ao_scan_budget $ao_scan_out
    set_output_delay {*}$axi_outside -min 0.0 $ao_scan_out

    # Resets
    # Both reset ports are asynchronous and enter only through two-flop synchronizers, so they get a
    # one-period bound to the first stage and no hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports axi_rst_n]
    set_false_path -hold -from [get_ports axi_rst_n]
}
