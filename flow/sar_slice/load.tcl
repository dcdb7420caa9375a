# Libraries, layers and parasitics shared by the sar_slice stages
set_thread_count [expr {[info exists ::env(SLICE_THREADS)] ? $::env(SLICE_THREADS) : 4}]

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

# Names that repeat their hierarchical path
# The tree builder names the drive buffer behind each test mux, and its net,
# with the mux's path twice (u_clocking/u_core_mux_port0/u_clocking/
# u_core_mux_port0/u_cell_drive7433). The SPEF reader finds neither, so every
# stage that read extracted wires timed the 22 nets behind the clock muxes
# without them: on slice-final-3a the partitions' core_clk pins read up to
# 0.1 ns early against sign-off's extraction. Each such name loses the
# repeat as soon as a database is read.
proc rename_doubled_paths {} {
    set block [ord::get_db_block]
    set count 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[regexp {^(.+/)\1(.*)$} $name -> prefix rest]} {
            if {![$object rename $prefix$rest]} {
                error "$name cannot be renamed to $prefix$rest"
            }
            incr count
        }
    }
    if {$count} {
        puts "names with a repeated path shortened: $count"
    }
}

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
    rename_doubled_paths
}
read_sdc $::env(SLICE_SDC)

source $platform_dir/setRC.tcl
