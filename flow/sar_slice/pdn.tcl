# sar_slice power grid
set ::slice_stage pdn
set ::slice_input 2_2_scan.odb
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions
# TopMetal1 pairs run up the die every 75.6 um, and one more pair stands in
# each edge strip beside the partitions so that the rows there are fed.
# TopMetal2 pairs cross the die every 100 um, with one pair in the channel
# between the two partition rows.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set west_partition [microns [[[$block findInst u_port1] getBBox] xMin]]
set east_partition [microns [[[$block findInst u_port3] getBBox] xMax]]
set strip_offset [expr {($west_partition - $core_left - 6.4) / 2}]
set east_offset [expr {$east_partition + ($core_right - $east_partition - 6.4) / 2 - $core_left}]

set channel_bottom [microns [[[$block findInst u_port1] getBBox] yMax]]
set channel_top [microns [[[$block findInst u_port0] getBBox] yMin]]
set across_pitch 100.0
set channel_pair [expr {($channel_bottom + $channel_top) / 2 - 10.0}]
set across_offset [expr {fmod($channel_pair - $core_bottom, $across_pitch)}]
# Only whole pairs (20 um) that fit under the core's top edge are drawn. A
# pair cut by that edge was also cut short of the east edge, where the chip
# grid could not feed it.
set core_top [microns [$core yMax]]
set across_count [expr {int(floor(($core_top - $core_bottom - $across_offset - 20.0) / $across_pitch)) + 1}]
puts [format "TopMetal2 pitch %.2f um from %.2f um, %d pairs" $across_pitch $across_offset $across_count]

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 40.0 -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset $strip_offset -number_of_straps 1 \
    -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset $east_offset -number_of_straps 1 \
    -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 4.0 -pitch $across_pitch -offset $across_offset \
    -number_of_straps $across_count -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, so the top only drops vias onto them
# from its TopMetal2 straps.
define_pdn_grid -macro -name partitions -cells sar_port -grid_over_boundary -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# calendar SRAMs
# The SRAM supplies are upright Metal4 pins. Metal5 stripes cross them and
# are taken up to the top grid's TopMetal1.
define_pdn_grid -macro -name calendar_srams -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary -halo 2
add_pdn_stripe -grid calendar_srams -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid calendar_srams -layers {Metal4 Metal5}
add_pdn_connect -grid calendar_srams -layers {Metal5 TopMetal1}

pdngen

# pdngen also lays a 2 um TopMetal2 piece above the last pair, cut short of
# the east edge. Only whole straps may carry the chip grid's feeds, so the
# pieces are removed.
set pieces {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] < [ord::microns_to_dbu 8]} {
                lappend pieces $box
            }
        }
    }
}
foreach box $pieces {
    odb::dbSBox_destroy $box
}
puts "removed [llength $pieces] TopMetal2 pieces"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(SLICE_BUILD)/2_3_pdn.odb
