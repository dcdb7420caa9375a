# Libraries, layers and parasitics shared by the sar_slice stages
set_thread_count [expr {[info exists ::env(SLICE_THREADS)] ? $::env(SLICE_THREADS) : 4}]

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

# corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
read_liberty -corner slow $::env(PORT_LIB_SLOW)
read_liberty -corner fast $::env(PORT_LIB_FAST)

if {$::slice_stage eq "floorplan"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    read_lef $::env(PORT_LEF)
    read_verilog $::env(SLICE_NETLIST)
    link_design sar_slice
} else {
    read_db $::env(SLICE_BUILD)/$::slice_input
}
read_sdc $::env(SLICE_SDC)

source $platform_dir/setRC.tcl
