create_clock -name clk_evt -period 8.70 [get_ports clk_evt]
create_clock -name clk_link -period 8.0 [get_ports clk_link]

set_clock_uncertainty -setup 0.26 [get_clocks clk_evt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_evt clk_link}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
