# sar_slice: the host interface fix of design review row 50 as an ECO on a routed top
# The fix qualifies the AXI ready registers by core_active wherever they are read. Every use of them was already
# either an output, a command capture enable or accept_allowed, which core_active gates too, so each register's
# functional loads move behind one AND gate with core_active. Loads that reach only scan inputs stay on the register,
# since core_active shifts with the chain.
set ::clock_tree_built 1
set ::slice_stage rtl_eco
set ::slice_input $::env(RTL_ECO_INPUT)
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fences.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports [file join $::env(SLICE_BUILD) reports]
file mkdir $reports
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/../routed_repair.tcl
set ::after_global_route_command guard_routes

remove_fillers
set before [placement_snapshot]
global_route -start_incremental

# Loads by what they reach
# A buffer or delay cell counts as scan when everything behind it is a scan input.
proc reaches_scan_only {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        return 0
    }
    set net [[[$iterm getInst] findITerm X] getNet]
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {![reaches_scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Ready gates
proc gate_register {register gate enable_net} {
    set block [ord::get_db_block]
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "rtl_eco: no register $register"
    }
    set raw [[$inst findITerm Q] getNet]
    set and [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] $gate]
    set gated [odb::dbNet_create $block "${gate}_net"]
    set moved 0
    set kept 0
    foreach iterm [$raw getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[reaches_scan_only $iterm]} {
            incr kept
            continue
        }
        $iterm disconnect
        $iterm connect $gated
        incr moved
    }
    if {[llength [$raw getBTerms]]} {
        error "rtl_eco: $register drives a port directly"
    }
    [$and findITerm A] connect $raw
    [$and findITerm B] connect $enable_net
    [$and findITerm X] connect $gated
    lassign [[$inst findITerm Q] getAvgXY] ok x y
    $and setLocation $x $y
    $and setPlacementStatus PLACED

    # A scan input behind a buffer that also drives functional loads went behind the gate with them. It comes
    # back to the register through a delay cell of its own, which keeps some of the shift hold that the buffers
    # gave it.
    set scan_pins [scan_inputs_behind $gated]
    if {[llength $scan_pins]} {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "${gate}_scan_delay"]
        set scan_net [odb::dbNet_create $block "${gate}_scan_net"]
        [$delay findITerm A] connect $raw
        [$delay findITerm X] connect $scan_net
        foreach iterm $scan_pins {
            $iterm disconnect
            $iterm connect $scan_net
        }
        lassign [[lindex $scan_pins 0] getAvgXY] ok x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
    }
    puts "rtl_eco: $register gated by [$enable_net getName]: $moved loads moved, $kept scan loads kept,\
        [llength $scan_pins] scan loads behind shared buffers taken back"
    return $moved
}

proc scan_inputs_behind {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend pins $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend pins {*}[scan_inputs_behind [[$inst findITerm X] getNet]]
        }
    }
    return $pins
}
set core_active [$block findInst {u_host_if/core_active$_DFFE_PN0P_}]
if {$core_active eq "NULL"} {
    error "rtl_eco: no core_active register"
}
set enable [[$core_active findITerm Q] getNet]
gate_register {u_host_if/s_axi_awready$_DFF_PN0_} u_host_if/write_accept_gate $enable
gate_register {u_host_if/s_axi_arready$_DFF_PN0_} u_host_if/read_accept_gate $enable

# Routes
# The trunk's runs are routed afresh, as in the closing stage, since detailed
# routes that kept them have stalled in their guides-tiles pass.
legalize_changed $before
set scan_nets {}
foreach net [$block getNets] {
    if {[string match scan_trunk_* [$net getName]] || [string match *scan_*_balance_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend scan_nets $net
        if {[regexp {^scan_trunk_[0-9]+_net$} [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
reroute_changed $before $reports rtl_eco
write_db $::env(SLICE_BUILD)/6_5_eco_routed.odb
antenna_rounds $reports rtl_eco 3
foreach net $scan_nets {
    $net setDoNotTouch 1
}
report_design_area

# Fill and the final database
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "some nets are not routed"
}
report_trunk
write_db $::env(SLICE_BUILD)/6_final.odb
write_def $::env(SLICE_BUILD)/6_final.def
