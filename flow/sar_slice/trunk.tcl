# scan_clk trunk on TopMetal1

# Column for the trunk's buffers
# The trunk's runs go on TopMetal1, which also carries the grid's strap pairs
# every 75.6 um. The column is the middle of the gap between two pairs that
# lies nearest to the wanted x, so that a run of double width and spacing in
# any global-routing cell there stays clear of the straps.
proc trunk_column {x} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set straps [top_metal_straps]
    set best {}
    for {set index 0} {$index < [llength $straps] - 1} {incr index} {
        set left [lindex $straps $index 1]
        set right [lindex $straps [expr {$index + 1}] 0]
        if {$right - $left < 40 * $dbu} continue
        set middle [expr {($left + $right) / 2}]
        if {![llength $best] || abs($middle - $x) < abs($best - $x)} {
            set best $middle
        }
    }
    if {![llength $best]} {
        error "no gap between the TopMetal1 straps is wide enough for the trunk"
    }
    return $best
}

# x intervals of the grid's TopMetal1 straps, in database units, west to east
proc top_metal_straps {} {
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "TopMetal1"} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {![llength $straps]} {
        error "no TopMetal1 straps found: a column on TopMetal1 needs the grid"
    }
    return [lsort -integer -index 0 $straps]
}

# Guides of the trunk's runs
# Global routing keeps clock nets on Metal2 to Metal5, where one stage of the
# trunk took 0.36 ns for 800 um of Metal2 on slice-final-2. After global
# routing each run's guides are replaced: a via stack from Metal1 to TopMetal1
# in the routing cell of each of its pins, a Metal5 link along the row where a
# pin lies outside the column, and one TopMetal1 segment in the column over
# all of them. Detailed routing then follows the guides.
proc trunk_guides {nets x} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "the trunk's guides need a global route"
    }
    set column [cell_index [$grid getGridX] $x]
    foreach net $nets {
        column_guides $net $column
    }
    puts "scan_clk trunk: [llength $nets] runs guided on TopMetal1"
}

# Guides of one net on a TopMetal1 column: a via stack from Metal1 to Metal5
# in the routing cell of each pin, a Metal5 link along the pin's row to the
# column, and one TopMetal1 segment in the column from the lowest to the
# highest pin row. The index counts routing cells from the west edge.
proc column_guides {net column} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "guides on TopMetal1 need a global route"
    }
    # The grid lists where each routing cell starts, so the die's far edges
    # close the last column and row (a pin in the top row of cells had none).
    set die [$block getDieArea]
    set columns [concat [$grid getGridX] [$die xMax]]
    set rows [concat [$grid getGridY] [$die yMax]]
    set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    set metal5 [$tech findLayer Metal5]
    set top [$tech findLayer TopMetal1]
    $net clearGuides
    set low {}
    set high {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set pin_column [cell_index $columns $pin_x]
        set row [cell_index $rows $pin_y]
        set y0 [lindex $rows $row]
        set y1 [lindex $rows [expr {$row + 1}]]
        for {set index 0} {$index < [llength $stack] - 1} {incr index} {
            set lower [$tech findLayer [lindex $stack $index]]
            set upper [$tech findLayer [lindex $stack [expr {$index + 1}]]]
            if {$index < 4 || $pin_column == $column} {
                set guide_x [expr {$index < 4 ? $pin_column : $column}]
                set box [odb::new_Rect [lindex $columns $guide_x] $y0 \
                    [lindex $columns [expr {$guide_x + 1}]] $y1]
                set guide [odb::dbGuide_create $net $lower $upper $box 0]
                if {$index == 0} {
                    $guide setIsConnectedToTerm 1
                }
                odb::dbGuide_create $net $upper $upper $box 0
            }
        }
        if {$pin_column != $column} {
            set first [expr {min($pin_column, $column)}]
            set last [expr {max($pin_column, $column)}]
            odb::dbGuide_create $net $metal5 $metal5 [odb::new_Rect [lindex $columns $first] $y0 \
                [lindex $columns [expr {$last + 1}]] $y1] 0
            odb::dbGuide_create $net $metal5 $top [odb::new_Rect [lindex $columns $column] $y0 \
                [lindex $columns [expr {$column + 1}]] $y1] 0
        }
        if {![llength $low] || $y0 < $low} {
            set low $y0
        }
        if {![llength $high] || $y1 > $high} {
            set high $y1
        }
    }
    odb::dbGuide_create $net $top $top [odb::new_Rect [lindex $columns $column] $low \
        [lindex $columns [expr {$column + 1}]] $high] 0
}

# Index of the routing cell that holds a coordinate
proc cell_index {edges value} {
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        if {$value < [lindex $edges [expr {$index + 1}]]} {
            return $index
        }
    }
    return [expr {[llength $edges] - 1}]
}

# Wire length of a net by layer, in um
proc wire_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != 12} {
        if {$op <= 2 || $op == 6 || $op == 7} {
            set layer [[$decoder getLayer] getName]
            if {$op <= 2} {
                set previous {}
            }
        } elseif {$op == 4 || $op == 5} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                dict incr lengths $layer [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [dict map {layer length} $lengths {expr {round($length / double($dbu))}}]
}

# Share of a run's column, from its lowest to its highest pin, that its
# TopMetal1 wire covers. The runs to pins beside the column are on Metal5.
proc top_share {net} {
    set low {}
    set high {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {![llength $low] || $y < $low} {
            set low $y
        }
        if {![llength $high] || $y > $high} {
            set high $y
        }
    }
    set span [expr {($high - $low) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set lengths [wire_lengths $net]
    set top [expr {[dict exists $lengths TopMetal1] ? [dict get $lengths TopMetal1] : 0}]
    return [expr {$span > 0 ? $top / $span : 1.0}]
}

# Trunk runs after antenna repair
# Antenna repair lifts the trunk's dont_touch to give it diodes, and the
# global router then guides the run on Metal2 to Metal5. On slice-final-3 the
# run came back from the antenna rounds with 79 um of TopMetal1 and 2.1 mm of
# Metal4, and the north taps saw scan_clk 1 ns late with 2 ns edges. So after
# each repair the runs take their TopMetal1 guides again, and a run whose
# TopMetal1 covers less than 80% of its column is taken up for the next
# detailed route.
# With refresh set, every run is taken up.
# Returns the number of runs taken up.
proc guard_trunk {{refresh 0}} {
    set block [ord::get_db_block]
    set runs {}
    set taken 0
    foreach net [$block getNets] {
        if {![regexp {^scan_trunk_[0-9]+_net$} [$net getName]]} continue
        lappend runs $net
        if {[$net getWire] ne "NULL" && ($refresh || [top_share $net] < 0.8)} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    lassign [[[$block findInst scan_trunk_0] findITerm X] getAvgXY] ok trunk_x
    trunk_guides $runs $trunk_x
    return $taken
}

proc report_trunk {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]]} {
            puts [format "scan_clk trunk %s: TopMetal1 over %.0f%% of its column; wire by layer %s" [$net getName] \
                [expr {100 * [top_share $net]}] [wire_lengths $net]]
        }
    }
}
