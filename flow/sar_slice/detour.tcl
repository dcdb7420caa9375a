# Long nets that incremental global routing takes around the spine

# On slice-final-3 the first detailed route laid every long spine net within
# 1.25 times its pins' half perimeter. The antenna rounds after it gave
# eleven of them diodes, and the incremental global route that repair_antennas
# runs found the spine's upright layers full at its derating and sent them
# north over the partition, down the west edge strip and back through the
# channel between the partition rows: u_plane_rx_a/check_data[80] went from
# 1.25 mm of wire to 5.1 mm. Those nets then broke the slew and capacitance
# limits, set the worst setup paths, and the repair on extracted wires could
# not buffer them. Rerouting them at the same derating takes the same detour.
#
# So after every incremental global route of a routed top, each signal net
# whose route is longer than 1.5 times its pins' half perimeter plus 150 um
# loses its wire and is guided on TopMetal1 instead, in a column between the
# grid's strap pairs beside its pins (column_guides in trunk.tcl). TopMetal1
# carries only the grid and the scan_clk trunk in the spine, and a net that
# joins its driver on the top layer breaks no antenna rule there.

set ::detour_factor 1.5
set ::detour_allowance 150.0
set ::detour_min_span 150.0
# nets that share one routing-cell column of TopMetal1 (three tracks at its pitch of 2.28 um)
set ::detour_column_limit 2
# farthest a new column may stand from the middle of a net's pins, in um
set ::detour_reach 300.0

# Route length of a net in um: its wire where it has one, else its guides
proc route_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[$net getWire] ne "NULL"} {
        set length 0
        dict for {layer microns} [wire_lengths $net] {
            set length [expr {$length + $microns}]
        }
        return $length
    }
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] ne [[$guide getViaLayer] getName]} continue
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return [expr {$length / double($dbu)}]
}

# Signal nets whose route exceeds the detour limit, as a list of {net length span}
proc detoured_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]]} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
        if {$span < $::detour_min_span} continue
        set length [route_length $net]
        if {$length > $::detour_factor * $span + $::detour_allowance} {
            lappend found [list $net $length $span]
        }
    }
    return $found
}

# Routing-cell columns on TopMetal1 that a detoured net may take: wholly
# inside a gap between strap pairs with a track's clearance to each strap,
# and two columns or more away from the scan_clk trunk's
proc detour_columns {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "guides on TopMetal1 need a global route"
    }
    set edges [$grid getGridX]
    set straps [top_metal_straps]
    set clearance [expr {round(2.28 * $dbu)}]
    set trunk {}
    set trunk_inst [$block findInst scan_trunk_0]
    if {$trunk_inst ne "NULL"} {
        lassign [[$trunk_inst findITerm X] getAvgXY] ok trunk_x
        set trunk [cell_index $edges $trunk_x]
    }
    set columns {}
    for {set column 0} {$column < [llength $edges] - 1} {incr column} {
        set x0 [lindex $edges $column]
        set x1 [lindex $edges [expr {$column + 1}]]
        if {[llength $trunk] && abs($column - $trunk) < 2} continue
        set clear 1
        foreach strap $straps {
            if {[lindex $strap 0] < $x1 + $clearance && [lindex $strap 1] > $x0 - $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend columns $column
        }
    }
    return $columns
}

