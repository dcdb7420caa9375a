# Flat timing must fail on this: 3 ns of setup uncertainty leaves core_clk a 4.1 ns period.
set_clock_uncertainty -setup 3.0 [get_clocks core_clk]
