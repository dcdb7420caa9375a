# sar_slice: the closing stage's boundary rules as an ECO on a routed top
# Flat timing on slice-final-6 missed setup across the partition boundary where the partitions' views read it as met
# (design review row 52). On the extracted wires of a finished top, with the flow's margins for the views, this stage
# sizes the buffers that bring too slow a transition to a partition input, takes hold delay cells off the paths into
# the partitions and off failing paths while hold keeps its allowance, and sizes for setup, as the closing stage
# does. Hold in shift is judged by sign-off on the result.
set ::clock_tree_built 1
set ::slice_stage boundary_eco
set ::slice_input $::env(BOUNDARY_ECO_INPUT)
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/delay_cells.tcl
source [file dirname [info script]]/../routed_repair.tcl
set ::after_global_route_command guard_routes
set_false_path -hold -from [get_ports scan_en]

# The scan_clk nets are unclocked in these constraints and stay as they are.
set scan_nets {}
foreach net [$block getNets] {
    if {[string match scan_trunk_* [$net getName]] || [string match *scan_*_balance_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend scan_nets $net
    }
}

# Extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SLICE_BUILD) $::env(BOUNDARY_ECO_SPEF) $corner.spef]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
set before [placement_snapshot]
global_route -start_incremental

# Boundary rules and setup sizing
puts "buffers sized for the transition at partition inputs: [size_partition_input_drivers 0.4 0.5]"
puts "delay cells taken off failing setup paths: [remove_surplus_delay_cells 0.05 0.3]"
set register_bus [get_pins {u_port*/reg_request u_port*/reg_write u_port*/reg_address* u_port*/reg_write_data*}]
set boundary [lsort -unique [concat $register_bus [partition_inputs_within 0.5]]]
puts "delay cells taken off paths into the partitions: [remove_surplus_delay_cells 0.05 0.3 $boundary]"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Routes
# The trunk's runs are routed afresh, as in the closing stage.
legalize_changed $before
foreach net $scan_nets {
    $net setDoNotTouch 0
    if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
reroute_changed $before $reports boundary_eco
write_db $::env(SLICE_BUILD)/6_6_boundary_routed.odb
antenna_rounds $reports boundary_eco 3
foreach net $scan_nets {
    $net setDoNotTouch 1
}
report_design_area

# Fill and the final database
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "some nets are not routed"
}
report_trunk
write_db $::env(SLICE_BUILD)/6_final.odb
write_def $::env(SLICE_BUILD)/6_final.def
