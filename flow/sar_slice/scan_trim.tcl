# sar_slice scan_clk padding on extracted wires, after the repair stage and again on the closed top
# The chains on the test muxes' scan inputs were sized on placement
# estimates, which miss the TopMetal1 trunk and have missed tree depths by
# 0.2 to 0.4 ns. Here every tree's earliest and latest sink is measured on
# extracted wires, each chain's stage count is chosen again (see
# scan_stage_counts), and each chain gains or loses stages to meet it. Hold
# in shift is repaired again, since trees that moved change the paths
# between them. The stage runs once before the finish (5_4_trim.odb) and, with
# SCAN_TRIM_FINAL set, once more on the closed top, whose fill it takes out
# and puts back, and whose antennas it repairs, for the final database.
set ::clock_tree_built 1
set ::slice_stage trim
set final [expr {[info exists ::env(SCAN_TRIM_FINAL)] && $::env(SCAN_TRIM_FINAL)}]
# On the closed top the routed database is written before the antenna rounds,
# and TRIM_RESUME starts the stage again from there, as the closing stage can.
set resume [expr {$final && [info exists ::env(TRIM_RESUME)] && $::env(TRIM_RESUME)}]
set ::slice_input [expr {$resume ? "6_4_trim_routed.odb" : ($final ? "6_3_close.odb" : "5_3_trunk.odb")}]
set spef_folder [expr {$final ? "close3" : "trim"}]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/partition_diodes.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports
source [file dirname [info script]]/routing.tcl
if {$final} {
    source [file dirname [info script]]/trunk.tcl
    source [file dirname [info script]]/detour.tcl
    source [file dirname [info script]]/loaded_drivers.tcl
    set ::after_global_route_command guard_routes
}

if {!$resume} {
if {$final} {
    remove_fillers
}

# The partitions' registers in shift, from their clock report
proc partition_shift_figures {report clock} {
    if {![file exists $report]} {
        error "the partition's clock report $report is missing"
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp "\nclock $clock\\s+slow\\s+\[0-9\]+\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s" $text -> least most]} {
        error "$report gives no $clock figures at slow"
    }
    return [list $least $most]
}
set port_shift(core_clk) [partition_shift_figures $::env(SLICE_PORT_CLOCKS) scan_clk_core]
set port_shift(line_clk) [partition_shift_figures $::env(SLICE_PORT_CLOCKS) scan_clk_line]

# Extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SLICE_BUILD) $spef_folder $corner.spef]
}
report_worst_slack -max > /dev/null

proc report_windows {label} {
    global scan_trees
    set all {}
    foreach {name mux} $scan_trees {
        lassign [tree_extent $mux] least most top
        puts [format "%s: scan %-7s %.3f to %.3f ns%s" $label $name $least $most \
            [expr {$top eq "" ? "" : [format ", top's own sinks by %.3f ns" $top]}]]
        lappend all $least $most
    }
    set least [tcl::mathfunc::min {*}$all]
    set most [tcl::mathfunc::max {*}$all]
    puts [format "%s: scan window at slow %.3f to %.3f ns, %.3f ns wide" $label $least $most [expr {$most - $least}]]
}
report_windows extracted

# Chain of a tree, from its mux back to the trunk's tap
proc chain {name mux} {
    set buffers {}
    set iterm [sta::sta_to_db_pin [get_pins u_clocking/$mux/u_cell/A1]]
    while 1 {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {![regexp "(^|/)scan_${name}_balance_" [$driver getName]]} {
            break
        }
        lappend buffers [$driver getName]
        set iterm [$driver findITerm A]
    }
    return $buffers
}

# Padding
# A chain stage's delay is taken from the chains themselves.
set delays {}
foreach {name mux} $scan_trees {
    foreach buffer [chain $name $mux] {
        lappend delays [expr {[arrival $buffer/X scan_clk] - [arrival $buffer/A scan_clk]}]
    }
}
set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.1}]
puts [format "scan_clk chain stage: %.3f ns" $step]

