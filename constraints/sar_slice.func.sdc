# sar_slice, functional mode
source /opt/signoff/sdc.tcl

# core and host clocks
# axi_clk comes from the same source as core_clk at half the rate, edge-aligned,
# so the bridge paths between them are timed as ordinary synchronous paths.
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name axi_clk -period 14.284 -waveform {0 7.142} [get_ports axi_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -setup 0.429 [get_clocks axi_clk]

# line clocks
foreach port {0 1 2 3} {
    create_clock -name line_clk$port -period 12.5 [get_ports line_clk$port]
    set_clock_uncertainty -setup 0.375 [get_clocks line_clk$port]
}

# receive plane clocks
create_clock -name rx_clk_a -period 7.142 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 7.142 [get_ports rx_clk_b]
set_clock_uncertainty -setup 0.215 [get_clocks {rx_clk_a rx_clk_b}]

set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Functional mode: the test muxes pass the mission clocks and the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# plane receive
# The receive budgets count from the clock at its own pin, beside the bus.
foreach plane {a b} {
    set inputs [get_ports [list rx_${plane}_data[*] rx_${plane}_side[*]]]
    set_input_delay -clock rx_clk_$plane -max 3.6 $inputs
    set_input_delay -clock rx_clk_$plane -min 0.4 $inputs
}

# plane transmit
set core [at_mean_arrival core_clk]
set tx_outputs [get_ports {tx_a_data[*] tx_a_side[*] tx_b_data[*] tx_b_side[*]}]
set_output_delay {*}$core -max 3.2 $tx_outputs
set_output_delay {*}$core -min 0.0 $tx_outputs

# frame pulse
set_input_delay {*}$core -max 2.9 [get_ports frame_pulse]
set_input_delay {*}$core -min 0.0 [get_ports frame_pulse]

# line ports
foreach port {0 1 2 3} {
    set line [at_mean_arrival line_clk$port]
    set inputs [get_ports [list line${port}_in_data[*] line${port}_in_valid]]
    set outputs [get_ports [list line${port}_out_data[*] line${port}_out_valid]]
    set_input_delay {*}$line -max 5.0 $inputs
    set_input_delay {*}$line -min 0.0 $inputs
    set_output_delay {*}$line -max 5.6 $outputs
    set_output_delay {*}$line -min 0.0 $outputs
}

# host interface
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi -max 7.8 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.8 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# scan ports
# Chains 0 to 7 run through the partitions, a core_clk and a line clock chain
# in each. Chains 8 to 11 are the top's core_clk, axi_clk, rx_clk_a and
# rx_clk_b trees. Nothing shifts in this mode, but the ports are timed against
# their chain's clock so that no path through them goes untimed.
set chain_clocks {core_clk line_clk0 core_clk line_clk1 core_clk line_clk2 core_clk line_clk3
    core_clk axi_clk rx_clk_a rx_clk_b}
set index 0
foreach clock $chain_clocks {
    set chain [at_mean_arrival $clock]
    set_input_delay {*}$chain -max 1.5 [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$chain -min 0.0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$chain -max 1.5 [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$chain -min 0.0 [get_ports "scan_out\[$index\]"]
    incr index
}

# reset inputs
# Every reset pin reaches only the two flip-flops of its domain's synchronizer.
foreach {port period} {rst_core_n 7.142 rst_axi_n 14.284 rst_line0_n 12.5 rst_line1_n 12.5
        rst_line2_n 12.5 rst_line3_n 12.5 rst_rx_a_n 7.142 rst_rx_b_n 7.142} {
    # An asynchronous input: its release is bounded by one period of the domain it resets.
    set_max_delay $period -ignore_clock_latency -from [get_ports $port]
    # Asserted asynchronously and released through the synchronizer, so no hold check applies.
    set_false_path -hold -from [get_ports $port]
}

# receive plane crossings
# The Johnson-coded write pointer, the write side's reset level and the FIFO
# entries cross from the receive clock to core_clk inside each elastic FIFO.
foreach plane {a b} {
    set endpoints [get_pins [list u_plane_rx_$plane/u_fifo/u_pointer_sync/stage1*/D \
        u_plane_rx_$plane/u_fifo/u_reset_sync/stage1*/D u_plane_rx_$plane/u_fifo/read_beat*/D]]
    # Asynchronous crossing: one receive period keeps each entry settled before the
    # synchronized pointer that releases it, and the pointer within its two-cycle margin.
    set_max_delay 7.142 -ignore_clock_latency -from [get_clocks rx_clk_$plane] -to $endpoints
    # Asynchronous crossing into synchronizers and pointer-qualified data: no hold check applies.
    set_false_path -hold -from [get_clocks rx_clk_$plane] -to $endpoints
}
