# sar_slice placement
set ::slice_stage place
set ::slice_input 2_3_pdn.odb
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# port buffers
# scan_mode is held by case analysis, which buffer_ports skips, so it gets
# its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# tie cells
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins */sg13g2_tiehi/L_HI]

# fence members
# Global placement keeps cells that belong to no fence out of every fence, and
# the detailed placer does the same. Before global placement each free cell
# joins the fence of the cells it connects to most, so port buffers, tie cells
# and the glue between fenced registers stay in the spine. Before legalization
# every free cell that repair has put inside a fence, or within 150 um of one,
# joins that fence. That also takes in the wire repeaters that repair drops
# on top of a partition or an SRAM. Cells away from every fence, such as the
# line port buffers in the edge strips, stay free.
proc fence_by_connection {inst} {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} { dict incr votes [$group getName] }
        }
    }
    if {![dict size $votes]} { return "" }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

proc fence_by_location {inst} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 150]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance $reach
    foreach region [$block getRegions] {
        foreach rect [$region getBoundaries] {
            set dx [expr {max(0, max([$rect xMin] - $x, $x - [$rect xMax]))}]
            set dy [expr {max(0, max([$rect yMin] - $y, $y - [$rect yMax]))}]
            set distance [expr {max($dx, $dy)}]
            if {$distance <= $best_distance} {
                set best [$region getName]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Repair puts wire repeaters on the straight line of their net, which can run
# over a partition or an SRAM. Each one is first moved to the nearest edge of
# that macro, 3 um clear of it.
proc move_off_macros {} {
    set block [ord::get_db_block]
    set clearance [ord::microns_to_dbu 3]
    set macros {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} { lappend macros [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach macro $macros {
            if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} continue
            if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
            set x [$box xMin]
            set y [$box yMin]
            set exits [list \
                [list [expr {$x - ([$macro xMin] - $clearance - $width)}] [expr {[$macro xMin] - $clearance - $width}] $y] \
                [list [expr {[$macro xMax] + $clearance - $x}] [expr {[$macro xMax] + $clearance}] $y] \
                [list [expr {$y - ([$macro yMin] - $clearance - $height)}] $x [expr {[$macro yMin] - $clearance - $height}]] \
                [list [expr {[$macro yMax] + $clearance - $y}] $x [expr {[$macro yMax] + $clearance}]]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] distance new_x new_y
            $inst setLocation $new_x $new_y
            incr moved
            break
        }
    }
    puts "fences: $moved cells moved off macros"
}

proc adopt_free_cells {rule} {
    set block [ord::get_db_block]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst getGroup] ne "NULL"} continue
        set name [fence_by_$rule $inst]
        if {$name eq ""} continue
        [$block findGroup $name] addInst $inst
        incr adopted
    }
    puts "fences: $adopted free cells joined a fence by $rule"
}
adopt_free_cells connection

# global placement
# Timing-driven placement is left off, because the buffers that it adds on
# the way belong to no fence and would be pushed out of the spine.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# scan chains
source [file dirname [info script]]/scan.tcl
stitch_scan_chains

# electrical and timing repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100

write_db $::env(SLICE_BUILD)/3_1_global.odb

# legalization
move_off_macros
adopt_free_cells location
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3

write_db $::env(SLICE_BUILD)/3_place.odb
