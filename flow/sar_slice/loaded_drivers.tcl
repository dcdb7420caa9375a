# Loaded drivers on extracted wires
# The closing stage calls size_loaded_drivers after its repair, and the final scan trim again on the closed top's
# extraction, since on slice-final-11 a flip-flop output came back over 300 fF (306.4 fF) in the routes after the
# closing stage.
set ::gate_load_limit 0.15

# Drivers near their limits on extracted wires, shared by the closing stage and the final scan trim
# repair_design on a routed database measures the nets it would buffer with
# wire-load models, and on slice-final-4a it left six buffers and two
# flip-flops 2 to 33 fF over their 300 fF, which sign-off read within 1% of
# this stage's extraction, and three SRAM data inputs 19 ps over their
# 0.595 ns slew limit in shift. So every buffer whose load on the extracted
# wires passes its capacitance limit less the margin takes the size that
# holds the load with the margin to spare, every flip-flop so loaded gets a
# strong buffer beside it that takes its net, as does every logic gate that
# drives more than gate_load_limit (pF), and the buffer that drives an
# SRAM input whose slew passes the limit less the margin goes up a size.
# Returns the number of cells changed or added.
# Output capacitance limit of a standard cell at slow, in pF, from its Liberty
proc cell_max_capacitance {master} {
    if {![info exists ::cell_limits]} {
        set file [open [file join $::env(PLATFORM_DIR) lib sg13g2_stdcell_slow_1p08V_125C.lib]]
        set ::cell_limits_text [read $file]
        close $file
        set ::cell_limits [dict create]
    }
    if {![dict exists $::cell_limits $master]} {
        set start [string first "cell ($master)" $::cell_limits_text]
        if {$start < 0 || ![regexp -start $start {max_capacitance : ([0-9.]+);} $::cell_limits_text -> limit]} {
            error "no capacitance limit found for $master"
        }
        dict set ::cell_limits $master $limit
    }
    return [dict get $::cell_limits $master]
}

proc size_loaded_drivers {margin} {
    set block [ord::get_db_block]
    set count 0
    # design-wide limits below every cell's own make the reports list each pin near its limit
    set_max_capacitance 0.15 [current_design]
    utl::teeStringBegin
    report_check_types -max_capacitance -violators
    set capacitance [utl::teeStringEnd]
    set_max_capacitance 100 [current_design]
    set registers {}
    foreach line [split $capacitance "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> name load]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # the report's units are those of the Liberty, pF
        if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} {
            set wanted $size
            while {$wanted < 16 && [cell_max_capacitance sg13g2_buf_$wanted] * (1 - $margin) < $load} {
                set wanted [expr {2 * $wanted}]
            }
            if {$wanted > $size} {
                puts [format "close: %s sg13g2_buf_%d to sg13g2_buf_%d for %.0f fF" [$inst getName] $size $wanted \
                    [expr {$load * 1000}]]
                $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$wanted]
                incr count
            }
        } elseif {[string match sg13g2_* $master] && [[$inst getMaster] isSequential] &&
                  $load > [cell_max_capacitance $master] * (1 - $margin)} {
            puts [format "close: %s buffered for %.0f fF" $name [expr {$load * 1000}]]
            lappend registers $iterm
        } elseif {[string match sg13g2_* $master] && ![string match sg13g2_tie* $master] &&
                  ![[$inst getMaster] isSequential] &&
                  [[$iterm getNet] getSigType] eq "SIGNAL" && ![[$iterm getNet] isDoNotTouch] &&
                  $load > $::gate_load_limit} {
            # A logic gate's own limit is far above what it drives well: on slice-final-11 a sg13g2_nand2_2 drove
            # 1.4 mm of wire to a plane transmit register at 370 fF, within its limit, with 1.8 ns of transition,
            # and missed setup by 0.42 ns. It gets a strong buffer beside it as a loaded register does.
            puts [format "close: %s (%s) buffered for %.0f fF" $name $master [expr {$load * 1000}]]
            lappend registers $iterm
        }
    }
    set index 0
    foreach iterm $registers {
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] ok x y
        # the second round finds the first round's buffers by these names
        while {[$block findInst "close_register_buffer_$index"] ne "NULL" ||
               [$block findNet "close_register_buffer_${index}_net"] ne "NULL"} {
            incr index
        }
        set name "close_register_buffer_$index"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set inner [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
        incr count
    }
    set_max_transition 0.4 [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set slews [utl::teeStringEnd]
    set_max_transition 2.51 [current_design]
    foreach line [split $slews "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} continue
        if {$slew < 0.5952 * (1 - $margin)} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] && $size < 16} {
            puts [format "close: %s sg13g2_buf_%d to sg13g2_buf_%d for a slew of %.3f ns at %s" [$inst getName] $size \
                [expr {2 * $size}] $slew $name]
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {2 * $size}]]
            incr count
        }
    }
    return $count
}
