HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v
# the kit has one set of extraction rules, so every corner's SPEF is extracted from the same rules
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/views
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# reference pins of the port budgets are chosen at the flow's corners
HANDOFF_SDC_CORNERS := slow fast

HANDOFF_FILES := ceb.gds ceb.lef ceb.v ceb_powered.v \
  $(foreach corner,$(HANDOFF_CORNERS),ceb_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),ceb_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),ceb_$(mode).sdc)
HANDOFF_INPUTS := $(HANDOFF_WORK)/inputs
HANDOFF_TIMING_SDC := $(HANDOFF_WORK)/sdc/ceb_func.sdc
HANDOFF_SDC_DIR ?= constraints
HANDOFF_SDC_PIECES := $(addprefix $(HANDOFF_SDC_DIR)/,ceb_clocks.sdc ceb_ports.sdc ceb_crossings.sdc)

handoff_env = CEB_ODB=$(abspath $(HANDOFF_ODB))
handoff_run = echo "handoff: $(notdir $@)"; $(handoff_env) $(3) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/$(1).tcl RUN_LOG_NAME_STEM=handoff_$(2) > /dev/null \
  || { tail -n 20 $(FLOW_LOGS)/handoff_$(2).log; rm -f $@; echo "handoff: $(notdir $@) failed, see $(FLOW_LOGS)/handoff_$(2).log"; exit 1; }
handoff_check = test -s $@ || { rm -f $@; echo "handoff: $(notdir $@) is missing or empty"; exit 1; }
handoff_expect = grep -q $(1) $@ || { rm -f $@; echo "handoff: $(notdir $@) has no line matching $(1)"; exit 1; }

.PHONY: handoff handoff-inputs

handoff: $(HANDOFF_VIEWS)/manifest.txt

# views are remade when an input path changes, not only when an input is newer
$(HANDOFF_INPUTS): handoff-inputs
	@mkdir -p $(@D)
	@echo "$(abspath $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_RCX_RULES) $(HANDOFF_SDC_DIR))" | cmp -s - $@ \
	  || echo "$(abspath $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_RCX_RULES) $(HANDOFF_SDC_DIR))" > $@

$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST):
	@echo "handoff: $@ does not exist (make flow-final, or name another input with HANDOFF_ODB, HANDOFF_GDS or HANDOFF_NETLIST)"
	@exit 1

# layout
$(HANDOFF_VIEWS)/ceb.gds: $(HANDOFF_GDS) $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@
	@$(handoff_check)

$(HANDOFF_VIEWS)/ceb.lef: $(HANDOFF_ODB) $(HANDOFF_INPUTS) flow/handoff/abstract.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,abstract,lef,CEB_LEF=$@)
	@$(handoff_check)
	@$(call handoff_expect,'^MACRO ceb$$')

# netlists
$(HANDOFF_VIEWS)/ceb.v: $(HANDOFF_NETLIST) $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@
	@$(handoff_check)
	@$(call handoff_expect,'^module ceb')

$(HANDOFF_VIEWS)/ceb_powered.v: $(HANDOFF_ODB) $(HANDOFF_INPUTS) flow/handoff/netlist.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,netlist,powered_netlist,CEB_NETLIST=$@)
	@$(handoff_check)
	@$(call handoff_expect,'^module ceb')

# parasitics
$(HANDOFF_VIEWS)/ceb_%.spef: $(HANDOFF_ODB) $(HANDOFF_INPUTS) flow/handoff/extract.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,extract,spef_$*,CEB_CORNER=$* CEB_RCX_RULES=$(abspath $(HANDOFF_RCX_RULES)) CEB_SPEF=$@)
	@$(handoff_check)
	@$(call handoff_expect,'^\*DESIGN "ceb"')

