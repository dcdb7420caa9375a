# Holds the placed sar_slice database to its floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_DB set to
# the database and, to try the check on a damaged copy, FLOORPLAN_CASE set to a
# script that edits it first.

source [file join [file dirname [info script]] floorplan_common.tcl]
read_db $::env(FLOORPLAN_DB)
if {[info exists ::env(FLOORPLAN_CASE)]} { source $::env(FLOORPLAN_CASE) }

set block [ord::get_db_block]

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
judge [expr {abs($ratio - 1.25) <= 0.01}] outline [format "%.2f x %.2f um, height %.3f of width" $die_width $die_height $ratio]

# partitions
set expected {u_port0 {R0 west north} u_port1 {R0 west south} u_port2 {MY east north} u_port3 {MY east south}}
foreach {name want} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        judge 0 partition "$name is missing"
        continue
    }
    lassign $want orient side row
    set part($name) [box $inst]
    lassign $part($name) x0 y0 x1 y1
    set column [expr {($x0 + $x1) / 2 < $die_width / 2 ? "west" : "east"}]
    set got_row [expr {($y0 + $y1) / 2 > $die_height / 2 ? "north" : "south"}]
    judge [expr {[$inst getOrient] eq $orient && $column eq $side && $got_row eq $row}] partition \
        "$name [$inst getOrient] in the $got_row-$column, wanted $orient in the $row-$side"
}

# channels and spine
if {[array size part] == 4} {
    foreach {upper lower} {u_port0 u_port1 u_port2 u_port3} {
        set gap [expr {[lindex $part($upper) 1] - [lindex $part($lower) 3]}]
        judge [expr {$gap > 0 && $gap < 40}] channel [format "%s to %s %.2f um, under 40" $lower $upper $gap]
    }
    set spine [expr {[lindex $part(u_port2) 0] - [lindex $part(u_port0) 2]}]
    judge [expr {$spine >= 380 && $spine <= 460}] spine [format "%.2f um between the columns, 420 planned" $spine]
    set partition_floor [expr {min([lindex $part(u_port1) 1], [lindex $part(u_port3) 1])}]
}

# calendar SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} { lappend srams $inst }
}
judge [expr {[llength $srams] == 4}] srams "[llength $srams] calendar SRAMs, 4 planned"
foreach inst $srams {
    lassign [box $inst] x0 y0 x1 y1
    set below [expr {[info exists partition_floor] && $y1 < $partition_floor}]
    judge [expr {[$inst getOrient] eq "MX" && $below}] sram \
        [format "%s %s, top at %.2f um, pins up in the south band" [$inst getName] [$inst getOrient] $y1]
}

# keep-outs
# Standard cells stay 2 um clear of every macro.
set halo 2.0
set intruders 0
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { lappend macros [box $inst] }
}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    lassign [box $inst] x0 y0 x1 y1
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
            if {$intruders < 3} { puts "     [$inst getName] lies inside a macro keep-out" }
            incr intruders
            break
        }
    }
}
judge [expr {$intruders == 0}] keep-outs "$intruders standard cells within $halo um of a macro"

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
# The partitions cover most of the core, so the standard cells are judged
# against the area that the macros leave.
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
judge [expr {$unplaced == 0}] placed "$unplaced instances unplaced"
judge [expr {$free_utilization < 60}] utilization [format "%.1f%% of the core outside macros (%.1f%% with them), %.0f um2 cells" \
    $free_utilization $utilization $cell_area]

# unit fences
foreach name {north upper middle lower south} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        judge 0 fence "$name is missing"
        continue
    }
    set capacity 0.0
    set rects {}
    foreach rect [$region getBoundaries] {
        set capacity [expr {$capacity + [um [$rect getDX]] * [um [$rect getDY]]}]
        lappend rects [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
    set count 0
    set area 0.0
    set outside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            lassign [box $inst] x0 y0 x1 y1
            set inside 0
            foreach rect $rects {
                lassign $rect rx0 ry0 rx1 ry1
                if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} { set inside 1 }
            }
            if {!$inside} { incr outside }
        }
    }
    set density [expr {$capacity > 0 ? 100 * $area / $capacity : 100}]
    judge [expr {$count > 0 && $outside == 0 && $density <= 70}] fence \
        [format "%-6s %5d instances, %d outside, %.0f%% dense" $name $count $outside $density]
}

# pin sides
proc wanted_side {name} {
    if {[regexp {^(rx_[ab]_|rx_clk_|tx_[ab]_)} $name]} { return north }
    if {[regexp {^line[01]_(in|out)_} $name]} { return west }
    if {[regexp {^line[23]_(in|out)_} $name]} { return east }
    return south
}
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        incr misplaced
        puts "     $name is not placed"
        continue
    }
    lassign [box [lindex $pins 0]] x0 y0 x1 y1
    set distance [dict create west $x0 east [expr {$die_width - $x1}] south $y0 north [expr {$die_height - $y1}]]
    set side [lindex [lsort -stride 2 -index 1 -real $distance] 0]
    if {$side ne [wanted_side $name]} {
        if {$misplaced < 3} { puts "     $name is on the $side edge, wanted [wanted_side $name]" }
        incr misplaced
    }
}
judge [expr {$misplaced == 0}] pin-sides "$misplaced of $pin_count signal pins off their edge"

# routing layers
set tech [ord::get_db_tech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge [expr {$low eq "Metal2" && $high eq "Metal5"}] routing-layers "signals on $low to $high, Metal2 to Metal5 planned"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set west 0
    set east 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
                if {[um [$wire xMin]] <= 1.0} { incr west }
                if {[um [$wire xMax]] >= $die_width - 1.0} { incr east }
            }
        }
    }
    judge [expr {$west > 0 && $west == $east}] supply-straps "$net_name: $west TopMetal2 straps reach the west edge, $east the east edge"
}

# scan chains
# Chains 0 to 7 pass through the partitions, partition n on bits 2n and
# 2n+1, and take that partition's core_clk and line_clk. Chains 8 to 11 run
# through the top's own flip-flops, one clock tree each.
set port_count [scan_port_count $block]
judge [expr {$port_count == 24}] scan-ports "$port_count scan_in and scan_out bits, 12 chains planned"

for {set index 0} {$index < 8} {incr index} {
    set net [net_of $block "scan_in\[$index\]"]
    set end [net_of $block "scan_out\[$index\]"]
    set port [$block findInst u_port[expr {$index / 2}]]
    if {$net eq "NULL" || $end eq "NULL" || $port eq "NULL"} {
        judge 0 scan-chain "chain $index has no scan_in or scan_out port, or no partition"
        continue
    }
    set pin [expr {$index % 2}]
    set into [expr {$port in [loads [reach $net] "scan_in\[$pin\]"]}]
    set out_net [[$port findITerm "scan_out\[$pin\]"] getNet]
    set out [expr {$out_net ne "NULL" && $end in [reach $out_net]}]
    set clock_pin [expr {$pin ? "line_clk" : "core_clk"}]
    set wanted [expr {$pin ? "line_clk[expr {$index / 2}]" : "core_clk"}]
    set clock [clock_of $port $clock_pin]
    judge [expr {$into && $out && $clock eq $wanted}] scan-chain \
        "chain $index through [$port getName] scan_in\[$pin\] and scan_out\[$pin\], $clock_pin from $clock, wanted $wanted"
}

set chained {}
foreach {index clock} {8 core_clk 9 axi_clk 10 rx_clk_a 11 rx_clk_b} {
    lappend chained {*}[judge_chain $block $index $clock]
}
judge_loose_flops $block $chained

finish
