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
set ::slice_input 6_1_finish.odb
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
set ::after_global_route_command guard_routes

# Same hold exception as the stages before
set_false_path -hold -from [get_ports scan_en]

remove_fillers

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
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SLICE_BUILD) close $corner.spef]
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

# core_clk at the partitions
# The tree stage balanced each partition's branch to the middle of its
# view's clock tree paths (2.445 ns at slow on port-final-13), but the
# partition's registers sit at 2.617 ns on average behind its pin, so on
# slice-final-3a they came 0.17 ns after the top's own registers: skew
# through the hierarchy 0.839 ns and mean 5.121 ns in flat timing, against
# 0.8 ns and the window of 4.95 to 5.10 ns. Here the partitions' branches
# lose whole balance stages (about 0.13 ns each at slow), the latest
# partition first, while that brings the mean over every core_clk register
# of the slice nearer the window's middle. A partition's registers count at
# its pin's extracted arrival plus the partition's own mean and register
# count from its clock report.
proc partition_core_mean {report} {
    if {![file exists $report]} {
        error "the partition's clock report $report is missing"
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {\nclock core_clk\s+slow\s+([0-9]+)\s+[0-9.]+\s+([0-9.]+)\s} $text -> count mean]} {
        error "$report gives no core_clk mean at slow"
    }
    return [list $count $mean]
}

proc shorten_port_branch {port} {
    set block [ord::get_db_block]
    set mux [$block findInst u_clocking/u_core_mux_port$port/u_cell]
    set out_net [[$mux findITerm A0] getNet]
    set buffer {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![regexp "(^|/)port${port}_balance_\[0-9\]+\$" [$buffer getName]]} {
        return 0
    }
    set in_net [[$buffer findITerm A] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    puts "core_clk port$port: balance stage [$buffer getName] taken out"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$in_net getWire]
    }
    return 1
}

lassign [partition_core_mean $::env(SLICE_PORT_CLOCKS)] port_core_count port_core_mean
set core_window_middle 5.025
set top_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend top_pins [get_full_name $pin]
    }
}
lassign [spread $top_pins core_clk] top_least top_mean top_most
puts [format "core_clk at the top's %d registers: %.3f to %.3f ns, mean %.3f ns at slow" [llength $top_pins] \
    $top_least $top_most $top_mean]
set before [placement_snapshot]
global_route -start_incremental
foreach port {0 1 2 3} {
    set port_mean($port) [expr {[arrival u_port$port/core_clk core_clk] + $port_core_mean}]
    set name [[[[[sta::sta_to_db_pin [get_pins u_clocking/u_core_mux_port$port/u_cell/A0]] getNet] getFirstOutput] getInst] getName]
    set stage_delay($port) [expr {[arrival $name/X core_clk] - [arrival $name/A core_clk]}]
    puts [format "core_clk port%d: registers' mean %.3f ns at slow (pin %.3f ns plus %.3f ns), stage %.3f ns" \
        $port $port_mean($port) [arrival u_port$port/core_clk core_clk] $port_core_mean $stage_delay($port)]
}
proc slice_core_mean {} {
    global top_pins top_mean port_core_count port_mean
    set sum [expr {[llength $top_pins] * $top_mean}]
    foreach port {0 1 2 3} {
        set sum [expr {$sum + $port_core_count * $port_mean($port)}]
    }
    return [expr {$sum / ([llength $top_pins] + 4 * $port_core_count)}]
}
while 1 {
    set latest 0
    foreach port {1 2 3} {
        if {$port_mean($port) > $port_mean($latest)} {
            set latest $port
        }
    }
    set now [slice_core_mean]
    set saved $port_mean($latest)
    set port_mean($latest) [expr {$saved - $stage_delay($latest)}]
    if {abs([slice_core_mean] - $core_window_middle) >= abs($now - $core_window_middle)} {
        set port_mean($latest) $saved
        break
    }
    if {![shorten_port_branch $latest]} {
        error "core_clk port$latest has no balance stage left to take out"
    }
}
puts [format "core_clk mean over the slice's registers: %.3f ns at slow, expected from the branches" [slice_core_mean]]

# Repair
# As after detailed routing: sizing and pin swaps for setup, hold buffers,
# and no rebuffering, buffer removal or cloning, which build on global
# routes that a routed database read afresh does not hold.
repair_design -cap_margin 10 -slew_margin 10
puts "new buffers sized by their nets' span: [size_new_buffers $before]"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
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

# antennas of the rerouted nets, as in the finish stage
antenna_rounds $reports close 6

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
write_db $::env(SLICE_BUILD)/6_final.odb
write_def $::env(SLICE_BUILD)/6_final.def
