# Libraries and design loading shared by the partition's stages

set build $::env(PORT_BUILD)
set_thread_count $::env(NUM_CORES)

# Corners
# Setup is repaired at the slow corner and hold at both. A stage may name its own list first.
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set kind [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${kind}_LIB)
    read_liberty -corner $corner $::env(SRAM_2P_${kind}_LIB)
}

# Synchronizer flip-flops stay off the scan chains.
proc is_synchronizer {inst} {
    return [regexp {(^|\.|/)stage[12](\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}

proc scan_twin {master_name} {
    return [regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp]
}

# Every SRAM lies fixed inside the core, on the manufacturing grid, in R0 or MX, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "$name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$coordinate % $grid} {
                error "$name is off the manufacturing grid"
            }
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "$name overlaps [$other getName]"
            }
        }
    }
    puts "[llength $macros] macros are legal"
}

# Any warning while the SDC is read, such as an object that matches nothing, stops the stage.
# Extracted wires, given as {corner file ...}, are read ahead of the constraints, so that the port budgets count
# from the register that sign-off picks as nearest the mean clock arrival, which it does on extracted wires.
proc read_stage {odb {sdc sar_port.flow.sdc} {spefs {}}} {
    read_db [file join $::build $odb]
    foreach {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
    utl::teeStringBegin
    read_sdc [file join constraints $sdc]
    set sdc_log [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING} $sdc_log]
    if {$warnings} {
        error "$warnings warnings while reading the constraints"
    }
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
}

# So does an unconstrained endpoint or an unclocked register.
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

proc write_stage {odb} {
    write_db [file join $::build $odb]
}
