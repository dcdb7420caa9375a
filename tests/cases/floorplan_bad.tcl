# Damaged sar_slice floorplan for scripts/check_floorplan.tcl: u_port2 loses
# its mirror, u_port0 moves 30 um north (a 60 um channel), one SRAM turns its
# pins down and a line 0 pin moves to the north edge. Each must fail.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { $inst setPlacementStatus PLACED }
}
[$block findInst u_port2] setOrient R0

set port0 [$block findInst u_port0]
lassign [$port0 getLocation] x y
$port0 setLocation $x [expr {$y + [ord::microns_to_dbu 30]}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        $inst setOrient R0
        break
    }
}

set die [$block getDieArea]
set top [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name {line0_in_data[0]} -layer Metal2 -location [list 100.32 [expr {$top - 0.5}]] -pin_size {0.26 1.0}
