# scan shift: every register on its chain
set_case_analysis 1 [get_ports scan_en]
# scan shift: clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]

create_clock -name clk_evt -period 40.0 [get_ports clk_evt]
create_clock -name clk_link -period 40.0 [get_ports clk_link]

set_clock_uncertainty -setup 0.26 [get_clocks clk_evt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_evt clk_link}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set constraints_dir [file dirname [info script]]
source $constraints_dir/ceb_ports.sdc
source $constraints_dir/ceb_crossings.sdc
