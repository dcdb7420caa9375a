# Flat timing of the slice across the hierarchy, from both levels' sign-off
# netlists and parasitics, one corner and mode a session
#
# sta -no_init -exit flow/sar_slice/flat_timing.tcl, with FLAT_TOP and FLAT_PORT
# the sign-off output folders of the top and the partition, FLAT_MODE (func or
# shift), FLAT_CORNER (slow or fast) and FLAT_SDC (the top's SDC of that mode).
# Setup is judged at the slow corner and hold at both. The session exits with
# an error when a check fails or an input is missing.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [dict create \
    slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib} \
    fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
        sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}]

# netlists and parasitics
set inputs [list $::env(FLAT_TOP)/layout/final.v $::env(FLAT_PORT)/layout/final.v \
    $::env(FLAT_TOP)/parasitics/$corner.spef $::env(FLAT_PORT)/parasitics/$corner.spef]
foreach file $inputs {
    if {![file exists $file]} {
        puts "flat timing: $file is missing"
        exit 1
    }
}
foreach lib [dict get $libs $corner] {
    read_liberty $pdk/$lib
}
read_verilog $::env(FLAT_PORT)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design sar_slice
read_spef $::env(FLAT_TOP)/parasitics/$corner.spef
foreach port {0 1 2 3} {
    read_spef -path u_port$port $::env(FLAT_PORT)/parasitics/$corner.spef
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# checks
set failures 0
foreach side [expr {$corner eq "slow" ? {max min} : {min}}] {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "flat timing %s %s %s: worst %.3f ns, total %.3f ns" $mode $corner $kind [sta::time_sta_ui $worst] \
        [sta::time_sta_ui $total]]
    if {$worst < 0} {
        incr failures
        report_checks -path_delay $side -group_path_count 5 -format end
        report_checks -path_delay $side -fields {slew cap} -digits 3
    }
}
puts "flat timing $mode $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
