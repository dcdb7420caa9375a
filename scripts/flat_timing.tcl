# Flat timing of sar_slice with the four partitions as their own netlists, one mode and corner a session

# Netlist and parasitics of one level
# Run in openroad on a level's database. A routed database is extracted with the platform's rules, and a placed one
# gets estimated parasitics, so its figures are estimates.
if {[info exists ::env(FLAT_VIEWS_DB)]} {
    read_liberty $::env(STDCELL_SLOW_LIB)
    foreach file [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_?P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
        read_liberty $file
    }
    read_db $::env(FLAT_VIEWS_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set prefix $::env(FLAT_VIEWS_OUT)
    # The platform's rules are nominal, and each corner scales their capacitance as sign-off does.
    if {$routed} {
        foreach {corner factor} {slow 1.12 fast 0.88} {
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
            adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
            write_spef ${prefix}_$corner.spef
        }
        set kind "routed, extracted"
    } else {
        estimate_parasitics -placement -spef_file ${prefix}_slow.spef
        file copy -force ${prefix}_slow.spef ${prefix}_fast.spef
        set kind "placed, estimated"
    }
    write_verilog $prefix.v
    set file [open $prefix.source w]
    puts $file "[file tail $::env(FLAT_VIEWS_DB)] $kind"
    close $file
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set partitions {u_port0 u_port1 u_port2 u_port3}

set summary [open $out/${mode}_$corner.summary w]
proc say {line} {
    puts $line
    puts $::summary $line
    flush $::summary
}
proc cannot_run {message} {
    say "ERROR $::mode $::corner: $message"
    exit 2
}
proc leaf_loads {net} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            incr count
        }
    }
    return $count
}
proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Libraries for the corner
set lib_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $lib_names $corner]} {
    cannot_run "no libraries for corner $corner"
}
lassign [dict get $lib_names $corner] stdcell_name sram_suffix
set libraries [list $::env(PLATFORM_DIR)/lib/$stdcell_name.lib \
    $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib \
    $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib]
define_corners $corner
foreach file $libraries {
    if {![file readable $file]} {
        cannot_run "missing Liberty $file"
    }
    read_liberty $file
}

# Netlists
# The partition is read as its netlist and never as its Liberty view, so sar_port must link as a hierarchical module.
# A cell that links to nothing becomes a black box with only a warning, so every warning of the link stops the run.
foreach file [list $::env(FLAT_PORT_NETLIST) $::env(FLAT_SLICE_NETLIST)] {
    if {![file readable $file]} {
        cannot_run "missing netlist $file"
    }
}
sta::redirect_string_begin
set linked [catch {
    read_verilog $::env(FLAT_PORT_NETLIST)
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design sar_slice
} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked != 0} {
    cannot_run "link failed: $message"
}
set warnings [regexp -all -line -inline {^Warning.*$} $link_log]
if {[llength $warnings]} {
    cannot_run "[llength $warnings] warnings while linking, such as [lindex $warnings 0]"
}
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        cannot_run "$instance is not linked to the sar_port netlist"
    }
}

# Parasitics
# The top's SPEF, then the partition's once for each instance
foreach file [list $::env(FLAT_SLICE_SPEF) $::env(FLAT_PORT_SPEF)] {
    if {![file readable $file]} {
        cannot_run "missing SPEF $file"
    }
}
read_spef $::env(FLAT_SLICE_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PORT_SPEF)
}

# Annotation
# Unused SRAM outputs (the write port's A_DOUT) and unused AXI inputs drive no net and carry no parasitics. Only
# drivers with a load count.
set annotation_file $out/${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set lines [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
    cannot_run "unreadable annotation report $annotation_file"
}
set unannotated {}
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ partially} $name]} {
        continue
    }
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        cannot_run "annotation report names $name, which is neither a pin nor a port"
    }
    if {[llength $net] && [leaf_loads $net]} {
        lappend unannotated $name
    }
}
set annotation_limit 10
say "annotation $mode $corner: $listed drivers unannotated, [llength $unannotated] of them with loads (limit $annotation_limit)"
if {[llength $unannotated] > $annotation_limit} {
    cannot_run "[llength $unannotated] loaded nets are not annotated, such as [lrange $unannotated 0 4]"
}

