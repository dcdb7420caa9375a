# sar_slice closing repair on the extracted wires of the finished top, fill and the final database
# The repair after detailed routing (eco.tcl) gives a new net no parasitics
# until it is routed, so the buffers that its repair_design put on long nets
# came in at the smallest size: on slice-final-3a, twenty sg13g2_buf_1 drove
# 1.1 to 2.1 mm of spine wire at 310 to 512 fF against their 300 fF. This
# stage repairs once more on the extracted wires of the routed top, where
# every such net has its own parasitics, sizes the buffers that it adds by
# their nets' span, and routes what it changes.
set ::clock_tree_built 1
set ::slice_stage close
# The stage runs twice: the first round reads the finished top and writes
# 6_2_close.odb, the second reads that, extracted again, and writes
# 6_3_close.odb for the last scan_clk trim. CLOSE_ROUND names the round; the
# make rules set it.
set close_round [expr {[info exists ::env(CLOSE_ROUND)] ? $::env(CLOSE_ROUND) : 1}]
if {$close_round ni {1 2}} {
    error "CLOSE_ROUND must be 1 or 2, not $close_round"
}
set close_folder [expr {$close_round == 1 ? "close" : "close2"}]
# The routed database is written before the antenna rounds, and CLOSE_RESUME
# starts a round again from there, since a detailed route in those rounds has
# stalled (slice-final-5).
set routed_db [expr {$close_round == 1 ? "6_2_close_routed.odb" : "6_3_close_routed.odb"}]
set resume [expr {[info exists ::env(CLOSE_RESUME)] && $::env(CLOSE_RESUME)}]
set ::slice_input [expr {$resume ? $routed_db : ($close_round == 1 ? "6_1_finish.odb" : "6_2_close.odb")}]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/clocks.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/delay_cells.tcl
source [file dirname [info script]]/partition_diodes.tcl
source [file dirname [info script]]/loaded_drivers.tcl
set ::after_global_route_command guard_routes

# Same hold exception as the stages before
set_false_path -hold -from [get_ports scan_en]

# The scan_clk trunk and the chains on the test muxes' scan inputs are clock
# nets only in shift. In this session's functional constraints they are
# unclocked signal nets that repair would buffer: a first closing run without
# this put two fanout buffers on the trunk's run. They are held as the trim
# stage leaves them, whatever the stages between did.
set scan_nets {}
foreach net [$block getNets] {
    if {[string match scan_trunk_* [$net getName]] || [string match *scan_*_balance_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend scan_nets $net
    }
}
puts "scan_clk nets held from repair: [llength $scan_nets]"

if {!$resume} {
remove_fillers
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SLICE_BUILD) $close_folder $corner.spef]
}
report_corners "finished"

# New buffers by their nets' span
# A buffer that repair puts on a net has a new net on one side, whose wire is
# unknown here. Each new buffer takes the size whose capacitance limit at the
# slow corner (300 fF for sg13g2_buf_1, doubling with each size) holds the
# wire of its output net's half perimeter at 0.2 fF/um, 1.5 times over, and
# its pins.
proc size_new_buffers {before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sized 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
        set load [expr {1.5 * (0.2 * $span + 5.0 * [llength [$net getITerms]])}]
        set wanted 1
        while {300.0 * $wanted < $load && $wanted < 16} {
            set wanted [expr {2 * $wanted}]
        }
        if {$wanted > $size} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$wanted]
            incr sized
        }
    }
    return $sized
}

# core_clk branches
# The tree stage balanced each partition's branch to the middle of its
# view's clock tree paths (2.445 ns at slow on port-final-13), but the
# partition's registers sit at 2.617 ns on average behind its pin, so on
# slice-final-3a they came 0.17 ns after the top's own registers: skew
# through the hierarchy 0.839 ns and mean 5.121 ns in flat timing, against
# 0.8 ns and the window of 4.95 to 5.10 ns. The top's own registers read
# 5.111 ns on extracted wires once the clock muxes' nets were annotated.
# Here the branches behind the test muxes, the partitions' and the top's
# regions', lose whole balance stages (about 0.13 ns each at slow), one at a
# time where it brings the slice's mean and the top's own mean together
# nearest the window's middle and the spread over every sink within
# 0.75 ns, and never below the earliest sink. A
# partition's registers count at its pin's extracted arrival plus the
# partition's own figures from its clock report.
proc partition_core_figures {report} {
    if {![file exists $report]} {
        error "the partition's clock report $report is missing"
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {\nclock core_clk\s+slow\s+([0-9]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s} $text -> count least mean most]} {
        error "$report gives no core_clk figures at slow"
    }
    return [list $count $least $mean $most]
}

