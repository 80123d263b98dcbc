# Bad input for scripts/cross_clock_paths.tcl: the func constraints with a
# cfg_clk-to-core_clk setup uncertainty of 1.0 ns, which no path meets
source constraints/qpe_func.sdc
set_clock_uncertainty -setup 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
