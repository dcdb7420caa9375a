# sar_port antenna repair, fill and the final database

set ::clock_tree_built 1
source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 5_4_eco.odb
set block [ord::get_db_block]
set reports [file join $build reports]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Diodes at the SRAM inputs
# check_antennas leaves out the SRAM's own Metal2 from an input pin to its gate (the LEF's partial metal area, up to
# 16.4 um2 on an address pin), and on port-final-14 it passed four nets into the SRAMs that the kit's rule, with a
# driver counted from the layer that joins it, puts at 220.3 to 258.8: B_ADDR[5] of both deskew SRAMs ran on about
# 385 um of Metal2 and met its driver only through Metal3. Every SRAM input that a cell drives gets an
# sg13g2_antennanp in the first row past the SRAM's keep-out, so that the pin's Metal2 reaches a diode before the net
# climbs. Tie-offs and clocks are left alone. They go in here, on the routed and repaired database, so that no later
# repair puts a buffer between a diode and its SRAM pin, and only the nets that get one are routed again: placed
# before global routing (a trial on port-final-14), they moved the placement and its repairs enough to lose 0.11 ns
# of setup on an unrelated reset path.
proc sram_input_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driven 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set driven 1
                }
            }
            if {!$driven} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - 10 * $dbu - $height}]
            } else {
                set y [expr {[$box yMax] + 10 * $dbu}]
            }
            set diode [odb::dbInst_create $block $master "sram_diode_$count"]
            $diode setLocation [expr {$x - $width / 2}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
        }
    }
    return $count
}

# Diodes at the gates that the partition's inputs drive
# In the top's GDS a partition input's Metal3 runs on from the top's route to the gate inside the partition, and the
# diode that the top puts beside the pin counts only from the layer that joins it. On slice-final-11 the router
# joined one such diode through Metal4, so that hold5522, a delay cell that cell_rx_a_data[84] drives 200 um inside
# u_port0, read 777.5 from Metal3 up in the strict antenna reading. Each cell input that an input port drives gets an
# sg13g2_antennanp beside it, unless a diode on that net already stands within 10 um, so that the gate's own wire
# reaches a diode whatever layers the top uses. Clock ports and the SRAMs' pins (above) are left out.
proc input_gate_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {10 * $dbu}]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set gates {}
        set diodes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [list $x $y]
            } else {
                lappend gates [list $x $y]
            }
        }
        foreach gate $gates {
            lassign $gate x y
            set near 0
            foreach diode $diodes {
                lassign $diode dx dy
                if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                    set near 1
                }
            }
            if {$near} {
                continue
            }
            set diode [odb::dbInst_create $block $master "input_diode_$count"]
            $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            lappend diodes [list $x $y]
            incr count
        }
    }
    return $count
}

source [file join $::env(PORT_FLOW) .. routed_repair.tcl]
source [file join $::env(PORT_FLOW) legalize.tcl]
set before [cell_snapshot]
set masters_before [master_names]
global_route -start_incremental
puts "antenna cells at the SRAM inputs: [sram_input_diodes]"
puts "antenna cells at the gates that inputs drive: [input_gate_diodes]"
global_connect
legalize_changed $masters_before
reroute_changed $before $reports diodes

# Antennas
# Each round adds diodes and routes again. Three rounds are allowed. A net that still violates after them is written
# out and left to sign-off's antenna check, which reads the layout: on port-final-12 one net kept one violation
# through every round.
set rounds 0
while {[set violations [check_antennas -report_file [file join $reports antenna_$rounds.rpt]]]} {
    if {$rounds == 3} {
        puts "antenna: $violations nets still violate after $rounds rounds of repair"
        break
    }
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route -output_drc [file join $reports route_drc_antenna.rpt] -verbose 1
    incr rounds
}
if {$rounds} {
    set file [open [file join $reports route_drc_antenna.rpt]]
    puts "antenna repair: $rounds rounds, [regexp -all -line {^\s*violation type} [read $file]] router violations after"
    close $file
}

# Fill
# Plain fill cells only: the kit's decap cells break Metal1 spacing next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Supply pins of every cell, the held clock buffers too: dont_touch keeps global_connect off an instance, which left
# the fanout splits' supply pins on no net (port-final-11).
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
global_connect
check_placement -verbose

# Final database
if {![design_is_routed]} {
    error "some nets are not routed"
}
report_design_area
write_stage 6_final.odb
write_def [file join $build 6_final.def]
