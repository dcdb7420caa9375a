# Clock insertion delay, skew and hold-buffer area of one level's database
#
# openroad -no_init -exit scripts/clock_report.tcl, with
#   REPORT_DB        the routed or clock-tree database
#   REPORT_MODES     mode names and their SDC files: "func a.func.sdc shift a.shift.sdc"
#   REPORT_LIBS      corner names and their Liberty files: "slow {x.lib y.lib} typ {...} fast {...}"
#   REPORT_TARGETS   clocks whose mean insertion delay is a target: "core_clk {2.55 2.70}"
#   REPORT_OUT       the report file
#   REPORT_SKEW      optional skew limit in ns, 0.6 unless given
#   REPORT_APART     optional patterns of register instances clocked apart on purpose, listed but left out of skew
#   REPORT_TREES     optional tree names and their root pins, "north u_mux/X south ...": each tree's sinks are also
#                    listed on their own, for every clock that reaches them, and are not judged apart
# Insertion delay is the mean clock arrival at the clock pins of the registers and SRAMs of a domain, without derates,
# and is judged at the slow corner. Other clocks have a ceiling of 2.7 ns, skew within a domain is held to 0.6 ns and
# hold buffers to 10% of the standard-cell area. The script exits with an error when a target is missed or when the
# database has no clock tree.

set ceiling 2.7
set skew_limit [expr {[info exists ::env(REPORT_SKEW)] ? $::env(REPORT_SKEW) : 0.6}]
set apart_patterns [expr {[info exists ::env(REPORT_APART)] ? $::env(REPORT_APART) : {}}]
set hold_share_limit 0.10
set judged_corner slow
set max_fanout 8

# One session a mode
# Each mode reads its own SDC into a fresh session, so the parent only starts the children and gathers their results.
if {![info exists ::env(REPORT_MODE)]} {
    set failed 0
    set report {}
    foreach {mode sdc} $::env(REPORT_MODES) {
        set part "$::env(REPORT_OUT).$mode"
        file delete $part
        if {[catch {exec env REPORT_MODE=$mode REPORT_SDC=$sdc openroad -no_init -exit [info script] > $part.log 2>@1}]} {
            incr failed
        }
        if {[file exists $part]} {
            set file [open $part]
            append report [read $file]
            close $file
            file delete $part
        } else {
            append report "error $mode: the session ended without a report\n"
        }
    }
    set file [open $::env(REPORT_OUT) w]
    puts -nonewline $file $report
    close $file
    puts -nonewline $report
    if {$failed} {
        puts stderr "clock report: $failed of [expr {[llength $::env(REPORT_MODES)] / 2}] modes failed"
        exit 1
    }
    exit 0
}

set mode $::env(REPORT_MODE)
set output [open "$::env(REPORT_OUT).$mode" w]
proc say {line} {
    puts $::output $line
    flush $::output
}
proc fail {message} {
    say "error $::mode: $message"
    exit 1
}

# Libraries and design
set corners [dict keys $::env(REPORT_LIBS)]
define_corners {*}$corners
dict for {corner files} $::env(REPORT_LIBS) {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Clock tree present
# Without a tree the clock port drives the registers itself. Every net that reaches a clock pin of a register or an
# SRAM must therefore drive no more than the fanout limit, and must not be the port's own net.
proc is_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Parasitics
# A routed database is extracted for every corner, and one before routing is estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The platform's rules are nominal, and each corner scales their capacitance as sign-off does.
if {$routed} {
    foreach corner $corners {
        set spef [file rootname $::env(REPORT_OUT)]_${mode}_$corner.spef
        set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $spef
        # A load that the extracted resistors leave open is timed with almost no wire: on slice-final-3 the report
        # read the scan_clk trunk's far taps 0.45 ns early so. Such a SPEF stops the report.
        if {[catch {exec python3 [file join [file dirname [info script]] spef_opens.py] $spef} opens]} {
            puts $opens
            error "the extraction of $::env(REPORT_DB) leaves loads open ($spef)"
        }
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}
unset_timing_derate
report_worst_slack -max > /dev/null

# A hardened partition's clock pins are reported apart from the level's own sinks, since the partition's tree
# continues behind them. Flat timing gives the figures through the hierarchy.
set sinks {}
set partition_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock] && [is_gate $inst]} {
        continue
    }
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        lappend partition_pins $pin
        continue
    }
    set apart 0
    foreach pattern $apart_patterns {
        if {[string match $pattern [$inst getName]]} {
            set apart 1
        }
    }
    if {$apart} {
        lappend apart_pins $pin
    }
    lappend sinks $pin
}
set apart_names [lmap pin [expr {[info exists apart_pins] ? $apart_pins : {}}] {get_full_name $pin}]
if {![llength $sinks]} {
    fail "no register is clocked"
}
set flat {}
foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[get_full_name $pin] is not connected"
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[llength [$net getBTerms]] || $loads > $max_fanout} {
        lappend flat [get_full_name $pin]
    }
}
if {[llength $flat]} {
    fail "no clock tree: [llength $flat] clock pins hang on a port net or a net with more than $max_fanout loads,\
        such as [lindex $flat 0]"
}

