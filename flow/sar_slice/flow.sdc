# sar_slice constraints for the flow
source constraints/sar_slice.func.sdc

# scan_en is left free here so that the shift paths get hold repair with the
# functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Margins for the partitions' timing views
# The views are written without the partitions' own variation derate (5% each
# way in their constraints): write_timing_model leaves it out of the input
# checks. On slice-final-6 the view put the setup check at reg_request 0.25 ns
# below the derated internal paths (2.75 ns of data and 2.46 ns of clock), and
# flat timing read the boundary inputs up to 0.63 ns worse than the top. Every
# check at a partition's core_clk inputs therefore carries 0.28 ns more setup
# uncertainty here (5% of the longest internal input path and its clock), and
# the closing stage holds the transition at the inputs that have little slack
# (size_partition_input_drivers). The clock-to-output arcs read 0.14 ns (3%)
# short of flat timing on the transmit beats of u_port1; the top's late derate
# on the partitions' cells is raised by as much. Sign-off reads the views as
# they are; flat timing is the check of these margins.
set_clock_uncertainty -setup 0.495 [get_pins u_port*/core_clk]
set_timing_derate -late -cell_delay 1.085 [get_cells u_port*]
