# clocks: the old part ran both domains at 80 MHz
create_clock -name clk_evt -period 12.5 [get_ports clk_evt]
create_clock -name clk_link -period 12.5 [get_ports clk_link]

set_clock_uncertainty -setup 0.26 [get_clocks clk_evt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_evt clk_link}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set evt_period [get_property [get_clocks clk_evt] period]
set link_period [get_property [get_clocks clk_link] period]

# port environment
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# front-end on clk_evt, 65% of the period outside
set front_end_delay [expr {0.65 * $evt_period}]
set hit_inputs [get_ports {fe_hit_valid[*] fe_hit_energy[*] fe_hit_fine[*]}]
set_input_delay -clock clk_evt -max $front_end_delay $hit_inputs
set_input_delay -clock clk_evt -min 0.0 $hit_inputs
set_output_delay -clock clk_evt -max $front_end_delay [get_ports {fe_busy[*]}]
set_output_delay -clock clk_evt -min 0.0 [get_ports {fe_busy[*]}]

# event link and command stream on clk_link, 45% of the period outside
set link_delay [expr {0.45 * $link_period}]
set link_inputs [get_ports {link_evt_ready cmd_data[*] cmd_valid}]
set link_outputs [get_ports {link_evt_data[*] link_evt_valid cmd_ready}]
set_input_delay -clock clk_link -max $link_delay $link_inputs
set_input_delay -clock clk_link -min 0.0 $link_inputs
set_output_delay -clock clk_link -max $link_delay $link_outputs
set_output_delay -clock clk_link -min 0.0 $link_outputs

# resets
# each reset is released through ceb_reset_sync on its own clock, so one period bounds it
set_max_delay $evt_period -ignore_clock_latency -from [get_ports rst_evt_n]
set_false_path -hold -from [get_ports rst_evt_n]
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]

# clk_evt to clk_link
# Gray pointers and the flush phase change one bit per step, so one destination period bounds
# the skew between their bits, and the asynchronous clocks leave no hold relation
set into_link [get_pins {u_link_fifo.u_write_pointer_sync.sync_stage1*/D u_command_fifo.u_read_pointer_sync.sync_stage1*/D u_flush_control.u_evt_phase_sync.sync_stage1*/D}]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_evt] -to $into_link
set_false_path -hold -from [get_clocks clk_evt] -to $into_link

# a link fifo word is read only once the synchronized write pointer shows it, two clk_link edges after the write
set link_words [get_cells {u_link_fifo.gen_word[*].word_data*}]
set_max_delay $link_period -ignore_clock_latency -from $link_words -to [get_clocks clk_link]
set_false_path -hold -from $link_words -to [get_clocks clk_link]

# clk_link to clk_evt, with the same reasons
set into_evt [get_pins {u_link_fifo.u_read_pointer_sync.sync_stage1*/D u_command_fifo.u_write_pointer_sync.sync_stage1*/D u_flush_control.u_link_phase_sync.sync_stage1*/D}]
set_max_delay $evt_period -ignore_clock_latency -from [get_clocks clk_link] -to $into_evt
set_false_path -hold -from [get_clocks clk_link] -to $into_evt

set command_words [get_cells {u_command_fifo.gen_word[*].word_data*}]
set_max_delay $evt_period -ignore_clock_latency -from $command_words -to [get_clocks clk_evt]
set_false_path -hold -from $command_words -to [get_clocks clk_evt]