# Clock tree present
# Without a tree a register's clock pin shares its net with more loads than the fanout limit of 8. Such a level is
# timed with ideal clocks and its clock figures are not measured.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sink_pins $pin
    }
}
if {![llength $sink_pins]} {
    cannot_run "no register is clocked"
}
set crowded {}
set seen {}
foreach pin $sink_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        cannot_run "clock pin [get_full_name $pin] is not connected"
    }
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
        continue
    }
    dict set seen $net_name 1
    if {[leaf_loads $net] > 8} {
        set level [expr {[regexp {^(u_port\d)/} [get_full_name $pin] -> instance] ? "sar_port" : "sar_slice"}]
        dict set crowded $level $net_name
    }
}
set treeless [lsort [dict keys $crowded]]
set ::clock_tree_built [expr {![llength $treeless]}]
set clocking [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks, no clock tree in [join $treeless { and }]"}]

# Constraints
# at_mean_arrival measures the loaded SPEF, so the constraints are read after it.
read_sdc constraints/sar_slice.$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Partition crossings
# The top's constraints time each partition through its Liberty view and hold none of the partition's own crossing
# bounds. They are applied here to each instance as the partition's constraints state them: 7.0 ns without clock
# latency into every synchronizer first stage, and no hold check.
proc first_stages {instance clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match "$instance/*stage1*/D" [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        cannot_run "no synchronizer first stage in $instance is clocked by [get_name $clock]"
    }
    return $pins
}
foreach instance $partitions {
    set index [string index $instance end]
    if {$mode eq "func"} {
        set crossings [list line_clk$index core_clk core_clk line_clk$index]
    } else {
        set crossings {scan_clk scan_clk}
    }
    foreach {from to} $crossings {
        set endpoints [first_stages $instance [get_clocks $to]]
        set_max_delay 7.0 -ignore_clock_latency -from [get_clocks $from] -to $endpoints
        set_false_path -hold -from [get_clocks $from] -to $endpoints
    }
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    say "case $::env(FLAT_CASE)"
    source $::env(FLAT_CASE)
}

# Slack
set source_note "$::env(FLAT_SOURCE), $clocking"
say "flat $mode $corner: $source_note"
set failures 0
proc list_paths {kind label paths} {
    foreach path $paths {
        say [format "  %-6s %8s ns  %s%s -> %s" $kind [sta::format_time [$path slack] 3] $label \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    sta::redirect_file_append_begin $::report
    puts "\nWorst $kind paths[expr {$label eq "" ? "" : " across the boundary"}]\n"
    sta::report_path_ends $paths
    sta::redirect_file_end
}

# A boundary path runs from a register of one level to a register of the other, through a partition pin. These are
# the paths that neither level's own timing sees whole.
set report $out/${mode}_$corner.rpt
file delete $report
set boundary [get_pins u_port*/*]
foreach {side kind} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]

    # Violating endpoints by kind of path: ports have no hierarchy in their names, and a partition's own paths start
    # and end under the same instance. Paths from and to the top's ports are listed but not judged here: sign-off
    # holds them to the top's port budgets, which count from the mean clock arrival at the top's own registers, while
    # in the flat netlist that mean also takes in every partition register and moves the budgets with it.
    set kinds [dict create]
    if {$worst < 0} {
        foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set start_level [expr {[regexp {^(u_port\d)/} $start -> instance] ? $instance : "top"}]
            set end_level [expr {[regexp {^(u_port\d)/} $end -> instance] ? $instance : "top"}]
            if {[string first / $end] < 0} {
                set category "to output ports"
            } elseif {[string first / $start] < 0} {
                set category "from input ports"
            } elseif {$start_level ne $end_level} {
                set category "across the boundary"
            } elseif {$start_level eq "top"} {
                set category "within the top"
            } else {
                set category "within a partition"
            }
            dict lappend kinds $category [$path slack]
        }
        if {![dict size $kinds]} {
            cannot_run [format "%s slack is %.3f ns, but no violating path was found" $kind $worst]
        }
    }
    set judged 0
    dict for {category slacks} $kinds {
        if {$category ni {"to output ports" "from input ports"}} {
            incr judged [llength $slacks]
        }
    }
    set ok [expr {$judged == 0}]
    if {!$ok} {
        incr failures
    }
    say [format "%s %s %s %s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints, %d of them between registers" \
        [expr {$ok ? "PASS" : "FAIL"}] $kind $mode $corner $worst $total $violations $judged]
    dict for {category slacks} $kinds {
        say [format "  %s misses %s: %d endpoints, worst %.3f ns%s" $kind $category [llength $slacks] \
            [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}] \
            [expr {$category in {"to output ports" "from input ports"} ? ", not judged here" : ""}]]
    }

    # Path ends of one search are freed by the next, so each list is reported before the next search.
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
    list_paths $kind "" [lrange $paths 0 4]

    set paths [find_timing_paths -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -through $boundary -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
    if {[llength $paths]} {
        say "boundary $kind $mode $corner: worst [sta::format_time [[lindex $paths 0] slack] 3] ns"
    } else {
        say "boundary $kind $mode $corner: no path"
    }
    list_paths $kind "boundary " [lrange $paths 0 4]
}

# Register paths between axi_clk and core_clk
# The two clocks come from one source at the slice pins and the host interface crosses between them with no
# synchronizer, so the integration notes give the chip the skew it may allow between the pins from these figures.
# Reported only; the lines above judge these paths with the rest.
if {[llength [get_clocks -quiet axi_clk]] && [llength [get_clocks -quiet core_clk]]} {
    foreach {from to} {axi_clk core_clk core_clk axi_clk} {
        foreach {side kind} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -from [all_registers -clock_pins -clock $from] \
                -to [all_registers -data_pins -clock $to] -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                say "clock pair $from to $to $kind $mode $corner: worst [sta::format_time [$path slack] 3] ns,\
                    [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            } else {
                say "clock pair $from to $to $kind $mode $corner: no path"
            }
        }
    }
}

# Clock figures
# Insertion delay is the late rising arrival at every register and SRAM clock pin, measured from the top's clock
# port without derates. Partition sinks are grouped by instance.
set figures [open $out/${mode}_$corner.clocks w]
if {!$::clock_tree_built} {
    say "ERROR $mode $corner: clock figures not measured, no clock tree in [join $treeless { and }]"
    close $figures
    exit 2
}
unset_timing_derate
sta::worst_slack_cmd max

# A partition has two trees, from its core_clk and its line_clk pins. In shift both carry scan_clk, and the
# partition's own constraints name them as two domains, so their sinks are grouped apart. Each tree is followed from
# the net of its pin inside the partition through buffers, inverters and clock gates.
proc tree_clock_pins {net_name} {
    set found {}
    set frontier [get_nets -quiet $net_name]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
                set cell [get_cells -of_objects $load]
                set ref [get_property $cell ref_name]
                if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $ref]} {
                    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                        lappend next {*}[get_nets -quiet -of_objects $output]
                    }
                } else {
                    dict set found [get_full_name $load] 1
                }
            }
        }
        set frontier $next
    }
    return $found
}
set line_tree_pins [dict create]
foreach instance $partitions {
    set line_tree_pins [dict merge $line_tree_pins [tree_clock_pins $instance/line_clk]]
}

foreach pin $sink_pins {
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_port\d)/} $name -> instance] ? $instance : "top"}]
    if {$group ne "top"} {
        set group "$group [expr {[dict exists $line_tree_pins $name] ? "line" : "core"}]"
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        lappend arrivals([list $clock $group]) $time
    }
    $paths finish
}
if {![array size arrivals]} {
    cannot_run "no propagated clock reaches a clock pin"
}
foreach instance $partitions {
    foreach tree {core line} {
        if {![llength [array names arrivals [list * "$instance $tree"]]]} {
            cannot_run "no clock reaches the $tree tree of $instance"
        }
    }
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $least [expr {$sum / [llength $values]}] $most [expr {$most - $least}]]
}
proc judge {ok text} {
    say "[expr {$ok ? "PASS" : "FAIL"}] $::mode $::corner $text"
    if {!$ok} {
        incr ::failures
    }
}

# core_clk is a balance target: its mean must lie within 0.15 ns under 5.1 ns at the slow corner, the same window as
# the partition's own 2.7 ns. Every other clock has a ceiling of 4.6 ns at its latest sink and 2.7 ns at the top's.
set core_window {4.95 5.10}
set ceiling_all 4.6
set ceiling_top 2.7
set skew_partition 0.6
set skew_hierarchy 0.8

puts $figures "# $mode $corner: $source_note"
puts $figures [format "%-10s %-6s %-8s %6s %7s %7s %7s %7s" clock corner sinks count min mean max skew]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set everything {}
    foreach key [lsort -dictionary [array names arrivals [list $clock *]]] {
        set group [lindex $key 1]
        set times $arrivals($key)
        lappend everything {*}$times
        lassign [stats $times] count least mean most skew
        puts $figures [format "%-10s %-6s %-8s %6d %7s %7s %7s %7s" $clock $corner $group $count \
            [ns $least] [ns $mean] [ns $most] [ns $skew]]
        if {$group ne "top"} {
            judge [expr {$skew <= $skew_partition * 1e-9}] \
                "$clock skew in $group [ns $skew] ns, limit $skew_partition"
        } elseif {$clock ne "core_clk"} {
            judge [expr {$most <= $ceiling_top * 1e-9}] \
                "$clock insertion delay at the top's sinks [ns $most] ns, ceiling $ceiling_top"
        }
    }
    if {![llength $everything]} {
        judge 0 "$clock reaches no register or SRAM clock pin"
        continue
    }
    lassign [stats $everything] count least mean most skew
    puts $figures [format "%-10s %-6s %-8s %6d %7s %7s %7s %7s" $clock $corner all $count \
        [ns $least] [ns $mean] [ns $most] [ns $skew]]
    judge [expr {$skew <= $skew_hierarchy * 1e-9}] "$clock skew through the hierarchy [ns $skew] ns, limit $skew_hierarchy"
    if {$clock eq "core_clk"} {
        if {$corner eq "slow"} {
            lassign $core_window low high
            judge [expr {$mean >= $low * 1e-9 && $mean <= $high * 1e-9}] \
                "core_clk insertion delay [ns $mean] ns mean, target $low to $high"
        }
    } else {
        judge [expr {$most <= $ceiling_all * 1e-9}] "$clock insertion delay [ns $most] ns at the latest sink, ceiling $ceiling_all"
    }
}
close $figures

set status [expr {$failures ? 1 : 0}]
say "end $mode $corner $status"
exit $status
