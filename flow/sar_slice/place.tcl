# sar_slice placement
set ::slice_stage place
set ::slice_input 2_3_pdn.odb
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# port buffers
# scan_mode is held by case analysis, which buffer_ports skips, so it gets
# its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# tie cells
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins */sg13g2_tiehi/L_HI]

# fence members
source [file dirname [info script]]/fences.tcl

# A gate whose only fenced neighbours joined on an earlier pass, such as the
# output gate of a partition's reset bypass, is taken in on the next one.
while {[adopt_free_cells connection]} {}

# global placement
# Timing-driven placement is left off, because the buffers that it adds on
# the way belong to no fence and would be pushed out of the spine.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# scan chains
source [file dirname [info script]]/scan.tcl
stitch_scan_chains

# electrical and timing repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100

write_db $::env(SLICE_BUILD)/3_1_global.odb

# legalization
move_off_macros
adopt_free_cells location
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3

write_db $::env(SLICE_BUILD)/3_place.odb