# The balance stage that drives a branch's test mux, or "" when none is left
proc branch_stage {name} {
    set mux [[ord::get_db_block] findInst u_clocking/u_core_mux_$name/u_cell]
    set driver [[[$mux findITerm A0] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set buffer [$driver getInst]
    if {![regexp "(^|/)${name}_balance_\[0-9\]+\$" [$buffer getName]]} {
        return ""
    }
    return $buffer
}

proc shorten_branch {name} {
    set buffer [branch_stage $name]
    if {$buffer eq ""} {
        error "core_clk $name has no balance stage left to take out"
    }
    puts "core_clk $name: balance stage [$buffer getName] taken out"
    take_out_buffer $buffer
}

lassign [partition_core_figures $::env(SLICE_PORT_CLOCKS)] port_count port_least port_mean port_most
set core_window_middle 5.025
# The spread over every sink is held to 0.75 ns, 50 ps inside the limit.
set core_spread_aim 0.75
set branches {port0 port1 port2 port3 north middle south}
foreach name $branches {
    if {[string match port* $name]} {
        set pin [arrival u_$name/core_clk core_clk]
        set figure($name) [list $port_count [expr {$pin + $port_least}] [expr {$pin + $port_mean}] \
            [expr {$pin + $port_most}]]
    } else {
        set sinks [clock_sinks [[sta::sta_to_db_pin [get_pins u_clocking/u_core_mux_$name/u_cell/X]] getNet]]
        set figure($name) [list [llength $sinks] {*}[spread $sinks core_clk]]
    }
    set buffer [branch_stage $name]
    set step($name) [expr {$buffer eq "" ? 0 :
        [arrival [$buffer getName]/X core_clk] - [arrival [$buffer getName]/A core_clk]}]
    puts [format "core_clk %s: %d sinks at %.3f to %.3f ns, mean %.3f ns at slow; balance stage %.3f ns" $name \
        [lindex $figure($name) 0] [lindex $figure($name) 1] [lindex $figure($name) 3] [lindex $figure($name) 2] \
        $step($name)]
}

# Cost of a set of branch figures: how far the slice's mean and the top's own
# mean lie from the window's middle
proc core_means {} {
    global branches figure
    set all 0.0
    set all_count 0
    set top 0.0
    set top_count 0
    foreach name $branches {
        lassign $figure($name) count least mean most
        set all [expr {$all + $count * $mean}]
        incr all_count $count
        if {![string match port* $name]} {
            set top [expr {$top + $count * $mean}]
            incr top_count $count
        }
    }
    return [list [expr {$all / $all_count}] [expr {$top / $top_count}]]
}
proc core_cost {} {
    global core_window_middle branches figure
    lassign [core_means] all top
    set spread [expr {[tcl::mathfunc::max {*}[lmap name $branches {lindex $figure($name) 3}]] - [earliest]}]
    return [expr {abs($all - $core_window_middle) + abs($top - $core_window_middle) +
        2 * max(0.0, $spread - $::core_spread_aim)}]
}
proc earliest {} {
    global branches figure
    return [tcl::mathfunc::min {*}[lmap name $branches {lindex $figure($name) 1}]]
}

set before [placement_snapshot]
global_route -start_incremental
while 1 {
    set cost [core_cost]
    set floor [earliest]
    set best {}
    foreach name $branches {
        if {$step($name) <= 0 || [branch_stage $name] eq ""} continue
        set saved $figure($name)
        lassign $saved count least mean most
        if {$least - $step($name) < $floor} continue
        set figure($name) [list $count [expr {$least - $step($name)}] [expr {$mean - $step($name)}] \
            [expr {$most - $step($name)}]]
        set trial [core_cost]
        set figure($name) $saved
        if {$trial < $cost - 0.001 && (![llength $best] || $trial < $best_cost)} {
            set best $name
            set best_cost $trial
        }
    }
    if {![llength $best]} {
        break
    }
    lassign $figure($best) count least mean most
    set figure($best) [list $count [expr {$least - $step($best)}] [expr {$mean - $step($best)}] \
        [expr {$most - $step($best)}]]
    shorten_branch $best
}
lassign [core_means] all top
puts [format "core_clk expected from the branches: mean %.3f ns over the slice, %.3f ns over the top's registers, %.3f to %.3f ns" \
    $all $top [earliest] [tcl::mathfunc::max {*}[lmap name $branches {lindex $figure($name) 3}]]]

# Calendar SRAM clock pins
# Each SRAM's clock pin leads the earliest register of the middle tree by up
# to 0.28 ns at slow (slice-final-4a), which the SRAM timing needs only in
# part: the read paths kept 0.5 ns and the input hold 0.12 ns at fast with
# that lead. In shift the lead widens the middle tree to 0.57 ns, and with
# the partitions' registers ending at 2.95 ns no placement of that tree met
# both the 0.8 ns window and the 2.7 ns ceiling. A pin that leads by more
# than 0.2 ns takes one balance stage (about 0.13 ns at slow, 0.05 ns at
# fast), and hold repair below covers the SRAM inputs again.
set middle_sinks [clock_sinks [[sta::sta_to_db_pin [get_pins u_clocking/u_core_mux_middle/u_cell/X]] getNet]]
set register_times {}
set sram_pins {}
foreach pin $middle_sinks {
    if {[string match */u_macro/A_CLK $pin]} {
        lappend sram_pins $pin
    } else {
        lappend register_times [arrival $pin core_clk]
    }
}
set earliest_register [tcl::mathfunc::min {*}$register_times]
foreach pin $sram_pins {
    set lead [expr {$earliest_register - [arrival $pin core_clk]}]
    if {$lead <= 0.2} continue
    set name [string map {/u_macro/A_CLK {}} $pin]/sram_clock
    set ::balance_count($name) 0
    puts [format "core_clk %s: %.3f ns ahead of the middle tree's earliest register, one stage in" $pin $lead]
    lengthen $name [list $pin] 1
}

# Line reset synchronizers
# The two synchronizer stages of each line's reset are balanced to the
# partition's line_clk registers, whose reset they release, and came up to
# 0.26 ns later than those registers' latest at slow. Removal wants them no
# earlier, and shift wants them as early as can be, so stages come out while
# the stages stay within 50 ps of the partition's latest line register.
proc partition_line_latest {report} {
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {\nclock line_clk\s+slow\s+[0-9]+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s} $text -> most]} {
        error "$report gives no line_clk figures at slow"
    }
    return $most
}
set line_latest [partition_line_latest $::env(SLICE_PORT_CLOCKS)]
foreach line {0 1 2 3} {
    set flop [$block findInst "u_clocking/u_line_reset$line/stage2\$_DFF_PN0_"]
    if {$flop eq "NULL"} {
        error "the line $line reset synchronizer is missing"
    }
    set time [arrival "[$flop getName]/CLK" line_clk$line]
    set floor [expr {[arrival u_port$line/line_clk line_clk$line] + $line_latest - 0.05}]
    set stages {}
    set iterm [$flop findITerm CLK]
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp "/line${line}_balance_\[0-9\]+\$" [[$driver getInst] getName]]} break
        set stage [$driver getInst]
        lappend stages $stage [expr {[arrival [$stage getName]/X line_clk$line] - [arrival [$stage getName]/A line_clk$line]}]
        set iterm [$stage findITerm A]
    }
    foreach {stage delay} $stages {
        if {$time - $delay < $floor} break
        puts [format "line_clk%d: reset synchronizer at %.3f ns, partition's latest register %.3f ns, stage %s taken out" \
            $line $time [expr {$floor + 0.05}] [$stage getName]]
        set time [expr {$time - $delay}]
        take_out_buffer $stage
    }
}

