# sar_port global routing and repair on the routed wire estimates

set ::clock_tree_built 1
source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 4_cts.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The scan enable is constant in both signed-off modes, so its hold checks would only add buffers.
set_false_path -hold -from [get_ports scan_en]

# The shift mode gives every input 0.7 ns of hold budget, the line port's too, while the functional constraints loaded
# here give the line inputs none. Their hold is repaired to the shift mode's budget.
set_input_delay {*}[at_mean_arrival line_clk] -min -0.7 [get_ports {line_in_* scan_in[1]}]

# Routing layers
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 carries the supply straps that are the partition's pins,
# and TopMetal2 belongs to the top.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the cells' pin access, so half of it is kept back for the detailed router. The horizontal layers
# are derated less, because the spine receive pins and their deskew registers crowd the east edge of the south
# band: with Metal3 at 0.5 and Metal5 at 0.15 that corner overflowed, and at these values nothing does.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.1

# Global routing
set reports [file join $build reports]
file mkdir $reports
global_route -congestion_iterations 30 -congestion_report_file [file join $reports congestion.rpt] -verbose

# Electrical and timing repair on routed estimates
# The slow corner's wires carry 12% more capacitance at sign-off than the estimate, hence the margins.
estimate_parasitics -global_routing
repair_design -cap_margin 15 -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antenna diodes
# The global routes already tell each net's metal closely, so most diodes go in here. They load the nets they
# protect, so they come before the timing repair.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Final routes
# The incremental routes after repair can leave a few gcells over capacity, which a full route of 20 s clears. Its
# new topologies need another look for antennas.
global_route -congestion_iterations 30 -congestion_report_file [file join $reports congestion_final.rpt] -verbose
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# Timing on routed estimates
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "%s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_1_grt.odb
