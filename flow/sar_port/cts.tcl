# sar_port clock trees, root balance delay, SRAM clock branches and timing repair

source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Tie cells
# Synthesis gives each constant one tie cell: a tiehi on the reset pins of the flip-flops that have no reset, and a
# tielo on the SRAMs' test inputs, each with hundreds of loads and slews of over 2 ns. Each is split into tie cells of
# at most 8 neighbouring loads, the fanout limit, taken in serpentine order over the rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        sg13g2_tiehi {set output [$inst findITerm L_HI]}
        sg13g2_tielo {set output [$inst findITerm L_LO]}
        default {continue}
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        set row [expr {$y / $row_height}]
        lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
    if {[llength $loads] <= 8 || [llength [$net getBTerms]]} {
        continue
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set name "[$inst getName]_split_[expr {$first / 8}]"
        set tie [odb::dbInst_create $block $master $name]
        set tied [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm [[$output getMTerm] getName]] connect $tied
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load row key x y iterm
            $iterm disconnect
            $iterm connect $tied
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on the tree of the clock gates and balance them loosely. They are taken off
# here and get branches of their own once the register tree exists.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# Clock mux beside the pin
# The placer pulls the mux towards the registers, 700 um from the pin, which would leave the root chain and the scan
# clock's own path on a long unbuffered wire. It is held beside the pin while the trees are built.
set clock_mux [$block findInst u_core_clock_mux.u_cell]
set clock_pin [$block findBTerm core_clk]
set core [$block getCoreArea]
$clock_mux setLocation [expr {min([[$clock_pin getBBox] xCenter], [$core xMax] - 20 * $dbu)}] \
    [[$clock_pin getBBox] yCenter]
$clock_mux setPlacementStatus PLACED
detailed_placement
$clock_mux setPlacementStatus FIRM

# Clock trees
# Leaves take at most 8 sinks, the fanout limit of the kit's Liberty, which binds the tree too. Repeaters stand 200 um
# apart, which took 0.08 to 0.14 ns off the tree against 100 um, all of which scan_clk carries in shift.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -repair_clock_nets

$clock_mux setPlacementStatus PLACED

# The tree builder buffers the pin's net to the mux's two inputs as well, which adds 0.2 ns in both modes for a
# wire of a few microns. Those buffers are taken out again.
set pin_buffers {}
set dummies {}
set frontier [list [$clock_pin getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output eq "NULL"} {
                    lappend dummies $inst
                } else {
                    lappend pin_buffers [$inst getName]
                    lappend next $output
                }
            }
        }
    }
    set frontier $next
}
foreach inst $dummies {
    odb::dbInst_destroy $inst
}
puts "buffers between the core_clk pin and the mux: [llength $pin_buffers], dummy loads [llength $dummies]"
if {[llength $pin_buffers]} {
    remove_buffers {*}$pin_buffers
}

# Fanout limit on the trees
# With repeaters 200 um apart the roots of the gated deskew trees drove 16 and 32 loads (port-s4a). Such a driver's
# loads are split over new buffers beside it, eight at most each. The buffers are made in the database directly,
# since the timer's names of these loads carry the database's escaped brackets and match no pin, and they are held,
# since timing repair takes buffers on a net that it does not know as a clock for data buffers.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set splits 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    lassign [$inst getLocation] x y
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set name "[$inst getName]_split$splits"
        set split [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$split findITerm A] connect $output
        [$split findITerm X] connect $net
        foreach iterm [lrange $loads $first [expr {$first + 7}]] {
            $iterm disconnect
            $iterm connect $net
        }
        $split setLocation $x $y
        $split setPlacementStatus PLACED
        $split setDoNotTouch 1
        incr splits
    }
}
puts "clock drivers split for fanout: $splits new buffers"

# The mux can't drive the wire to the tree's root, which the tree builder puts at the sinks' centre 700 um away. A
# strong buffer beside it does.
set mux_output [[$clock_mux findITerm X] getNet]
lassign [$clock_mux getLocation] mux_x mux_y
insert_buffer -buffer_cell sg13g2_buf_16 -net [$mux_output getName] -buffer_name core_tree_root \
    -net_name core_tree_root_net -location [list [ord::dbu_to_microns $mux_x] \
    [ord::dbu_to_microns [expr {$mux_y + $row_height}]]]

