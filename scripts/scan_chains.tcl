# Netlist, expected chain lengths and DUT instance for scripts/scan_shift.sh

read_db $::env(SCAN_DB)
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    source $::env(SCAN_CASE)
}
set block [ord::get_db_block]
set top [$block getName]
set out $::env(SCAN_OUT)

# Clock roots
# A register's chain is the one of its functional clock. The trace walks back
# from its clock pin through buffers, inverters and clock gates, and through
# the functional input (A0) of a test clock multiplexer, to a top port.
proc driver_input {iterm} {
    set inst [$iterm getInst]
    foreach pin {CLK A0 A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
            return $input
        }
    }
    return NULL
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [driver_input $driver]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Chains are counted here by clock root (SCAN_CHAINS), or given by the level
# below for chains that pass through a block (SCAN_FIXED).
set chain_of [dict create {*}$::env(SCAN_CHAINS)]
set lengths [dict create {*}$::env(SCAN_FIXED)]
dict for {root index} $chain_of {
    dict set lengths $index 0
}
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root $inst]
    if {![dict exists $chain_of $root]} {
        puts "scan flip-flop [$inst getName] has no chain (clock root '$root')"
        incr unplaced
        continue
    }
    dict incr lengths [dict get $chain_of $root]
}
if {$unplaced} {
    error "$unplaced scan flip-flops belong to no chain"
}

set chains [dict size $lengths]
for {set index 0} {$index < $chains} {incr index} {
    if {![dict exists $lengths $index]} {
        error "chain $index is not defined"
    }
    puts "chain $index: [dict get $lengths $index] flip-flops expected"
}

# Netlist
write_verilog [file join $out $top.v]

# Testbench includes
# The ports in SCAN_CLOCKS take scan_clk, resets and scan controls are held
# high and every other input low.
set clocks $::env(SCAN_CLOCKS)
set inputs {}
set outputs {}
foreach port [$block getBTerms] {
    set name [regsub {\[\d+\]$} [$port getName] {}]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        dict set inputs $name 1
    } else {
        dict set outputs $name 1
    }
}
foreach name {scan_in scan_out scan_mode scan_en} {
    if {![dict exists $inputs $name] && ![dict exists $outputs $name]} {
        error "$top has no port $name"
    }
}

set include [open [file join $out scan_chains.vh] w]
puts $include "localparam integer CHAINS = $chains;"
set longest 0
puts $include "function integer chain_length(input integer chain);"
puts $include "    case (chain)"
dict for {index length} $lengths {
    puts $include "        $index: chain_length = $length;"
    set longest [expr {max($longest, $length)}]
}
puts $include "        default: chain_length = 0;"
puts $include "    endcase"
puts $include "endfunction"
puts $include "localparam integer LONGEST = $longest;"
close $include

set connections {}
foreach name [lsort [dict keys $inputs]] {
    if {$name in $clocks} {
        set value scan_clk
    } elseif {$name in {scan_in}} {
        set value scan_in
    } elseif {$name in {scan_mode scan_en} || [string match rst_* $name]} {
        set value "'1"
    } else {
        set value "'0"
    }
    lappend connections "    .$name\($value\)"
}
lappend connections "    .scan_out(scan_out)"
set include [open [file join $out scan_dut.vh] w]
puts $include "$top dut ("
puts $include [join $connections ",\n"]
puts $include ");"
close $include
