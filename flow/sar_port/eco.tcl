# sar_port repair on extracted parasitics, after detailed routing

set ::clock_tree_built 1
source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 5_2_route.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports [file join $build reports]
file mkdir $reports

# Same hold exceptions and line input budget as the stages before
set_false_path -hold -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival line_clk] -min -0.7 [get_ports {line_in_* scan_in[1]}]

# Extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build eco $corner.spef]
}

proc report_corners {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_corners "routed"

# Cell positions and sizes before the repair
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Repair
# Nets that the repair touches are estimated from their global routes, the rest keep their extracted wires. The
# margins cover the estimate's error on the touched nets.
source [file join $::env(PORT_FLOW) legalize.tcl]
set before [cell_snapshot]
set masters_before [master_names]
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
legalize_changed $masters_before

# Routes of every net with a new, moved or resized cell are taken up, and the incremental global route gives them
# new guides.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repair changed cells on [dict size $touched] nets, $removed cells removed"
global_route -end_incremental -congestion_report_file [file join $reports congestion_eco.rpt]
check_placement -verbose

# Detailed routing of the touched nets
detailed_route -output_drc [file join $reports route_drc_eco.rpt] -verbose 1
if {![design_is_routed]} {
    error "some nets are not routed"
}
set markers 0
if {[file exists [file join $reports route_drc_eco.rpt]]} {
    set file [open [file join $reports route_drc_eco.rpt]]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "detailed route after repair: $markers violations"
report_design_area

write_stage 5_3_eco.odb

# Timing on the new routes
# Extraction drops the router's patches, so it comes after the database is written.
foreach {corner factor} {slow 1.11 fast 0.89} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef [file join $build eco ${corner}_repaired.spef]
    read_spef -corner $corner [file join $build eco ${corner}_repaired.spef]
}
report_corners "repaired"
