# setup repair on the legal placement, so that the clock tree starts from closed data paths;
# hold waits for the tree
set_dont_use $::env(DONT_USE_CELLS)

# the detailed placement step has read the platform's wire values again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# supplies of the buffers that sizing and repair added
global_connect
estimate_parasitics -placement
