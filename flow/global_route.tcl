source $::env(CEB_FLOW_DIR)/macro_antennas.tcl
source $::env(CEB_FLOW_DIR)/route_layers.tcl
