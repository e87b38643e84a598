# cut resistances in ohm per cut, as the signoff extraction sets them
set_layer_rc -via Cont -resistance 22.0e-3
set_layer_rc -via Via1 -resistance 20.0e-3
set_layer_rc -via Via2 -resistance 20.0e-3
set_layer_rc -via Via3 -resistance 20.0e-3
set_layer_rc -via Via4 -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# Wire resistance is the extraction rules' value at minimum width, which a fit of the routed wires
# of release 1.1 to their extracted nets reproduced (0.44 ohm/um and 20 ohm a via). Capacitance is
# a least-squares fit of each signal net's global-route estimate to its extracted total on the same
# layout. Metal1 carries no routing here and takes Metal2's value.

# typical
set_layer_rc -layer Metal1 -resistance 6.875e-4 -capacitance 1.333e-4
set_layer_rc -layer Metal2 -resistance 4.40e-4 -capacitance 1.333e-4
set_layer_rc -layer Metal3 -resistance 4.40e-4 -capacitance 1.605e-4
set_layer_rc -layer Metal4 -resistance 4.40e-4 -capacitance 1.791e-4
set_layer_rc -layer Metal5 -resistance 4.40e-4 -capacitance 1.987e-4

# placement estimates: least squares on nets over 100 um of Steiner length, clock nets apart
set_wire_rc -signal -resistance 1.16e-3 -capacitance 1.887e-4
set_wire_rc -clock -resistance 1.45e-3 -capacitance 1.802e-4

# slow corner: capacitance 1.12 times typical, as the signoff extraction scales it
set_layer_rc -corner slow -layer Metal1 -resistance 6.875e-4 -capacitance 1.493e-4
set_layer_rc -corner slow -layer Metal2 -resistance 4.40e-4 -capacitance 1.493e-4
set_layer_rc -corner slow -layer Metal3 -resistance 4.40e-4 -capacitance 1.798e-4
set_layer_rc -corner slow -layer Metal4 -resistance 4.40e-4 -capacitance 2.006e-4
set_layer_rc -corner slow -layer Metal5 -resistance 4.40e-4 -capacitance 2.225e-4
set_wire_rc -corner slow -signal -resistance 1.16e-3 -capacitance 2.113e-4
set_wire_rc -corner slow -clock -resistance 1.45e-3 -capacitance 2.018e-4

# fast corner: capacitance 0.88 times typical
set_layer_rc -corner fast -layer Metal1 -resistance 6.875e-4 -capacitance 1.173e-4
set_layer_rc -corner fast -layer Metal2 -resistance 4.40e-4 -capacitance 1.173e-4
set_layer_rc -corner fast -layer Metal3 -resistance 4.40e-4 -capacitance 1.412e-4
set_layer_rc -corner fast -layer Metal4 -resistance 4.40e-4 -capacitance 1.576e-4
set_layer_rc -corner fast -layer Metal5 -resistance 4.40e-4 -capacitance 1.749e-4
set_wire_rc -corner fast -signal -resistance 1.16e-3 -capacitance 1.661e-4
set_wire_rc -corner fast -clock -resistance 1.45e-3 -capacitance 1.586e-4
