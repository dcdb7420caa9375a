# Procedures shared by the floorplan checks of sar_port and sar_slice

set failures 0

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc judge {ok item detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc box {object} {
    set rect [$object getBBox]
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc finish {} {
    global failures
    if {$failures} {
        puts "floorplan check: $failures failed"
        exit 1
    }
    puts "floorplan check: all passed"
}

# Ports and buffers
proc net_of {block name} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

proc reach {net} {
    set nets [list $net]
    set found [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && $out ni $found} {
                lappend found $out
                lappend nets $out
            }
        }
    }
    return $found
}

proc loads {nets pin} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin} { lappend found [$iterm getInst] }
        }
    }
    return $found
}

# Scan ports
proc scan_port_count {block} {
    set count 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} { incr count }
    }
    return $count
}

proc is_synchronizer {name} {
    return [regexp {(^|[./])stage[12]([^A-Za-z0-9_]|$)} $name]
}

# Clock roots
# A clock pin is traced back through buffers, inverters, clock gates (CLK)
# and the test muxes (A0 and A1) to the input ports that feed it. scan_clk is
# dropped, because it reaches every tree through the test muxes. A driver of
# any other kind is returned as "?master", so that the caller fails on it.
proc clock_roots {net} {
    global clock_root_memo
    if {[info exists clock_root_memo($net)]} { return $clock_root_memo($net) }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "scan_clk"} { lappend roots [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set inputs A }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set inputs CLK }
            sg13g2_mux2_* { set inputs {A0 A1} }
            default { set inputs {} }
        }
        if {![llength $inputs]} {
            lappend roots "?$master"
            continue
        }
        foreach pin $inputs {
            set input [[$inst findITerm $pin] getNet]
            if {$input eq "NULL"} {
                lappend roots "?open"
                continue
            }
            lappend roots {*}[clock_roots $input]
        }
    }
    set clock_root_memo($net) [lsort -unique $roots]
    return $clock_root_memo($net)
}

proc clock_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "?open" }
    return [join [clock_roots $net] +]
}

# Scan chains
# A chain runs from its scan_in port by SCD and Q, through any buffers that
# repair put on the links, to its scan_out port. Returns the reason it is
# broken, or nothing, and fills the list of its flip-flops.
proc trace_chain {block index flops_name} {
    upvar $flops_name flops
    set flops {}
    set net [net_of $block "scan_in\[$index\]"]
    set end [net_of $block "scan_out\[$index\]"]
    if {$net eq "NULL" || $end eq "NULL"} { return "has no scan_in or scan_out port" }
    set visited [dict create]
    while {1} {
        set nets [reach $net]
        set next [loads $nets SCD]
        if {$end in $nets} {
            if {[llength $next]} { return "forks at the scan_out port" }
            return ""
        }
        if {[llength $next] == 0} {
            return [expr {[llength $flops] ? "broken after [llength $flops] flip-flops" : "not yet stitched"}]
        }
        if {[llength $next] > 1} { return "forks after [llength $flops] flip-flops" }
        set next [lindex $next 0]
        if {[dict exists $visited [$next getName]]} { return "loops at [$next getName]" }
        dict set visited [$next getName] 1
        lappend flops $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { return "ends at the open Q of [$next getName]" }
    }
}

# One chain through flip-flops of this level, all on one clock tree
proc judge_chain {block index clock} {
    set broken [trace_chain $block $index flops]
    if {$broken ne ""} {
        judge 0 scan-chain "chain $index $broken"
        return $flops
    }
    set clocks [dict create]
    set synchronizers {}
    foreach inst $flops {
        dict incr clocks [clock_of $inst CLK]
        if {[is_synchronizer [$inst getName]]} { lappend synchronizers [$inst getName] }
    }
    set found [join [lmap {name count} $clocks {format "%s (%d)" $name $count}] ", "]
    judge [expr {[dict keys $clocks] eq [list $clock]}] scan-chain \
        [format "chain %d, %d flip-flops clocked from %s, %s wanted" $index [llength $flops] \
            [expr {$found eq "" ? "nothing" : $found}] $clock]
    judge [expr {![llength $synchronizers]}] scan-sync \
        [string trim "chain $index, [llength $synchronizers] synchronizer flip-flops [lrange $synchronizers 0 2]"]
    return $flops
}

proc judge_loose_flops {block chained} {
    set members [dict create]
    foreach inst $chained { dict set members [$inst getName] 1 }
    set loose 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $members [$inst getName]]} { incr loose }
    }
    judge [expr {$loose == 0}] scan-flops "$loose scan flip-flops on no chain"
}
