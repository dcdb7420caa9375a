# sar_slice scan_clk trunk back on TopMetal1 after the repair stage
set ::clock_tree_built 1
set ::slice_stage trunk
set ::slice_input 5_3_eco.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/../routed_repair.tcl

set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports

report_trunk
set taken [guard_trunk]
puts "scan_clk trunk runs taken up: $taken"
if {$taken} {
    route_detailed -output_drc [file join $reports route_drc_trunk.rpt] -verbose 1
    if {![design_is_routed]} {
        error "some nets are not routed"
    }
    puts "detailed route of the trunk: [route_markers [file join $reports route_drc_trunk.rpt]] violations"
}
report_trunk
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]] && [top_share $net] < 0.8} {
        write_db $::env(SLICE_BUILD)/5_3_trunk_failed.odb
        error "[$net getName]: TopMetal1 covers under 80% of its column"
    }
}
write_db $::env(SLICE_BUILD)/5_3_trunk.odb
