# Hold delay cells on failing setup paths, and drivers of the partitions' inputs
#
# The shift stages put hold delay cells on functional paths between trees
# that were far apart before the trim. On slice-final-4a four such cells
# (2.5 ns at slow) stood on the worst setup path, u_host_if's err_limit[0]
# to u_plane_monitor's event_fail, whose hold had 1.5 to 2.1 ns to spare at
# both corners. Every delay cell on a path that misses setup by the margin
# comes out while its path's hold, less the cell's delay, keeps the given
# slack at both corners; that allowance covers the trees' different offsets
# in shift, which this session does not time. Must run inside an
# incremental global route. Returns the number of cells taken out.

# A buffer comes out, its loads join its input net (or its driver joins the
# output net where that is a port's), and the net's wire is taken up for the
# next route.
proc take_out_buffer {buffer} {
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    # A port's net must stay, so the pins of the other net join it.
    if {[llength [$out_net getBTerms]]} {
        if {[llength [$in_net getBTerms]]} {
            error "[$buffer getName] joins two ports"
        }
        set kept $out_net
        set dropped $in_net
    } else {
        set kept $in_net
        set dropped $out_net
    }
    foreach iterm [$dropped getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $kept
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $dropped
    if {[$kept getWire] ne "NULL"} {
        odb::dbWire_destroy [$kept getWire]
    }
}

# Greater of a cell's rise and fall delay at a corner, in ns
proc cell_delay {inst corner} {
    sta::redirect_string_begin
    report_dcalc -from [get_pins [$inst getName]/A] -to [get_pins [$inst getName]/X] -corner $corner -max
    set text [sta::redirect_string_end]
    set delays {}
    foreach {match delay} [regexp -all -inline {\nDelay = ([0-9.]+)} $text] {
        lappend delays $delay
    }
    if {![llength $delays]} {
        error "no delay found for [$inst getName] at $corner"
    }
    return [tcl::mathfunc::max {*}$delays]
}

#
# With ends given, the cells on the worst path to each of those pins are
# judged whatever their setup slack, for paths whose timing the partitions'
# views read too kindly (see the caller).
proc remove_surplus_delay_cells {setup_margin hold_keep {ends {}}} {
    set removed 0
    set search [expr {[llength $ends] ? [list -to $ends -slack_max 1e30] : [list -slack_max $setup_margin]}]
    while 1 {
        # Path ends go stale at the next path search, so the cells are named first.
        set cells {}
        foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                {*}$search] {
            set slack [expr {[$end slack] * 1e9}]
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
                if {[sta::get_full_name $pin] ne "[$inst getName]/A"} continue
                if {![dict exists $cells [$inst getName]]} {
                    dict set cells [$inst getName] $slack
                }
            }
        }
        set candidate ""
        dict for {name slack} $cells {
            set inst [[ord::get_db_block] findInst $name]
            set spare 1e9
            foreach corner {slow fast} {
                set hold [lindex [sta::find_timing_paths -path_delay min -through [get_pins $name/A] -corner $corner] 0]
                if {$hold eq ""} continue
                set spare [expr {min($spare, [$hold slack] * 1e9 - [cell_delay $inst $corner])}]
            }
            if {$spare >= $hold_keep} {
                set candidate $inst
                set candidate_spare $spare
                set candidate_slack $slack
                break
            }
        }
        if {$candidate eq ""} break
        puts [format "delay cell %s taken out: setup %.3f ns, hold %.3f ns to spare without it" \
            [$candidate getName] $candidate_slack $candidate_spare]
        take_out_buffer $candidate
        incr removed
    }
    return $removed
}

# Transitions at the partitions' inputs
# The views' checks are scalars, taken with a sg13g2_buf_4 at each input, while
# a partition's first cell behind the pin slows with the transition that the
# top brings: on slice-final-6, 1.45 ns at u_port2/reg_request (a sg13g2_buf_1
# driving 0.23 pF) cost 0.36 ns inside the partition that neither level saw.
# Each buffer that drives a partition input with less than the window of setup
# slack at slow and more than the limit of transition there is sized up until
# the transition falls within the limit; other drivers are listed. Returns the
# number of buffers changed.
proc partition_inputs_within {window} {
    set pins {}
    foreach pin [get_pins u_port*/*] {
        if {[get_property $pin direction] ne "input"} continue
        if {[regexp {/(core_clk|line_clk|scan_clk\w*)$} [get_full_name $pin]]} continue
        set path [lindex [sta::find_timing_paths -to $pin -path_delay max -corner slow] 0]
        if {$path ne "" && [$path slack] * 1e9 <= $window} {
            lappend pins $pin
        }
    }
    return $pins
}

proc size_partition_input_drivers {slew_limit window} {
    set count 0
    foreach pin [partition_inputs_within $window] {
        set name [get_full_name $pin]
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        while {[get_property $pin slew_max] > $slew_limit} {
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || $size >= 16} {
                puts [format "close: %s at %.3f ns into %s, driver %s (%s) left" \
                    [get_full_name $driver] [get_property $pin slew_max] $name [$inst getName] $master]
                break
            }
            set wanted [expr {$size < 4 ? 4 : 2 * $size}]
            puts [format "close: %s sg13g2_buf_%d to sg13g2_buf_%d for %.3f ns at %s" [$inst getName] $size $wanted \
                [get_property $pin slew_max] $name]
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$wanted]
            incr count
        }
    }
    return $count
}
