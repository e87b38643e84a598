CEB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(CEB_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ceb

# design
design_key = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CEB_ROOT)/design.json')).get('$(1)') or []))")
export VERILOG_FILES := $(addprefix $(CEB_ROOT)/,$(call design_key,files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(CEB_ROOT)/,$(call design_key,inc))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CEB_ROOT)/constraints/ceb_flow.sdc
export CEB_CONSTRAINTS = $(CEB_ROOT)/constraints
export CEB_FLOW_SDC = $(SDC_FILE)

# channel buffers
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# corners: repair sees slow setup and fast hold in one session
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# parasitic estimates matched to the signoff extraction at each corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# the RTL instantiates sg13g2_slgcp_1 in ceb_clock_gate, which the platform bars
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1

# floorplan
# outline frozen at RTL freeze: 52% starting utilization with the eight macros, 1.5:1 tall
export CORE_AREA = 10.08 11.34 1578.72 2366.28
export DIE_AREA = 0 0 1588.80 2377.62
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros, pins and supply
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree (specification, Clock tree): CTS_ARGS replaces the stock CTS_* settings
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150 \
  -distance_between_buffers 500 \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# global route: diodes beside the macro pins, then layer adjustments; repair works on the worst
# half of the failing endpoints, because with the platform's wire values a full repair stalled at
# -0.67 ns for over 1,000 passes
export CEB_FLOW_DIR = $(FLOW_DIR)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export TNS_END_PERCENT = 50

# finishing: fill goes in after the router's antenna repair, which needs free sites for its diodes,
# and is cleared from the channel buffers' corners before the final database is written
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/macro_clearance.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl
