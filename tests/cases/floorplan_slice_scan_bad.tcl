# Damaged sar_slice scan for scripts/check_floorplan.tcl. Every item named
# below must fail.
set block [ord::get_db_block]

proc tree {mux} {
    return [[[[ord::get_db_block] findInst u_clocking/$mux/u_cell] findITerm X] getNet]
}

# scan-ports: a thirteenth chain output
odb::dbBTerm_create [odb::dbNet_create $block scan_out_extra] {scan_out[12]}

# scan-chain 3: u_port1 takes line port 0's clock
[[$block findInst u_port1] findITerm line_clk] connect [tree u_line_mux0]

# scan-chain 9: an axi_clk flip-flop moves onto the core_clk tree
foreach iterm [[tree u_axi_mux] getITerms] {
    if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
        $iterm connect [tree u_core_mux_south]
        break
    }
}

# scan-sync 10: an rx_clk_a flip-flop carries a synchronizer's first stage name
foreach iterm [[tree u_rx_a_clock_mux] getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
        $inst rename "u_plane_a/u_sync/stage1\[0\]"
        break
    }
}
