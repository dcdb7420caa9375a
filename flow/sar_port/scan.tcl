# sar_port scan flip-flops; the chains are stitched after global placement

source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 2_1_floorplan.odb
set block [ord::get_db_block]

# Scan twins
# scan_replace must run before the power grid exists, where it crashes on this kit. It leaves flip-flops marked
# dont_touch alone, which keeps the synchronizers off the chains.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[is_synchronizer $inst]} {
        $inst setDoNotTouch 1
        lappend synchronizers $inst
    }
}
scan_replace
foreach inst $synchronizers {
    $inst setDoNotTouch 0
}

# Scan enable
set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && $enable eq "NULL" && ![is_synchronizer $inst]} {
        incr plain_flops
    }
    if {$enable ne "NULL" && [string match *sdf* [$master getName]]} {
        $enable connect $scan_enable
        incr scan_flops
    }
}
puts "$scan_flops scan flip-flops, [llength $synchronizers] synchronizer flip-flops left plain"
if {$plain_flops} {
    error "$plain_flops flip-flops have no scan twin"
}

write_stage 2_2_scan.odb
