# functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gates follow their enables and resets pass through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

set constraints_dir [file dirname [info script]]
source $constraints_dir/ceb_clocks.sdc
source $constraints_dir/ceb_ports.sdc
source $constraints_dir/ceb_crossings.sdc
