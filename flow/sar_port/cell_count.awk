# Cell count of a Yosys stat report, buffers and ties aside

$NF ~ /^(sg13g2_|RM_IHPSG13_)/ && $1 ~ /^[0-9]+$/ {
    cells += $1
    if ($NF ~ /^sg13g2_(buf_|tiehi|tielo)/)
        aside += $1
    else if ($NF ~ /^sg13g2_(s?dfr|dll|dlh)/)
        registers += $1
    else if ($NF ~ /^RM_IHPSG13_/)
        macros += $1
}

END {
    if (cells == 0) {
        print "no cells found in the stat report" > "/dev/stderr"
        exit 1
    }
    printf "cells %d\nlogic_cells %d\nregisters %d\nmacros %d\n", cells, cells - aside, registers, macros
}