# Whether a column is clear of every macro and partition over a y range
proc column_clear {column y0 y1} {
    set block [ord::get_db_block]
    set edges [[$block getGCellGrid] getGridX]
    set x0 [lindex $edges $column]
    set x1 [lindex $edges [expr {$column + 1}]]
    if {![info exists ::detour_macro_boxes]} {
        set ::detour_macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::detour_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $::detour_macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

# Takes up every detoured net and guides it on TopMetal1. Returns the number
# of nets guided.
proc guard_detours {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [detoured_nets]
    if {![llength $found]} {
        puts "detoured nets: 0"
        return 0
    }
    set columns [detour_columns]
    set edges [[$block getGCellGrid] getGridX]
    if {![info exists ::detour_column_use]} {
        # Columns that earlier stages gave are kept on the nets as a property.
        set ::detour_column_use [dict create]
        foreach other [$block getNets] {
            set property [odb::dbIntProperty_find $other detour_column]
            if {$property ne "NULL"} {
                dict incr ::detour_column_use [$property getValue]
            }
        }
    }
    set guided 0
    foreach item $found {
        lassign $item net length span
        # A net keeps the column that an earlier round gave it. Routed there, it can read longer than the limit by
        # its detour alone: on slice-final-12 the second antenna round of the closing stage took three such nets
        # up again, found the spine's columns counted full, and sent them to the west edge strip beyond the
        # partitions, and the detailed route then ended no pass below 200 shorts.
        set property [odb::dbIntProperty_find $net detour_column]
        if {$property ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                continue
            }
            column_guides $net [$property getValue]
            incr guided
            puts [format "detoured net %s: guided again on its TopMetal1 column at x %.1f um" [$net getName] \
                [expr {([lindex $edges [$property getValue]] + [lindex $edges [expr {[$property getValue] + 1}]]) / 2.0 / $dbu}]]
            continue
        }
        set xs {}
        set low {}
        set high {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            if {![llength $low] || $y < $low} { set low $y }
            if {![llength $high] || $y > $high} { set high $y }
        }
        set xs [lsort -integer $xs]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set best {}
        foreach column $columns {
            set use [expr {[dict exists $::detour_column_use $column] ? [dict get $::detour_column_use $column] : 0}]
            if {$use >= $::detour_column_limit} continue
            if {![column_clear $column $low $high]} continue
            set centre [expr {([lindex $edges $column] + [lindex $edges [expr {$column + 1}]]) / 2}]
            if {abs($centre - $middle) > $::detour_reach * $dbu} continue
            if {![llength $best] || abs($centre - $middle) < $best_distance} {
                set best $column
                set best_distance [expr {abs($centre - $middle)}]
            }
        }
        # A column beyond the reach is worse than the global router's detour, which at least stays routable.
        if {![llength $best]} {
            puts [format "detoured net %s: %.0f um for a half perimeter of %.0f um, no free TopMetal1 column within %.0f um, left to the global router" \
                [$net getName] $length $span $::detour_reach]
            continue
        }
        dict incr ::detour_column_use $best
        odb::dbIntProperty_create $net detour_column $best
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        column_guides $net $best
        puts [format "detoured net %s: %.0f um routed for a half perimeter of %.0f um, guided on TopMetal1 at x %.1f um" \
            [$net getName] $length $span [expr {([lindex $edges $best] + [lindex $edges [expr {$best + 1}]]) / 2.0 / $dbu}]]
        incr guided
    }
    puts "detoured nets: $guided"
    return $guided
}

# Rounds of antenna repair on the routed top, each followed by both guards
# and a detailed route, until no net violates or the limit is reached. The
# dont_touch of the scan clock trunk and its chains would refuse their
# diodes, so it is lifted for the rounds and set again after them. A
# violation left after the last round is written out for sign-off's antenna
# check. Returns the number of rounds run.
proc antenna_rounds {reports label limit} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held [$net getName]
        }
    }
    set rounds 0
    while {[set violations [check_antennas -report_file [file join $reports antenna_${label}_$rounds.rpt]]]} {
        if {$rounds == $limit} {
            puts "antenna: $violations nets still violate after $rounds rounds of repair"
            break
        }
        repair_antennas -iterations 1 -ratio_margin 20
        # The trunk's run is routed afresh in every round. Kept, it gathered
        # TopMetal1 spacing markers in a round's detailed route, whose
        # guides-tiles pass did not end (slice-final-5); routed afresh, the
        # run's passes have ended.
        puts "scan_clk trunk runs taken up after antenna repair: [guard_trunk 1]"
        guard_detours
        route_detailed -output_drc [file join $reports route_drc_antenna.rpt] -verbose 1
        incr rounds
    }
    foreach name $held {
        [$block findNet $name] setDoNotTouch 1
    }
    puts "antenna rounds ($label): $rounds"
    return $rounds
}

# Both guards after an incremental global route of the routed top: a repair
# that moves a cell on the scan_clk trunk's run takes up the run's wire, and
# the global router then guides it off TopMetal1, where the detailed router
# broke its connectivity on the first closing run (DRT-0206).
proc guard_routes {} {
    puts "scan_clk trunk runs taken up: [guard_trunk]"
    guard_detours
}

