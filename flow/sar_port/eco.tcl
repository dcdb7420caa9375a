# sar_port repair on extracted parasitics, after detailed routing
# Two rounds run, each on the routes of the one before.

set ::clock_tree_built 1
source [file join $::env(PORT_FLOW) setup.tcl]
source [file join $::env(PORT_FLOW) .. routed_repair.tcl]
set round $::env(ECO_ROUND)
# Extracted wires
# On port-final-13's first build, whose constraints were read before the wires, the register picked for the port
# budgets differed from sign-off's, and 27 reset removal checks missed at the fast corner by up to 0.026 ns.
set spefs {}
foreach corner {slow fast} {
    lappend spefs $corner [file join $build eco ${corner}_$round.spef]
}
read_stage [dict get {1 5_2_route.odb 2 5_3_eco.odb} $round] sar_port.flow.sdc $spefs
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports [file join $build reports]
file mkdir $reports

# Same hold exceptions and line input budget as the stages before
set_false_path -hold -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival line_clk] -min -0.7 [get_ports {line_in_* scan_in[1]}]

report_corners "round $round, routed"

# Repair
# The extracted wires stay on every net that the repair leaves alone. A new net has no parasitics until it is
# routed, so the margins cover the wires it will get.
source [file join $::env(PORT_FLOW) legalize.tcl]
set before [cell_snapshot]
set masters_before [master_names]
global_route -start_incremental

# Clock pins
puts "clock pins moved to a leaf: [rehang_slow_clock_pins]"

# SRAM outputs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
puts "SRAM outputs buffered: [buffer_macro_outputs $srams sram_out_buffer_$round]"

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

# Setup repair sizes cells and swaps pins but neither puts in nor takes out buffers on wires, nor clones gates: these
# moves build their trees from the global routes, which a routed database read afresh holds only for the nets that the round before
# changed, and in the second round of one run they stopped on such a net (RSZ-0074).
repair_design -cap_margin 10 -slew_margin 10
puts "register outputs buffered: [buffer_loaded_registers 0.255 cap_buffer_$round]"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.08
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
legalize_changed $masters_before

# Routes of the nets that the repair changed
reroute_changed $before $reports eco_$round
report_design_area

write_stage [dict get {1 5_3_eco.odb 2 5_4_eco.odb} $round]

