# sar_slice scan_clk padding on extracted wires, after the repair stage
# The chains on the test muxes' scan inputs were sized on placement
# estimates, which miss the TopMetal1 trunk and have missed tree depths by
# 0.2 to 0.4 ns. Here every tree's window is measured on extracted wires, the
# targets are set again from each tree's centre without its chain (see
# scan_targets), and each chain gains or loses stages to meet its target
# within half a stage. Hold in shift is repaired again, since trees that moved
# change the paths between them.
set ::clock_tree_built 1
set ::slice_stage trim
set ::slice_input 5_3_trunk.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/clocks.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports
source [file dirname [info script]]/routing.tcl
set shift_latency(core) [view_latency $::env(PORT_LIB_SLOW) core_clk]
set shift_latency(line) [view_latency $::env(PORT_LIB_SLOW) line_clk]

# Extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SLICE_BUILD) trim $corner.spef]
}
report_worst_slack -max > /dev/null

proc report_windows {label} {
    global scan_trees
    set all {}
    foreach {name mux} $scan_trees {
        lassign [tree_window [tree_sinks $mux]] least most
        puts [format "%s: scan %-7s %.3f to %.3f ns, centre %.3f ns" $label $name $least $most \
            [expr {($least + $most) / 2}]]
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

set centres {}
foreach {name mux} $scan_trees {
    lassign [tree_window [tree_sinks $mux]] least most
    set centre($name) [expr {($least + $most) / 2}]
    set stages($name) [llength [chain $name $mux]]
    dict set centres $name [expr {$centre($name) - $stages($name) * $step}]
}
set targets [scan_targets $centres]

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
    set target [dict get $targets $name]
    set change [expr {round(($target - [dict get $centres $name]) / $step) - [llength $buffers]}]
    if {$change < 0} {
        set change [expr {-min(-$change, [llength $buffers])}]
    }
    puts [format "scan_clk %s: centre %.3f ns, target %.3f ns, %d stages, %+d" $name $centre($name) $target \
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
repair_timing -hold -hold_margin 0.05
legalize_changed $before
reroute_changed $before $reports trim
foreach net [$block getNets] {
    if {[string match scan_trunk_* [$net getName]] || [string match *scan_*_balance_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
report_hold_buffers
report_design_area

write_db $::env(SLICE_BUILD)/5_4_trim.odb