set extents {}
set counts {}
foreach {name mux} $scan_trees {
    lassign [tree_extent $mux] least most top
    set stages [llength [chain $name $mux]]
    set shift [expr {$stages * $step}]
    dict set extents $name [list [expr {$least - $shift}] [expr {$most - $shift}] \
        [expr {$top eq "" ? "" : $top - $shift}]]
    dict set counts $name $stages
}
lassign [scan_stage_counts $extents $counts $step] wanted margin
puts [format "scan_clk chains: worst margin expected %.3f ns" $margin]

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set before [placement_snapshot]

# Every net of a chain that changes, from the mux back to the tap, is routed
# again. Stages come out before the incremental global route starts, since
# the global router stopped on a removed stage's joined net (GRT-0703), and
# the mux's scan input is connected again once it has started, which gives
# the joined net to the incremental route.
proc clear_chain {name mux} {
    set iterm [sta::sta_to_db_pin [get_pins u_clocking/$mux/u_cell/A1]]
    while 1 {
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set driver [[$net getFirstOutput] getInst]
        if {![regexp "(^|/)scan_${name}_balance_" [$driver getName]]} {
            break
        }
        set iterm [$driver findITerm A]
    }
}

set changes {}
foreach {name mux} $scan_trees {
    set buffers [chain $name $mux]
    set change [expr {[dict get $wanted $name] - [llength $buffers]}]
    lassign [dict get $extents $name] least most
    puts [format "scan_clk %s: %.3f to %.3f ns with no stage, %d stages, %+d" $name $least $most \
        [llength $buffers] $change]
    dict set changes $name $change
    if {$change < 0} {
        clear_chain $name $mux
        remove_buffers {*}[lrange $buffers 0 [expr {-$change - 1}]]
    }
}

global_route -start_incremental
foreach {name mux} $scan_trees {
    set change [dict get $changes $name]
    set input [sta::sta_to_db_pin [get_pins u_clocking/$mux/u_cell/A1]]
    if {$change < 0} {
        set net [$input getNet]
        $input disconnect
        $input connect $net
    } elseif {$change > 0} {
        clear_chain $name $mux
        if {![info exists ::balance_count(scan_$name)]} {
            set ::balance_count(scan_$name) [expr {[llength [chain $name $mux]] + 100}]
        }
        lassign [$input getAvgXY] ok x y
        for {set stage 0} {$stage < $change} {incr stage} {
            set buffer scan_${name}_balance_$::balance_count(scan_$name)
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins u_clocking/$mux/u_cell/A1] \
                -buffer_name $buffer -net_name ${buffer}_net \
                -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 4 * ($stage % 8)}]]
            incr ::balance_count(scan_$name)
        }
    }
}

# Hold in shift between the trees, and the routes of what changed
set_false_path -hold -from [get_ports scan_en]
if {$final} {
    # Drivers that the closing stage's routes left over their limits, as that stage sizes and buffers them
    puts "drivers sized by their extracted loads: [size_loaded_drivers 0.04]"
}
repair_timing -hold -hold_margin 0.05
puts "antenna cells put back at partition inputs: [restore_partition_diodes 60]"
puts "antenna cells put back beside gates that partitions drive: [restore_partition_gate_diodes 60]"
legalize_changed $before
if {$final} {
    # The trunk's runs are routed afresh, as in the closing stage. With the
    # run kept, this stage's detailed route on slice-final-6 began at 76
    # markers, none of which its first three passes removed, and did not
    # leave its guides-tiles pass; routed afresh, it ended clean.
    foreach net [$block getNets] {
        if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
reroute_changed $before $reports [expr {$final ? "trim_final" : "trim"}]
if {$final} {
    write_db $::env(SLICE_BUILD)/6_4_trim_routed.odb
}
}
if {$final} {
    antenna_rounds $reports trim_final [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 6}]
}
foreach net [$block getNets] {
    if {[string match scan_trunk_* [$net getName]] || [string match *scan_*_balance_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
report_hold_buffers
report_design_area

if {$final} {
    # Plain fill cells only, since the kit's decap cells break Metal1 spacing next to routed wires.
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
        error "some nets are not routed"
    }
    report_trunk
    write_db $::env(SLICE_BUILD)/6_final.odb
    write_def $::env(SLICE_BUILD)/6_final.def
} else {
    write_db $::env(SLICE_BUILD)/5_4_trim.odb
}
