# Extracted parasitics of the routed partition for the repair after routing

set ::clock_tree_built 1
source [file join $::env(PORT_FLOW) setup.tcl]
read_stage 5_2_route.odb
set eco [file join $build eco]
file mkdir $eco

# The slow corner is timed with the largest wire RC and the fast one with the smallest, about 11% either side of the
# platform's rules, as sign-off extracts them. The database is not written again, since extraction drops the
# router's patches.
foreach {corner factor} {slow 1.11 fast 0.89} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef [file join $eco $corner.spef]
}
