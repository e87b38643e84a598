set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# front-end on clk_evt
set front_end [at_mean_arrival clk_evt]
set hit_inputs [get_ports {fe_hit_valid[*] fe_hit_energy[*] fe_hit_fine[*]}]
set_input_delay {*}$front_end -max 5.65 $hit_inputs
set_input_delay {*}$front_end -min 0.0 $hit_inputs
set_output_delay {*}$front_end -max 5.65 [get_ports {fe_busy[*]}]
set_output_delay {*}$front_end -min 0.0 [get_ports {fe_busy[*]}]

# event link and command stream on clk_link
set link [at_mean_arrival clk_link]
set link_inputs [get_ports {link_evt_ready cmd_data[*] cmd_valid}]
set link_outputs [get_ports {link_evt_data[*] link_evt_valid cmd_ready}]
set_input_delay {*}$link -max 3.6 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 3.6 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# scan chains 0 to 6 on clk_evt, chain 7 on clk_link, with 40% of the period outside
set evt_scan_delay [expr {0.4 * [get_property [get_clocks clk_evt] period]}]
set link_scan_delay [expr {0.4 * [get_property [get_clocks clk_link] period]}]
set evt_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$front_end -max $evt_scan_delay $evt_scan_ports
set_input_delay {*}$front_end -min 0.0 $evt_scan_ports
set_input_delay {*}$link -max $link_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[7]}]
set evt_scan_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$front_end -max $evt_scan_delay $evt_scan_ports
set_output_delay {*}$front_end -min 0.0 $evt_scan_ports
set_output_delay {*}$link -max $link_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[7]}]

# scan_en and scan_mode reach registers of both clocks
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$front_end -max $evt_scan_delay $test_inputs
set_input_delay {*}$front_end -min 0.0 $test_inputs
set_input_delay {*}$link -max $link_scan_delay -add_delay $test_inputs
set_input_delay {*}$link -min 0.0 -add_delay $test_inputs
