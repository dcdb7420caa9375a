# Antenna cells at the partitions' inputs, kept through the repairs on routed databases
# The partitions' abstracts carry no antenna values, so check_antennas at the top does not see the gates behind a
# partition input. The global routing stage puts an sg13g2_antennanp just outside every partition input; a later
# repair that puts a buffer on such a net leaves that diode on the buffer's input side. On slice-final-10 the hold
# repair and the closing stage's sizing left reg_address[0..2] and reg_request of u_port0 and u_port2 driven by
# sg13g2_buf_16 cells at the spine's foot over about 2 mm of wire with no diode at all, and the kit's rule, with a
# driver counted from the layer that joins it, put the hold cells just inside those partitions at 252.9 to 727.7.
# Each stage that repairs calls this after its repair and before its routes: every partition input whose net has no
# diode within the given distance of the pin gets one beside it, on the same side as the global routing stage puts
# it. Returns the number of diodes.
proc restore_partition_diodes {distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set distance [expr {round($distance_um * $dbu)}]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    while {[$block findInst partition_input_diode_$count] ne "NULL"} {
        incr count
    }
    set added 0
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "sar_port"} {
            continue
        }
        set box [$partition getBBox]
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            set covered 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                    continue
                }
                lassign [$other getAvgXY] ok diode_x diode_y
                if {abs($diode_x - $x) + abs($diode_y - $y) <= $distance} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[$box xMin] - 3 * $dbu}]
            } else {
                set x [expr {[$box xMax] + $dbu}]
            }
            while {[$block findInst partition_input_diode_$count] ne "NULL"} {
                incr count
            }
            set diode [odb::dbInst_create $block $master partition_input_diode_$count]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            puts "antenna cell partition_input_diode_$count at [$partition getName]/[[$iterm getMTerm] getName]"
            incr added
        }
    }
    if {$added} {
        global_connect
    }
    return $added
}

# Antenna cells beside the gates that the partitions drive, kept through the repairs
# The global routing stage puts an sg13g2_antennanp beside every gate input on a partition output's net. A hold or
# setup buffer that a later repair puts on such a net takes the gate's place as the load, and the diode stays on the
# partition's side of the buffer beside the gate that the buffer now drives. On slice-final-12 the shift stage's hold
# repair after global routing put u_plane_tx/hold10500 on cell_tx_data[1][61] about 140 um from that net's only diode,
# and the strict antenna reading put the delay cell's gate at a ratio of 285 on Metal3. Each stage that repairs after
# global routing calls this after its repair and before its routes: every gate input on a partition output's net with
# no diode within the given distance gets one, either a diode of that net that stands that far from every gate and
# partition pin on it, moved beside the gate, or a new one. The caller legalizes them. Returns the number of diodes
# moved or added.
proc restore_partition_gate_diodes {distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set distance [expr {round($distance_um * $dbu)}]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    set changed 0
    set nets {}
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "sar_port"} {
            continue
        }
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT"} {
                lappend nets $net
            }
        }
    }
    foreach net [lsort -unique $nets] {
        set diodes {}
        set gates {}
        set anchors {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes $iterm
            } elseif {[$iterm getIoType] eq "INPUT"} {
                lassign [$iterm getAvgXY] ok x y
                lappend anchors [list $x $y]
                if {![$inst isBlock]} {
                    lappend gates [list $iterm $x $y]
                }
            }
        }
        set stray {}
        foreach diode $diodes {
            lassign [$diode getAvgXY] ok diode_x diode_y
            set near 0
            foreach anchor $anchors {
                lassign $anchor x y
                if {abs($diode_x - $x) + abs($diode_y - $y) <= $distance} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend stray [$diode getInst]
            }
        }
        foreach gate $gates {
            lassign $gate iterm x y
            set covered 0
            foreach diode $diodes {
                lassign [$diode getAvgXY] ok diode_x diode_y
                if {abs($diode_x - $x) + abs($diode_y - $y) <= $distance} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {[llength $stray]} {
                set stray [lassign $stray diode]
                set verb moved
            } else {
                while {[$block findInst partition_gate_diode_$count] ne "NULL"} {
                    incr count
                }
                set diode [odb::dbInst_create $block $master partition_gate_diode_$count]
                [$diode findITerm A] connect $net
                set verb added
            }
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            lappend diodes [$diode findITerm A]
            puts "antenna cell [$diode getName] $verb beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            incr changed
        }
    }
    if {$changed} {
        global_connect
    }
    return $changed
}
