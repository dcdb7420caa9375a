# sar_slice repair on extracted parasitics, after detailed routing
# The placement and routing estimates that the stages before repaired on
# differ from extraction, which on slice-final-1 left hold misses of 0.1 ns on
# chain links, a recovery miss at a partition's reset stage and nine pins over
# their capacitance limit. This stage repairs on the extracted wires and
# routes the nets that it changes.
set ::clock_tree_built 1
set ::slice_stage eco
set ::slice_input 5_2_route.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/clocks.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/detour.tcl
set ::after_global_route_command guard_routes

# Same hold exception as the stages before
set_false_path -hold -from [get_ports scan_en]

# Extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SLICE_BUILD) eco $corner.spef]
}

report_corners "routed"

# Repair
# The extracted wires stay on every net that the repair leaves alone. A new
# net has no parasitics until it is routed, so the margins cover the wires it
# will get.
set before [placement_snapshot]
global_route -start_incremental

# Clock pins
puts "clock pins moved to a leaf: [rehang_slow_clock_pins]"

# Calendar SRAM outputs
# The typical corner holds an SRAM output to 64 fF.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams $inst
    }
}
puts "SRAM outputs buffered: [buffer_macro_outputs $srams sram_out_buffer]"

# Setup repair keeps every buffer: the hold buffers that the shift stages put
# in are needed in a mode that this session does not time. It sizes cells
# and swaps pins but puts in no buffers on wires, since rebuffering builds its
# trees from global routes, which a routed database read afresh does not
# hold (RSZ-0074 stopped the partition's second round on such a net), and so
# do buffer removal and gate cloning.
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
legalize_changed $before

# Routes of the nets that the repair changed
reroute_changed $before $reports eco
report_hold_buffers
report_design_area

write_db $::env(SLICE_BUILD)/5_3_eco.odb
