# sar_port power grid

source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 2_2_scan.odb

# Supply nets
# Both SRAM supplies, the periphery (VDD!) and the array (VDDARRAY!), run from the one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Metal1 rails under every row, joined by via stacks to upright TopMetal1 straps that are also the partition's
# supply pins. The top reaches them from its TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 26.24 -pitch 60.48 -offset 15.12 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins stand upright on Metal4, VDD! on the third of the height nearest its signal pins and
# VDDARRAY! on the rest. Metal5 straps every 10.08 um cross both in either orientation and carry them up to
# TopMetal1.
define_pdn_grid -macro -name sram -cells $::env(SRAM_2P) -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.04 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 2_3_pdn.odb
