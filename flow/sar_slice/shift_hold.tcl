# sar_slice hold repair in scan shift, after the clock trees and again after
# global routing
# This stage reads the shift constraints in place of the flow's, so that the
# chain links see scan_clk through its own trunk and the test muxes. Shift
# sees the top's core_clk branches up to 1.4 ns apart, since scan_clk passes
# none of the balance delay, and the functional repair of the stage before
# can undo the hold margin that was built here.
set ::clock_tree_built 1
set ::slice_stage shift
set after $::env(SHIFT_AFTER)
set ::slice_input [dict get {cts 4_1_cts.odb global_route 5_0_grt.odb} $after]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/partition_diodes.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The partition's shift views carry its latency in this mode.
set shift_latency(core) [view_latency $::env(PORT_LIB_SLOW) core_clk]
set shift_latency(line) [view_latency $::env(PORT_LIB_SLOW) line_clk]

# After global routing the slice is routed again here, which takes under a
# minute, so that the repair sees the routed wires.
proc estimate {} {
    if {$::after eq "global_route"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
if {$after eq "global_route"} {
    source [file dirname [info script]]/routing.tcl
    global_route -congestion_iterations 30 -verbose
}
estimate
report_worst_slack -max > /dev/null

proc report_scan_trees {} {
    global scan_trees
    estimate
    report_worst_slack -max > /dev/null
    set all {}
    foreach {name mux} $scan_trees {
        set entries [tree_sinks $mux]
        foreach corner {slow fast} {
            lassign [tree_window $entries $corner] least most
            puts [format "scan %-7s %-4s %5d sinks: %.3f to %.3f ns, centre %.3f ns" $name $corner [llength $entries] \
                $least $most [expr {($least + $most) / 2}]]
            if {$corner eq "slow"} {
                lappend all $least $most
            }
        }
    }
    set least [tcl::mathfunc::min {*}$all]
    set most [tcl::mathfunc::max {*}$all]
    puts [format "scan window at slow: %.3f to %.3f ns, %.3f ns wide" $least $most [expr {$most - $least}]]
}
report_scan_trees

# scan_clk balance
# After the trees, each test mux gets a chain of buffers on its scan input
# alone, which brings the centre of its tree's window up to its target (see
# scan_targets). The trunk's nets are held from repair, and so are the
# chains.
# Placement estimates give the trunk's TopMetal1 run the resistance of the
# clock trees' layers, about 0.7 ns from its foot to the north end, where the
# routed run has a few ohms. So each tree is judged here with its pin on the
# run taken at the arrival of the first level's tap. The chains are sized again on
# extracted wires after routing.
proc trunk_error {mux} {
    set iterm [sta::sta_to_db_pin [get_pins u_clocking/$mux/u_cell/A1]]
    while 1 {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {[string match scan_trunk_*_tap* [$driver getName]]} {
            set on_run "[$driver getName]/A"
            break
        }
        if {[$driver getName] eq "scan_trunk_0"} {
            set on_run "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
        }
        set iterm [$driver findITerm A]
    }
    set first [arrival [lindex [get_pins scan_trunk_0_tap*/A] 0] scan_clk]
    return [expr {[arrival $on_run scan_clk] - $first}]
}

if {$after eq "cts"} {
    set centres {}
    foreach {name mux} $scan_trees {
        set sinks($name) [tree_sinks $mux]
        set error($name) [trunk_error $mux]
        lassign [tree_window $sinks($name)] least most
        dict set centres $name [expr {($least + $most) / 2 - $error($name)}]
        puts [format "scan_clk %s: trunk estimate %.3f ns over the modelled run" $name $error($name)]
    }
    set targets [scan_targets $centres]
    set trunk_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend trunk_nets $net
            $net setDoNotTouch 0
        }
    }
    proc centre {entries error} {
        estimate
        report_worst_slack -max > /dev/null
        lassign [tree_window $entries] least most
        return [expr {($least + $most) / 2 - $error}]
    }
    foreach {name mux} $scan_trees {
        set target [dict get $targets $name]
        set ::balance_count(scan_$name) 0
        set load [list u_clocking/$mux/u_cell/A1]
        set start [centre $sinks($name) $error($name)]
        set now $start
        if {$now < $target - 0.05} {
            lengthen scan_$name $load 1
            set step [expr {[centre $sinks($name) $error($name)] - $now}]
            set now [expr {$now + $step}]
            if {$target - 0.05 - $now > $step} {
                lengthen scan_$name $load [expr {int(($target - 0.05 - $now) / $step)}]
            }
            while {[set now [centre $sinks($name) $error($name)]] < $target - 0.05} {
                lengthen scan_$name $load 1
                if {$::balance_count(scan_$name) > 60} {
                    error "the scan_$name chain does not reach $target ns"
                }
            }
        }
        puts [format "scan_clk %s: centre %.3f ns before, %d balance stages, %.3f ns after, target %.3f ns" $name \
            $start $::balance_count(scan_$name) $now $target]
    }
    foreach net $trunk_nets {
        $net setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match scan_*_balance_*_net [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    report_scan_trees
}

# hold repair
# Setup in shift has 40 ns and needs no repair. Chain links between the top's
# core_clk branches see the scan clock's own spread here, which the functional
# constraints do not show.
foreach corner {slow fast} {
    puts [format "%s before: hold worst %.3f ns, total %.3f ns" $corner \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
set before [placement_snapshot]
repair_timing -hold -hold_margin 0.05
if {$after eq "global_route"} {
    puts "antenna cells put back beside gates that partitions drive: [restore_partition_gate_diodes 60]"
    global_route -start_incremental
    legalize_changed $before
    global_route -end_incremental
} else {
    legalize_changed $before
}
estimate
check_placement -verbose

# reports
foreach corner {slow fast} {
    puts [format "%s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_hold_buffers
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format summary
report_design_area

# trunk guides
# The last global route of the flow is done, so the trunk's runs can take
# their TopMetal1 guides for detailed routing.
if {$after eq "global_route"} {
    set runs {}
    foreach net [$block getNets] {
        if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]]} {
            lappend runs $net
        }
    }
    lassign [[[$block findInst scan_trunk_0] findITerm X] getAvgXY] ok trunk_x
    trunk_guides $runs $trunk_x
}

write_db $::env(SLICE_BUILD)/[dict get {cts 4_cts.odb global_route 5_1_grt.odb} $after]
