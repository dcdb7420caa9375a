# sar_port detailed routing

set ::clock_tree_built 1
source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 5_1_grt.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports [file join $build reports]
file mkdir $reports
detailed_route -output_drc [file join $reports route_drc.rpt] \
    -output_maze [file join $build maze.log] -drc_report_iter_step 5 -verbose 1

if {![design_is_routed]} {
    error "some nets are not routed"
}
set markers 0
if {[file exists [file join $reports route_drc.rpt]]} {
    set file [open [file join $reports route_drc.rpt]]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "detailed route: $markers violations"
report_design_area

write_stage 5_2_route.odb
