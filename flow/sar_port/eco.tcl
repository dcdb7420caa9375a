# sar_port repair on extracted parasitics, after detailed routing
# Two rounds run, each on the routes of the one before.

set ::clock_tree_built 1
source [file join $::env(PORT_FLOW) setup.tcl]
set round $::env(ECO_ROUND)
read_stage [dict get {1 5_2_route.odb 2 5_3_eco.odb} $round]
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports [file join $build reports]
file mkdir $reports

# Same hold exceptions and line input budget as the stages before
set_false_path -hold -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival line_clk] -min -0.7 [get_ports {line_in_* scan_in[1]}]

# Extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build eco ${corner}_$round.spef]
}

proc report_corners {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_corners "round $round, routed"

# Cell positions and sizes before the repair
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Repair
# The extracted wires stay on every net that the repair leaves alone. A new net has no parasitics until it is
# routed, so the margins cover the wires it will get.
source [file join $::env(PORT_FLOW) legalize.tcl]
set before [cell_snapshot]
set masters_before [master_names]
global_route -start_incremental

# SRAM outputs
# An SRAM output can't be sized, and repair_design leaves the pin over its 64 fF limit when the net's wire is the
# load. Each output net above 48 fF at the slow corner gets a strong buffer at the pin, which then drives the wire.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set sta_net [get_nets [$net getName]]
        if {[$sta_net capacitance [sta::find_scene slow] max] < 48e-15} {
            continue
        }
        set loads [get_pins -of_objects $sta_net -filter "direction == input"]
        lassign [$iterm getAvgXY] ok x y
        set name "sram_out_buffer_${round}_$sram_buffers"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name \
            -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr sram_buffers
    }
}
puts "SRAM outputs buffered: $sram_buffers"

# SRAM inputs
# The SRAM's inputs allow 0.595 ns of slew, against 2.5 ns at the cells. An input net whose slew at an SRAM pin
# passes 0.54 ns gets a buffer beside the SRAM that drives only the SRAM's pins.
set input_buffers 0
set slow_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > 0.54} {
            dict lappend slow_nets [$net getName] $pin
        }
    }
}
dict for {net_name pins} $slow_nets {
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    lassign [$iterm getAvgXY] ok x y
    set name "sram_in_buffer_${round}_$input_buffers"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr input_buffers
}
puts "SRAM input nets buffered: $input_buffers"

repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.08
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
legalize_changed $masters_before

# Routes of every net with a new, moved or resized cell are taken up, and the incremental global route gives them
# new guides.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repair changed cells on [dict size $touched] nets, $removed cells removed"
global_route -end_incremental -congestion_report_file [file join $reports congestion_eco_$round.rpt]
check_placement -verbose

# Detailed routing of the touched nets
detailed_route -output_drc [file join $reports route_drc_eco_$round.rpt] -verbose 1
if {![design_is_routed]} {
    error "some nets are not routed"
}
set markers 0
if {[file exists [file join $reports route_drc_eco_$round.rpt]]} {
    set file [open [file join $reports route_drc_eco_$round.rpt]]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "detailed route after repair: $markers violations"
report_design_area

write_stage [dict get {1 5_3_eco.odb 2 5_4_eco.odb} $round]

