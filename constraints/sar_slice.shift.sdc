# sar_slice, scan shift mode
source /opt/signoff/sdc.tcl

# scan clock
# Only scan_clk is defined. The test muxes put it on every tree of the top
# and, through the partitions' clock pins, on theirs.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test controls
# Shift mode: the test muxes select scan_clk and bypass the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flip-flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# tester ports
# Chains and resets are driven and observed by the tester at the shift rate.
set scan [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![regexp {^(core_clk|axi_clk|line_clk[0-3]|rx_clk_[ab]|scan_clk|scan_mode|scan_en)$} $name]} {
        lappend inputs $port
    }
}
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# unscanned synchronizers
# In shift the receive FIFOs' synchronizers see scan_clk from the receive tree
# on their inputs and from the core tree on their clocks, which are of
# different depth.
set synchronizer_inputs [get_pins {u_plane_rx_*/u_fifo/u_pointer_sync/stage1*/D
    u_plane_rx_*/u_fifo/u_reset_sync/stage1*/D}]
# No hold check in shift: these stages are on no chain, and their outputs reach
# only functional D pins, which no scan flip-flop samples while scan_en is high,
# so nothing that a chain shifts depends on them.
set_false_path -hold -to $synchronizer_inputs
