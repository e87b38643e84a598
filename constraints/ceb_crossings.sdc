set evt_period [get_property [get_clocks clk_evt] period]
set link_period [get_property [get_clocks clk_link] period]

# a gray pointer or flush phase may change once per source period. half the shorter period bounds
# its wires, so that the skew between its bits stays below a source period with the launch clock
# skew, which -ignore_clock_latency leaves out, added
set gray_bound [expr {0.5 * min($evt_period, $link_period)}]

# resets
# rst_evt_n is asserted asynchronously and released through ceb_reset_sync, so one clk_evt period bounds it
set_max_delay $evt_period -ignore_clock_latency -from [get_ports rst_evt_n]
# rst_evt_n has no hold relation to clk_evt
set_false_path -hold -from [get_ports rst_evt_n]
# rst_link_n is asserted asynchronously and released through ceb_reset_sync, so one clk_link period bounds it
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_link_n]
# rst_link_n has no hold relation to clk_link
set_false_path -hold -from [get_ports rst_link_n]

# clk_evt to clk_link: link fifo write pointer, command fifo read pointer, clk_evt flush phase
set into_link [get_pins {u_link_fifo.u_write_pointer_sync.sync_stage1*/D u_command_fifo.u_read_pointer_sync.sync_stage1*/D u_flush_control.u_evt_phase_sync.sync_stage1*/D}]
# gray pointers and the flush phase into clk_link, bounded at half the shorter period as above
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks clk_evt] -to $into_link
# the same synchronizer inputs: the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk_evt] -to $into_link

set link_words [get_cells {u_link_fifo.gen_word[*].word_data*}]
# a link fifo word is published one clk_evt cycle after it is written and read three clk_link edges
# after that at the earliest, so one clk_link period leaves more than a clk_evt period for clock skew
set_max_delay $link_period -ignore_clock_latency -from $link_words -to [get_clocks clk_link]
# link fifo words: the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from $link_words -to [get_clocks clk_link]

# clk_link to clk_evt: link fifo read pointer, command fifo write pointer, clk_link flush phase
set into_evt [get_pins {u_link_fifo.u_read_pointer_sync.sync_stage1*/D u_command_fifo.u_write_pointer_sync.sync_stage1*/D u_flush_control.u_link_phase_sync.sync_stage1*/D}]
# gray pointers and the flush phase into clk_evt, bounded at half the shorter period as above
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks clk_link] -to $into_evt
# the same synchronizer inputs: the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk_link] -to $into_evt

set command_words [get_cells {u_command_fifo.gen_word[*].word_data*}]
# a command fifo word is published one clk_link cycle after it is written and read three clk_evt edges
# after that at the earliest, so one clk_evt period leaves more than a clk_link period for clock skew
set_max_delay $evt_period -ignore_clock_latency -from $command_words -to [get_clocks clk_evt]
# command fifo words: the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from $command_words -to [get_clocks clk_evt]
