# sar_slice antenna cells at the partitions, global routing and repair
set ::clock_tree_built 1
set ::slice_stage global_route
set ::slice_input 4_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/clocks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports
set port_latency [view_latency $::env(PORT_LIB_SLOW) core_clk]

# The scan enable is held constant in both signed-off modes, so its own hold
# checks would only add buffers.
set_false_path -hold -from [get_ports scan_en]

# antenna cells at the partitions
# The partitions' abstracts carry no antenna values, so a net that crosses
# their edge can break the rule in the GDS while check_antennas passes. Every
# partition input gets an sg13g2_antennanp just outside its pin, and every
# gate input that a partition output drives gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diode_count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sar_port"} {
        lappend partitions $inst
    }
}
set before [placement_snapshot]
foreach partition $partitions {
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] ok x y
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[$box xMin] - 3 * $dbu}]
            } else {
                set x [expr {[$box xMax] + $dbu}]
            }
            add_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT" || [[$load getInst] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna cells at the partitions: $diode_count"
global_connect
legalize_changed $before

# routing layers
source [file dirname [info script]]/routing.tcl

# global routing
# The router's own default of 50 rip-up rounds: on slice-final-15, 30 left one
# track of overflow on Metal5 in one gcell beside u_port0's spine-facing pins.
global_route -congestion_iterations 50 -congestion_report_file [file join $reports congestion.rpt] -verbose

# electrical and timing repair on the routed estimates
estimate_parasitics -global_routing
set before [placement_snapshot]
# scan_mode is held at 0 by case analysis, and repair skips a constant net,
# although this one runs the length of the spine to every test mux and reset
# bypass. The constant is lifted while the net gets its buffers.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
legalize_changed $before
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair_design.rpt]

# The fences have done their work by now. The cells that repair adds belong
# to no fence, and the routed estimates legalize them on the way, where a
# cell of no fence finds no room in the fenced spine (DPL-0036 on the 38
# buffers of the setup repair, in the hold repair after it), and so do the
# antenna diodes beside pins. So the fences are dropped first, and each
# repair's cells are legalized before the next repair starts.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach {kind options} {setup {-setup_margin 0.05 -repair_tns 100} hold {-hold_margin 0.05}
        setup {-setup_margin 0.0 -repair_tns 100 -skip_buffer_removal}} {
    estimate_parasitics -global_routing
    set before [placement_snapshot]
    global_route -start_incremental
    repair_timing -$kind {*}$options
    legalize_changed $before
    # The incremental route after a repair ends with a little congestion that
    # it cannot clear (slice-final-15 with Metal2 at 0.2), so a full route
    # with its own rip-up rounds follows, and that one must end clean.
    global_route -end_incremental -allow_congestion
    global_route -congestion_iterations 50 -congestion_report_file [file join $reports congestion_repair_$kind.rpt]
}

# antenna diodes on the top's own nets
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_worst_slack -max > /dev/null
report_trees
foreach corner {slow fast} {
    puts [format "%s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_hold_buffers
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(SLICE_BUILD)/5_0_grt.odb