# Constraints again with propagated clocks, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/sar_port.flow.sdc
estimate_parasitics -placement

# Arrival of a rising clock edge at a pin, at the slow corner and without derates
proc arrival {pin clock} {
    report_worst_slack -max > /dev/null
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "$clock does not reach $pin"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean_arrival {clock} {
    report_worst_slack -max > /dev/null
    return [expr {[mean_clock_arrival $clock slow] * 1e-9}]
}

proc place_near {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# A tree net can take one more branch while it drives fewer than 8 inputs, the fanout limit, the branch's own buffer
# not counted. On the first build of port-final-13 eleven gate branches chose one net, 12 loads at sign-off.
proc has_room {net buffer} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
            incr loads
        }
    }
    return [expr {$loads < 8}]
}

# A branch buffer's input moves to the chosen tree net, and the buffer beside that net's driver.
proc connect_tap {buffer net x y} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    place_near $buffer $x $y
    estimate_parasitics -placement
}

# Root balance delay
# core_clk is balanced with the neighbouring slices, so its mean insertion delay at the slow corner must come to
# 2.7 ns. The tree alone gives about half. The rest is a chain of buffers between the pin and the clock mux's
# functional input, so that every sink gets the same added delay while scan_clk, on the mux's other input, passes
# it by. Plain buffers track the tree's own cells across corners better than delay cells do.
# The chain stops between 2.58 and 2.68 ns on estimated wires, which extraction after routing has put 20 to 30 ps
# lower. A chain that stopped at 2.56 ns gave 2.53 ns routed.
set latency_low 2.58e-9
set latency_high 2.68e-9
set root_port [$block findBTerm core_clk]
set functional_input [get_pins u_core_clock_mux.u_cell/A0]
set pin_x [[$root_port getBBox] xCenter]
set pin_y [[$root_port getBBox] yCenter]
set core [$block getCoreArea]
set chain_x [expr {min(max($pin_x, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
set chain_y $pin_y
set stages 0
set latency [mean_arrival core_clk]
puts [format "core_clk tree alone: %.3f ns" [expr {$latency * 1e9}]]
while {$latency < $latency_low} {
    set name "root_delay_$stages"
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $functional_input -buffer_name $name \
        -net_name "${name}_net"]
    place_near [sta::sta_to_db_inst $buffer] $chain_x $chain_y
    estimate_parasitics -placement
    set latency [mean_arrival core_clk]
    incr stages
    if {$stages > 30} {
        error "the root chain does not reach the insertion delay"
    }
}

# A stage adds about 90 ps. If the last one overshoots, its size is changed to whichever lands nearest the middle.
if {$latency > $latency_high} {
    set last [sta::sta_to_db_inst $buffer]
    set middle [expr {($latency_low + $latency_high) / 2}]
    set best [list [expr {abs($latency - $middle)}] sg13g2_buf_8]
    foreach size {sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_2} {
        $last swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set trial [mean_arrival core_clk]
        if {abs($trial - $middle) < [lindex $best 0]} {
            set best [list [expr {abs($trial - $middle)}] $size]
        }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set latency [mean_arrival core_clk]
}
puts [format "core_clk with %d root stages: %.3f ns" $stages [expr {$latency * 1e9}]]
if {$latency < $latency_low || $latency > $latency_high} {
    error [format "the root chain gives %.3f ns" [expr {$latency * 1e9}]]
}

# Clock gate branches
# The tree builder hangs the clock gates on a tree of their own and balances it against the register tree coarsely.
# On port-final-12 twenty of the cell builder's word gates, three buffer levels above their 32 registers each, put
# those registers at 2.89 to 2.95 ns routed, 0.3 ns after the ungated registers' mean (2.60 ns), and set the domain's
# skew at 0.664 ns. Each gate whose registers land more than 50 ps after the domain's register mean is moved to an
# earlier net of the tree, through a buffer beside that net's driver, chosen so that its registers land on the mean.
# Landing late costs twice as much as landing early, since the latest registers bound the skew.
proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# Nets of a clock's tree that no clock gate comes before, with their drivers
proc tree_nets {clock_net} {
    set found {}
    set frontier [list $clock_net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [$inst isBlock] || [is_clock_gate $inst]} {
                    continue
                }
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                # The tree builder's dummy loads drive nothing.
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend found [list $output $inst]
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Register clock pins behind a net, through buffers
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[register_clock_pins [$output getNet]]
            }
        } elseif {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# The net at the top of the buffer chain above a net
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Buffers left driving nothing after a move are taken out, up the chain.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc gate_arrival {pins} {
    set times [lmap pin $pins {arrival $pin core_clk}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set gate_late 0.05e-9
set domain_mean [mean_arrival core_clk]
set gate_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved_gates 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set clock_input [$inst findITerm CLK]
    set pins [register_clock_pins $gated]
    if {![llength $pins]} {
        continue
    }
    set late [expr {[gate_arrival $pins] - $domain_mean}]
    if {$late <= $gate_late} {
        continue
    }
    set old_net [$clock_input getNet]
    set root [tree_root $old_net]
    set target [expr {[arrival "[$inst getName]/CLK" core_clk] - $late}]
    lassign [$clock_input getAvgXY] ok gate_x gate_y
    set name "gate_clock_[$inst getId]"
    set buffer [odb::dbInst_create $block $gate_master "${name}_tap"]
    set wire [odb::dbNet_create $block "${name}_net"]
    $wire setSigType CLOCK
    [$buffer findITerm X] connect $wire
    $clock_input disconnect
    $clock_input connect $wire
    drop_unloaded $old_net
    set buffer_delay 0.15e-9
    foreach pass {1 2} {
        set best {}
        set candidates [list [list $root [[$root getFirstOutput] getInst]]]
        foreach candidate [tree_nets $root] {
            lassign $candidate net driver
            if {![string match gate_clock_* [$driver getName]] && ![string match sram_clock_* [$driver getName]]} {
                lappend candidates $candidate
            }
        }
        foreach candidate $candidates {
            lassign $candidate net driver
            if {![has_room $net $buffer]} {
                continue
            }
            set tap [expr {[arrival "[$driver getName]/X" core_clk] + $buffer_delay}]
            lassign [[$driver findITerm X] getAvgXY] ok x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            set error [expr {$tap > $target ? 2 * ($tap - $target) : $target - $tap}]
            set cost [expr {$error + 0.2e-12 * $distance}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $driver $x $y]
            }
        }
        lassign $best cost net driver x y
        connect_tap $buffer $net $x $y
        set buffer_delay [expr {[arrival "[$inst getName]/CLK" core_clk] - [arrival "[$driver getName]/X" core_clk]}]
    }
    incr moved_gates
    puts [format "%s on %s: registers %.3f ns late before, %.3f ns after" [$inst getName] [$net getName] \
        [expr {$late * 1e9}] [expr {([gate_arrival $pins] - $domain_mean) * 1e9}]]
}
puts "clock gates moved to earlier taps: $moved_gates"

# SRAM clock branches
# Each SRAM clock pin gets a branch of its own, tapped from the tree net whose arrival puts the pin about 0.3 ns
# ahead of the registers that launch its inputs or capture its outputs. The early clock recovers the derate on the
# read path and eases the input hold. The branch has one buffer at the tapped net's driver, so the long wire loads
# only the branch, and one at the SRAM pin, which keeps the pin's slew low because the SRAM's hold times grow with
# it. With the first buffer alone, the ingress SRAM's read clock reached 0.42 ns of slew at the fast corner.
# The pins count in the domain's 0.6 ns skew, so a tap that puts a pin earlier than aimed costs three times as much
# as one that puts it later: on port-final-9 the cheapest tap by wire left one read clock 0.469 ns ahead, and the
# domain at 0.622 ns.
set sram_lead 0.3e-9
set sram_buffer sg13g2_buf_8

proc sram_neighbours {iterm} {
    set name [[$iterm getInst] getName]
    set side [string index [[$iterm getMTerm] getName] 0]
    set clock_pins {}
    foreach data [get_pins -quiet "$name/${side}_DOUT*"] {
        foreach end [get_fanout -from $data -endpoints_only -flat] {
            lappend clock_pins {*}[get_pins -of_objects [$end instance] -filter "is_register_clock == 1"]
        }
    }
    foreach data [get_pins -quiet [list "$name/${side}_ADDR*" "$name/${side}_DIN*" "$name/${side}_MEN" \
            "$name/${side}_WEN" "$name/${side}_REN"]] {
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend clock_pins $start
            }
        }
    }
    return [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]]
}

foreach entry $sram_clocks {
    lassign $entry iterm net_name
    set clock_net [$block findNet $net_name]
    set clock_name [expr {$net_name eq "line_clk" ? "line_clk" : "core_clk"}]
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set times [lmap pin [sram_neighbours $iterm] {arrival $pin $clock_name}]
    if {![llength $times]} {
        error "no register exchanges data with $label"
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_lead}]

    # The branch adds about 0.3 ns at the slow corner. The second pass corrects that guess with the delay measured
    # on the first.
    lassign [$iterm getAvgXY] ok sram_x sram_y
    set name "sram_clock_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
    set master [[ord::get_db] findMaster $sram_buffer]
    set buffer [odb::dbInst_create $block $master "${name}_tap"]
    set repeater [odb::dbInst_create $block $master "${name}_pin"]
    set wire [odb::dbNet_create $block "${name}_wire"]
    set branch [odb::dbNet_create $block "${name}_net"]
    $wire setSigType CLOCK
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $wire
    [$repeater findITerm A] connect $wire
    [$repeater findITerm X] connect $branch
    $iterm connect $branch
    place_near $repeater $sram_x $sram_y
    set buffer_delay 0.3e-9
    foreach pass {1 2} {
        set best {}
        # The tree's root net is a candidate too: line_clk's pin, whose tree is shallow enough that only its root
        # is early enough, or the core_clk mux's output.
        set port [lindex [$clock_net getBTerms] 0]
        if {$port eq ""} {
            set candidates [list [list $clock_net [[$clock_net getFirstOutput] getInst]]]
        } else {
            set candidates [list [list $clock_net $port]]
        }
        foreach candidate [tree_nets $clock_net] {
            lassign $candidate net driver
            if {![string match sram_clock_* [$driver getName]]} {
                lappend candidates $candidate
            }
        }
        foreach candidate $candidates {
            lassign $candidate net driver
            if {![has_room $net $buffer]} {
                continue
            }
            if {$driver eq $port} {
                set tap $buffer_delay
                set x [[$port getBBox] xCenter]
                set y [[$port getBBox] yCenter]
            } else {
                set tap [expr {[arrival "[$driver getName]/X" $clock_name] + $buffer_delay}]
                lassign [[$driver findITerm X] getAvgXY] ok x y
            }
            set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / double($dbu)}]
            # Each 100 um of wire costs as much as 20 ps of error.
            set error [expr {$tap < $target ? 3 * ($target - $tap) : $tap - $target}]
            set cost [expr {$error + 0.2e-12 * $distance}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $driver $x $y]
            }
        }
        lassign $best cost net driver x y
        connect_tap $buffer $net $x $y
        set buffer_delay [arrival $label $clock_name]
        if {$driver ne $port} {
            set buffer_delay [expr {$buffer_delay - [arrival "[$driver getName]/X" $clock_name]}]
        }
    }
    puts [format "%s on %s: %.3f ns, %.3f ns ahead of %d registers" $label [$net getName] \
        [expr {[arrival $label $clock_name] * 1e9}] [expr {($target + $sram_lead - [arrival $label $clock_name]) * 1e9}] \
        [llength $times]]
}

# Legal places for the new clock buffers
detailed_placement
estimate_parasitics -placement

# Timing repair
# Setup at the slow corner and hold at both, each with 50 ps in hand for the change from estimated to extracted
# wires. Chain links get their hold buffers here, since the flow constraints leave the scan enable free.
# The enable itself is held constant in both signed-off modes, so its own hold checks would only add buffers in
# front of every scan flip-flop: they are dropped in the flow.
set_false_path -hold -from [get_ports scan_en]

# The shift mode gives every input 0.7 ns of hold budget, the line port's too, while the functional constraints loaded
# here give the line inputs none. Their hold is repaired to the shift mode's budget.
set_input_delay {*}[at_mean_arrival line_clk] -min -0.7 [get_ports {line_in_* scan_in[1]}]

source [file join $::env(PORT_FLOW) legalize.tcl]
foreach round {1 2} {
    set before [master_names]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
    legalize_changed $before
    estimate_parasitics -placement
}
check_placement -verbose

# Timing after the tree
foreach corner {slow fast} {
    puts [format "%s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format summary
report_checks -path_delay min -corner slow -fields {slew cap} -digits 3
report_design_area

write_stage 4_cts.odb