# timing views: write_timing_model counts the clock port's driving cell into every arc, so the
# functional constraints are read from a copy without set_driving_cell
$(HANDOFF_TIMING_SDC): $(HANDOFF_SDC_DIR)/ceb_func.sdc $(HANDOFF_SDC_PIECES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $^ $(@D)/
	@test "$$(grep -c '^set_driving_cell ' $(@D)/ceb_ports.sdc)" = 1 \
	  || { rm -f $@; echo "handoff: ceb_ports.sdc does not have exactly one set_driving_cell line"; exit 1; }
	sed -i '/^set_driving_cell /d' $(@D)/ceb_ports.sdc
	@test "$$(cat $(@D)/ceb_*.sdc | grep -c 'driving_cell\|set_drive\|set_input_transition')" = 0 \
	  || { rm -f $@; echo "handoff: $(@D) still sets an input drive"; exit 1; }

# one corner per session: with several corners loaded, the fast view gets the slow clock to output
$(HANDOFF_VIEWS)/ceb_%.lib: $(HANDOFF_VIEWS)/ceb_%.spef $(HANDOFF_TIMING_SDC) $(HANDOFF_ODB) $(HANDOFF_INPUTS) flow/handoff/timing_model.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,timing_model,lib_$*,CEB_CORNER=$* CEB_SPEF=$< CEB_SDC=$(HANDOFF_TIMING_SDC) CEB_LIB=$@)
	@$(handoff_check)
	@$(call handoff_expect,'^library (ceb_$*)')

# constraints by mode, written out whole with the reference pins of this layout
$(HANDOFF_VIEWS)/ceb_%.sdc: $(HANDOFF_SDC_DIR)/ceb_%.sdc $(HANDOFF_SDC_PIECES) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_VIEWS)/ceb_$(corner).spef) \
    $(HANDOFF_ODB) $(HANDOFF_INPUTS) flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,mode_sdc,sdc_$*,CEB_CORNERS="$(HANDOFF_SDC_CORNERS)" CEB_SPEF_DIR=$(HANDOFF_VIEWS) CEB_SDC=$(abspath $<) CEB_MODE_SDC=$@)
	@$(handoff_check)
	@$(call handoff_expect,'^create_clock -name clk_evt')
	@$(call handoff_expect,'^create_clock -name clk_link')

$(HANDOFF_VIEWS)/manifest.txt: $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_FILES))
	@rm -f $@ $@.part
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_VIEWS)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@{ \
	  printf '%-16s %12s  %s\n' file bytes origin; \
	  $(call handoff_entry,ceb.gds,copy of $(abspath $(HANDOFF_GDS))); \
	  $(call handoff_entry,ceb.lef,write_abstract_lef -bloat_occupied_layers in flow/handoff/abstract.tcl from $(abspath $(HANDOFF_ODB))); \
	  $(call handoff_entry,ceb.v,copy of $(abspath $(HANDOFF_NETLIST))); \
	  $(call handoff_entry,ceb_powered.v,write_verilog -include_pwr_gnd in flow/handoff/netlist.tcl from $(abspath $(HANDOFF_ODB))); \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,ceb_$(corner).lib,write_timing_model in flow/handoff/timing_model.tcl at $(corner) with ceb_$(corner).spef and the functional constraints without driving cells);) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,ceb_$(corner).spef,extract_parasitics in flow/handoff/extract.tcl with $(abspath $(HANDOFF_RCX_RULES)) (one rule set for every corner));) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_entry,ceb_$(mode).sdc,write_sdc in flow/handoff/mode_sdc.tcl from $(HANDOFF_SDC_DIR)/ceb_$(mode).sdc with SPEF at $(HANDOFF_SDC_CORNERS));) \
	} > $@.part
	@for corner in $(HANDOFF_CORNERS); do \
	  grep '^read_liberty ' $(FLOW_LOGS)/handoff_lib_$$corner.log | sed "s|^read_liberty |ceb_$$corner.lib was written from |" | grep . \
	    || { echo "handoff: no Liberty files named in $(FLOW_LOGS)/handoff_lib_$$corner.log" >&2; exit 1; }; \
	done >> $@.part
	@mv $@.part $@
	@cat $@

handoff_entry = printf '%-16s %12s  %s\n' $(1) $$(stat -c %s $(HANDOFF_VIEWS)/$(1)) '$(2)'