# Arrivals
# {clock {corner {pin seconds}}} for the rising edge at each clock pin
proc clock_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict set arrivals $clock $corner [get_full_name $pin] \
                    [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            }
        }
        $paths finish
    }
    return $arrivals
}

set arrivals [clock_arrivals $sinks]
if {![dict size $arrivals]} {
    fail "no propagated clock reaches a clock pin"
}
set pin_arrivals [clock_arrivals $partition_pins]

set failures 0
proc judge {ok text} {
    say "[expr {$ok ? "PASS" : "FAIL"}] $::mode $text"
    if {!$ok} {
        incr ::failures
    }
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Insertion delay and skew per clock and corner
say "mode $mode on [file tail $::env(REPORT_DB)]: clock corner pins min mean max skew (ns)"
dict for {clock by_corner} $arrivals {
    dict for {corner pins} $by_corner {
        set apart_times {}
        foreach name $apart_names {
            if {[dict exists $pins $name]} {
                lappend apart_times [dict get $pins $name]
                set pins [dict remove $pins $name]
            }
        }
        if {[llength $apart_times]} {
            lassign [stats $apart_times] least mean most
            say [format "apart %-14s %-5s %5d %s %s %s" $clock $corner [llength $apart_times] \
                [ns $least] [ns $mean] [ns $most]]
        }
        lassign [stats [dict values $pins]] least mean most
        say [format "clock %-14s %-5s %5d %s %s %s %s" $clock $corner [dict size $pins] \
            [ns $least] [ns $mean] [ns $most] [ns [expr {$most - $least}]]]
        if {$corner ne $::judged_corner} {
            continue
        }
        if {[dict exists $::env(REPORT_TARGETS) $clock]} {
            lassign [dict get $::env(REPORT_TARGETS) $clock] low high
            judge [expr {$mean >= $low * 1e-9 && $mean <= $high * 1e-9}] \
                "$clock insertion delay [ns $mean] ns at $corner, target $low to $high"
        } else {
            # A ceiling holds for every sink, so the latest one is judged.
            judge [expr {$most <= $::ceiling * 1e-9}] \
                "$clock insertion delay [ns $most] ns at the latest sink at $corner, ceiling $::ceiling"
        }
        judge [expr {$most - $least <= $::skew_limit * 1e-9}] \
            "$clock skew [ns [expr {$most - $least}]] ns at $corner, limit $::skew_limit"
    }
}

# Trees
# Each root pin's tree is followed through buffers, inverters and clock gates to the clock pins that it reaches.
proc tree_sinks {root} {
    set iterm [sta::sta_to_db_pin [get_pins $root]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "tree root $root is not a connected pin"
    }
    set found {}
    set frontier [list [$iterm getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [is_gate $inst] ||
                        [$inst findITerm GCLK] ne "NULL"} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    # The database escapes the brackets of bus bits, which the timer's pin names don't carry.
                    lappend found [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]
                }
            }
        }
        set frontier $next
    }
    return $found
}
if {[info exists ::env(REPORT_TREES)] && $::env(REPORT_TREES) ne ""} {
    say "trees: tree clock corner pins min mean max skew (ns), the partitions' pins apart"
    foreach {tree root} $::env(REPORT_TREES) {
        set members [tree_sinks $root]
        set listed 0
        foreach {kind table} [list tree $arrivals pins $pin_arrivals] {
            dict for {clock by_corner} $table {
                dict for {corner pins} $by_corner {
                    set times {}
                    foreach member $members {
                        if {[dict exists $pins $member] && [lsearch -exact $apart_names $member] < 0} {
                            lappend times [dict get $pins $member]
                        }
                    }
                    if {![llength $times]} {
                        continue
                    }
                    incr listed
                    lassign [stats $times] least mean most
                    say [format "%-5s %-8s %-12s %-5s %5d %s %s %s %s" $kind $tree $clock $corner [llength $times] \
                        [ns $least] [ns $mean] [ns $most] [ns [expr {$most - $least}]]]
                }
            }
        }
        if {!$listed} {
            fail "tree $tree from $root reaches no clocked pin"
        }
    }
}

# Partition clock pins
if {[llength $partition_pins]} {
    if {![dict size $pin_arrivals]} {
        fail "no propagated clock reaches a partition clock pin"
    }
    say "partition clock pins: clock corner pins min mean max spread (ns)"
    dict for {clock by_corner} $pin_arrivals {
        dict for {corner pins} $by_corner {
            lassign [stats [dict values $pins]] least mean most
            say [format "pins  %-14s %-5s %5d %s %s %s %s" $clock $corner [dict size $pins] \
                [ns $least] [ns $mean] [ns $most] [ns [expr {$most - $least}]]]
        }
    }
}

# SRAM clock pins against their registers
# The registers around an SRAM port are those that launch its inputs and those that capture its outputs. Its clock
# should lead their mean arrival.
say "sram clock pin corner arrival registers lead (ns)"
foreach pin $sinks {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [get_full_name $pin]
    set side [string index [get_name $pin] 0]
    set instance_name [get_full_name [$pin instance]]
    set clock_pins {}
    foreach data [get_pins -quiet "$instance_name/${side}_DOUT*"] {
        foreach end [get_fanout -from $data -endpoints_only -flat] {
            lappend clock_pins {*}[get_pins -of_objects [$end instance] -filter "is_register_clock == 1"]
        }
    }
    foreach data [get_pins -quiet [list "$instance_name/${side}_ADDR*" "$instance_name/${side}_DIN*" \
            "$instance_name/${side}_MEN" "$instance_name/${side}_WEN" "$instance_name/${side}_REN"]] {
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend clock_pins $start
            }
        }
    }
    set clock_pins [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]]
    dict for {clock by_corner} $arrivals {
        dict for {corner pins} $by_corner {
            if {![dict exists $pins $name]} {
                continue
            }
            set times {}
            foreach neighbour $clock_pins {
                if {[dict exists $pins $neighbour]} {
                    lappend times [dict get $pins $neighbour]
                }
            }
            if {![llength $times]} {
                say [format "sram %-45s %-5s %s no registers" $name $corner [ns [dict get $pins $name]]]
                continue
            }
            set mean [lindex [stats $times] 1]
            say [format "sram %-45s %-5s %s %4d %s" $name $corner [ns [dict get $pins $name]] [llength $times] \
                [ns [expr {$mean - [dict get $pins $name]}]]]
        }
    }
}

# Hold buffers
# Hold repair names every buffer it inserts hold<n>, and no other step uses that prefix. Fill cells are not counted
# as standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {$hold_area / $cell_area}]
say [format "hold buffers %d, %.0f um2 of %.0f um2 standard cells, %.2f%%" $hold_count $hold_area $cell_area \
    [expr {100 * $share}]]
judge [expr {$share <= $hold_share_limit}] [format "hold buffers %.2f%%, limit %.0f%%" [expr {100 * $share}] \
    [expr {100 * $hold_share_limit}]]

exit [expr {$failures ? 1 : 0}]
