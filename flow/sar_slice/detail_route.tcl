# sar_slice detailed routing
set ::clock_tree_built 1
set ::slice_stage detail_route
# DETAIL_ROUTE_RESUME=1 starts the antenna rounds from the routed database
# that this stage keeps before them (5_2_0_route.odb), when a run was cut
# during the rounds. The make rule never sets it.
set resume [expr {[info exists ::env(DETAIL_ROUTE_RESUME)] && $::env(DETAIL_ROUTE_RESUME)}]
set ::slice_input [expr {$resume ? "5_2_0_route.odb" : "5_1_grt.odb"}]
source [file dirname [info script]]/load.tcl

set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports

source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/../routed_repair.tcl
if {$resume} {
    puts "detailed route: resumed from 5_2_0_route.odb"
} else {
    route_detailed -output_drc [file join $reports route_drc.rpt] \
        -drc_report_iter_step 5 -verbose 1
    if {![design_is_routed]} {
        error "some nets are not routed"
    }
    puts "detailed route: [route_markers [file join $reports route_drc.rpt]] violations"
    # The routed database is kept before the antenna rounds, which take the
    # rest of the stage.
    write_db $::env(SLICE_BUILD)/5_2_0_route.odb
}

# antennas
# Diodes go in here, ahead of the repair on extracted wires, so that the
# repair sees their load: on slice-final-2 the 482 diodes and reroutes of the
# last stage took eight flip-flop outputs back over 300 fF after the repair
# had cleared them. On slice-final-3 two nets were left after three rounds;
# the finish stage repairs what is left.
antenna_rounds $reports route 3
report_trunk
report_design_area

write_db $::env(SLICE_BUILD)/5_2_route.odb
