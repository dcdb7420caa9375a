# sar_port placement, scan stitching and timing repair

source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 2_3_pdn.odb
set block [ord::get_db_block]

# Cells that repair must not add, as in the kit's flow settings
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Global placement
global_placement -timing_driven -density 0.65

# Scan chains
# One chain for each clock tree: core_clk on scan_in[0] and scan_out[0], line_clk on index 1. The flip-flops are
# linked in serpentine order over the placed rows, so that every link runs to a near neighbour.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling $input
    }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {index clock} {0 core_clk 1 line_clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

    set link [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SCD] connect $link
        set output [$inst findITerm Q]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_${index}_[$inst getId]"]
            $output connect $link
        }
    }

    # The RTL ties the scan outputs low until the chains exist.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $link
    # The constant net keeps the port's name, and a written netlist would merge it with the port again.
    $tied rename "scan_out_tied_$index"
    remove_dangling $tied
    puts "chain $index ($clock): [llength $flops] flip-flops"
}
check_constraints

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Detailed placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_constraints

# Placed timing and size
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area

write_stage 3_place.odb
