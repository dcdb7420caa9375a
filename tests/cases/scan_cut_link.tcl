# Cuts one link of the chain on scan_in[0]: the 100th flip-flop's scan input is
# left open, so everything behind it shifts X. The scan shift check must fail.

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set flop NULL
for {set position 0} {$position < 100} {incr position} {
    set next NULL
    for {set hop 0} {$hop < 8 && $next eq "NULL"} {incr hop} {
        set buffer NULL
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                set next [$iterm getInst]
            } elseif {$pin eq "A" && [[$iterm getInst] findITerm X] ne "NULL"} {
                set buffer [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            if {$buffer eq "NULL"} {
                error "scan_in\[0\] chain ends after $position flip-flops"
            }
            set net [[$buffer findITerm X] getNet]
        }
    }
    set flop $next
    set net [[$flop findITerm Q] getNet]
}

[$flop findITerm SCD] disconnect
puts "case: scan input of [$flop getName] left open"
