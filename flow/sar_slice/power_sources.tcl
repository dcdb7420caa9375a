# Feed points of the chip grid at both ends of every TopMetal2 strap, written
# as the [power] table of the sign-off configuration
read_db $::env(POWER_DB)
set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

set output [open $::env(POWER_OUT) w]
puts $output "# Power feeds"
puts $output "# The chip grid meets the slice at both ends of every TopMetal2 strap, on the"
puts $output "# west and east die edges. The points are read from the grid by"
puts $output "# flow/sar_slice/power_sources.tcl."
puts $output "\[power\]"
set die [$block getDieArea]
set reach [ord::microns_to_dbu 2]
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} continue
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box xMin] - [$die xMin] <= $reach} {
                lappend points [list $y [expr {[microns [$box xMin]] + 1.0}]]
            }
            if {[$die xMax] - [$box xMax] <= $reach} {
                lappend points [list $y [expr {[microns [$box xMax]] - 1.0}]]
            }
        }
    }
    if {![llength $points]} {
        error "no TopMetal2 strap of $net reaches a die edge"
    }
    puts $output "sources.$net = \["
    foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
        lassign $point y x
        puts $output [format {    ["TopMetal2", %.2f, %.2f],} $x $y]
    }
    puts $output "\]"
}
close $output
