# sar_slice antenna repair and detoured nets, ahead of the closing repair
set ::clock_tree_built 1
set ::slice_stage finish
# FINISH_RESUME=1 takes this stage's own database back through further
# rounds, with any fill taken out first. The make rule never sets it.
set resume [expr {[info exists ::env(FINISH_RESUME)] && $::env(FINISH_RESUME)}]
set ::slice_input [expr {$resume ? "6_1_finish.odb" : "5_4_trim.odb"}]
source [file dirname [info script]]/load.tcl
if {$resume} {
    remove_fillers
}

set block [ord::get_db_block]
set reports [file join $::env(SLICE_BUILD) reports]
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/../routed_repair.tcl

# detoured nets
# A net that an earlier stage's incremental global route took around the
# spine is guided on TopMetal1 and routed again (detour.tcl).
if {[guard_detours]} {
    route_detailed -output_drc [file join $reports route_drc_detour.rpt] -verbose 1
    puts "detailed route of the detoured nets: [route_markers [file join $reports route_drc_detour.rpt]] violations"
}

# antennas
# The big rounds ran after detailed routing. Here only the nets that the
# repair stages rerouted can break the rule again. On slice-final-3 two nets
# were still over the limit after three rounds, so up to six are run.
antenna_rounds $reports finish 6

if {![design_is_routed]} {
    error "some nets are not routed"
}
report_trunk
report_design_area
write_db $::env(SLICE_BUILD)/6_1_finish.odb
