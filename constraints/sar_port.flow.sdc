# sar_port implementation constraints: the functional mode with the scan enable left free

source [file join [file dirname [info script]] sar_port.func.sdc]

# Scan enable
# With the enable free, every chain link is timed against its own functional clock and gets hold repair with the
# functional paths. Shift timing itself is signed off in the shift mode, where the enable has 30 ns to settle, so
# here it gets the whole core_clk period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min -0.7 [get_ports scan_en]

# The enable is steady while line_clk runs, and its timing to the line-side registers is signed off in the shift mode
# against scan_clk_line. Timed here against core_clk it would be an unsynchronized crossing.
set_false_path -from [get_ports scan_en] -to [get_clocks line_clk]
