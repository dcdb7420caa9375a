# Damaged sar_port floorplan for scripts/check_floorplan_port.tcl. Every item
# named below must fail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# outline and utilization: the core loses 100 um on its east side
set core [$block getCoreArea]
set narrow [odb::Rect]
$narrow init [$core xMin] [$core yMin] [expr {[$core xMax] - 100 * $dbu}] [$core yMax]
$block setCoreArea $narrow

# sram-facing: the output SRAM turns its pins down, toward its back-to-back twin
set output [$block findInst u_output.u_output_ram.u_macro]
lassign [$output getLocation] x y
$output setPlacementStatus PLACED
$output setOrient R0
$output setLocation $x $y

# sram-south and sram-middle: both deskew SRAMs step one row away from
# where the floorplan put them
set row [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {name step} {u_deskew_b.u_deskew_ram.u_macro 1 u_deskew_a.u_deskew_ram.u_macro -1} {
    set sram [$block findInst $name]
    lassign [$sram getLocation] x y
    $sram setPlacementStatus PLACED
    $sram setLocation $x [expr {$y + $step * $row}]
}

# keep-outs: a cell 4 um under the ingress SRAM, inside its 10 um halo
set ingress [[$block findInst u_ingress.u_ingress_ram.u_macro] getBBox]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        $inst setLocation [expr {[$ingress xMin] + 100 * $dbu}] [expr {[$ingress yMin] - 4 * $dbu - [[$inst getMaster] getHeight]}]
        break
    }
}

# pin-sides: line_in_valid moves to the east edge
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
place_pin -pin_name line_in_valid -layer Metal3 -location [list [expr {$east - 0.5}] 700.0] -pin_size {1.0 0.26}

# no-topmetal2: a VDD pin shape on TopMetal2
set vdd_pin [lindex [[$block findBTerm VDD] getBPins] 0]
odb::dbBox_create $vdd_pin [$tech findLayer TopMetal2] [expr {100 * $dbu}] [expr {100 * $dbu}] [expr {110 * $dbu}] [expr {110 * $dbu}]

# scan-ports: a third chain input
odb::dbBTerm_create [odb::dbNet_create $block scan_in_extra] {scan_in[2]}

# scan-chain: a line_clk flip-flop on chain 1 is clocked from core_clk
foreach iterm [[[$block findBTerm line_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
        $iterm connect [[$block findBTerm core_clk] getNet]
        break
    }
}

# scan-sync: a core_clk chain flip-flop carries a synchronizer's first stage name
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [string match u_cell_builder* [$inst getName]]} {
        $inst rename "u_cell_builder.u_sync.stage1\[0\]"
        break
    }
}

# routing-layers and no-topmetal2: signals allowed up to TopMetal2, and one
# net already routed there
set_routing_layers -signal Metal2-TopMetal2
set net [[$block findBTerm {scan_in[0]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer TopMetal2] ROUTED
$encoder addPoint [expr {200 * $dbu}] [expr {402 * $dbu}]
$encoder addPoint [expr {300 * $dbu}] [expr {402 * $dbu}]
$encoder end

# placed and scan-flops: a scan flip-flop that nothing places or stitches
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] extra_scan_flop
