# A core clock of 600 ps, which no path of the design meets; the flat timing check must fail.
create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