# Repair
# As after detailed routing: sizing and pin swaps for setup, hold buffers,
# and no rebuffering, buffer removal or cloning, which build on global
# routes that a routed database read afresh does not hold.
repair_design -cap_margin 10 -slew_margin 10
puts "new buffers sized by their nets' span: [size_new_buffers $before]"
puts "drivers sized by their extracted loads: [size_loaded_drivers 0.04]"
puts "buffers sized for the transition at partition inputs: [size_partition_input_drivers 0.4 0.5]"
puts "delay cells taken off failing setup paths: [remove_surplus_delay_cells 0.05 0.3]"
# The partitions pad hold on their core_clk inputs themselves (their input
# budget lets a spine register run 0.8 ns ahead), so a top-side delay cell on
# a path into them is padding twice. On the register bus, which comes from
# the host interface at the spine's foot, flat timing on slice-final-5 read
# 10 paths 0.16 to 0.28 ns short of setup where the partitions' views read
# them as met, each through two such cells. On slice-final-6 the slice number
# (cal_slice) into u_port0 and u_port2 missed by 0.17 ns in flat timing behind
# two more, so every partition input within 0.5 ns of setup is taken too.
set register_bus [get_pins {u_port*/reg_request u_port*/reg_write u_port*/reg_address* u_port*/reg_write_data*}]
set boundary [lsort -unique [concat $register_bus [partition_inputs_within 0.5]]]
puts "delay cells taken off paths into the partitions: [remove_surplus_delay_cells 0.05 0.3 $boundary]"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
puts "antenna cells put back at partition inputs: [restore_partition_diodes 60]"
puts "antenna cells put back beside gates that partitions drive: [restore_partition_gate_diodes 60]"
legalize_changed $before
# The hold is lifted for the routes, as the antenna rounds lift it, and set
# again before the database is written.
# The trunk's runs are routed afresh on their TopMetal1 guides: kept, the
# run lost its link to a chain stage by the partition edge in the detailed
# router (the same DRT-0206 with or without the hold), while every fresh
# route of the run on its guides has been clean.
foreach net $scan_nets {
    $net setDoNotTouch 0
    if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
reroute_changed $before $reports close
write_db $::env(SLICE_BUILD)/$routed_db
}

# antennas of the rerouted nets, as in the finish stage
# ANTENNA_ROUNDS caps the rounds: a round whose detailed route stalled can be
# left out, and the violations it would have repaired are then written out.
antenna_rounds $reports close [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 6}]

foreach net $scan_nets {
    $net setDoNotTouch 1
}

# fill
# Plain fill cells only, since the kit's decap cells break Metal1 spacing
# next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# final database
if {![design_is_routed]} {
    error "some nets are not routed"
}
report_trunk
report_hold_buffers
report_design_area
write_db $::env(SLICE_BUILD)/[expr {$close_round == 1 ? "6_2_close.odb" : "6_3_close.odb"}]
