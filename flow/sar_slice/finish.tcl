# sar_slice antenna repair, fill and the final database
set ::clock_tree_built 1
set ::slice_stage finish
# FINISH_RESUME=1 takes the final database back through further antenna
# rounds, with its fill taken out first. The make rule never sets it.
set resume [expr {[info exists ::env(FINISH_RESUME)] && $::env(FINISH_RESUME)}]
set ::slice_input [expr {$resume ? "6_final.odb" : "5_4_trim.odb"}]
source [file dirname [info script]]/load.tcl
if {$resume} {
    remove_fillers
}

set block [ord::get_db_block]
set reports [file join $::env(SLICE_BUILD) reports]
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/trunk.tcl

# antennas
# The big rounds ran after detailed routing. Here only the nets that the
# repair stages rerouted can break the rule again, and each round adds diodes
# and routes again. The dont_touch of the scan clock trunk would refuse its
# diodes, so it is lifted first. On slice-final-3 two nets were still over
# the limit after three rounds, so up to six are run. A violation left after
# them is written out for sign-off's antenna check.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
set round_limit 6
set rounds 0
while {[set violations [check_antennas -report_file [file join $reports antenna_$rounds.rpt]]]} {
    if {$rounds == $round_limit} {
        puts "antenna: $violations nets still violate after $rounds rounds of repair"
        break
    }
    repair_antennas -iterations 1 -ratio_margin 20
    puts "scan_clk trunk runs taken up after antenna repair: [guard_trunk]"
    route_detailed -output_drc [file join $reports route_drc_antenna.rpt] -verbose 1
    incr rounds
}

# fill
# Plain fill cells only, since the kit's decap cells break Metal1 spacing
# next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# final database
if {![design_is_routed]} {
    error "some nets are not routed"
}
report_trunk
report_design_area
write_db $::env(SLICE_BUILD)/6_final.odb
write_def $::env(SLICE_BUILD)/6_final.def
