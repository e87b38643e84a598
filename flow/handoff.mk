HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v
# the kit has one set of extraction rules, so every corner's SPEF is extracted from the same rules
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_REFERENCE ?= build/reference
HANDOFF_PIN_DOC ?= doc/integration.rst

HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/views
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# reference pins of the port budgets are chosen at the flow's corners
HANDOFF_SDC_CORNERS := slow fast

HANDOFF_FILES := ceb.odb ceb.gds ceb.lef ceb.v ceb_powered.v \
  $(foreach corner,$(HANDOFF_CORNERS),ceb_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),ceb_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),ceb_$(mode).sdc) \
  ceb_pins.csv ceb_sky130.v ceb_sky130_synthesis.txt ceb_sky130_compare.txt
HANDOFF_INPUTS := $(HANDOFF_WORK)/inputs
HANDOFF_TIMING_SDC := $(HANDOFF_WORK)/sdc/ceb_func.sdc
HANDOFF_SDC_DIR ?= constraints
HANDOFF_SDC_PIECES := $(addprefix $(HANDOFF_SDC_DIR)/,ceb_clocks.sdc ceb_ports.sdc ceb_crossings.sdc)

handoff_env = CEB_ODB=$(abspath $(HANDOFF_ODB))
handoff_run = echo "handoff: $(notdir $@)"; $(handoff_env) $(3) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/$(1).tcl RUN_LOG_NAME_STEM=handoff_$(2) > /dev/null \
  || { tail -n 20 $(FLOW_LOGS)/handoff_$(2).log; rm -f $@; echo "handoff: $(notdir $@) failed, see $(FLOW_LOGS)/handoff_$(2).log"; exit 1; }
handoff_check = test -s $@ || { rm -f $@; echo "handoff: $(notdir $@) is missing or empty"; exit 1; }
handoff_expect = grep -q $(1) $@ || { rm -f $@; echo "handoff: $(notdir $@) has no line matching $(1)"; exit 1; }

HANDOFF_INPUT_PATHS = $(abspath $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_RCX_RULES) $(HANDOFF_SDC_DIR) $(HANDOFF_REFERENCE))

.PHONY: handoff handoff-inputs handoff-pin-doc

handoff: $(HANDOFF_VIEWS)/manifest.txt

# the manifest is written again on every run, and a failed run leaves none behind
handoff-inputs:
	@rm -f $(HANDOFF_VIEWS)/manifest.txt

# views are remade when an input path changes, not only when an input is newer
$(HANDOFF_INPUTS): handoff-inputs
	@mkdir -p $(@D)
	@echo "$(HANDOFF_INPUT_PATHS)" | cmp -s - $@ || echo "$(HANDOFF_INPUT_PATHS)" > $@

$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST):
	@echo "handoff: $@ does not exist (make flow-final, or name another input with HANDOFF_ODB, HANDOFF_GDS or HANDOFF_NETLIST)"
	@exit 1

# layout
$(HANDOFF_VIEWS)/ceb.odb: $(HANDOFF_ODB) $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(HANDOFF_ODB) $@
	@$(handoff_check)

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

# pin order
HANDOFF_PIN_HEADER := Pin,Edge,Layer,X (um),Y (um),Width (um)
$(HANDOFF_VIEWS)/ceb_pins.csv: $(HANDOFF_ODB) $(HANDOFF_INPUTS) flow/handoff/pin_order.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: $(notdir $@)"
	@openroad -python -exit flow/handoff/pin_order.py --odb $(abspath $(HANDOFF_ODB)) --csv $@ > $(HANDOFF_WORK)/pin_order.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/pin_order.log; rm -f $@; echo "handoff: $(notdir $@) failed"; exit 1; }
	@$(handoff_check)
	@$(call handoff_expect,'^$(HANDOFF_PIN_HEADER)$$')

handoff-pin-doc: $(HANDOFF_VIEWS)/ceb_pins.csv
	python3 flow/handoff/pin_order.py --from-csv $< --rst $(HANDOFF_PIN_DOC)

# sky130 reference
$(HANDOFF_VIEWS)/ceb_sky130.v: $(wildcard $(HANDOFF_REFERENCE)/ceb_sky130.v) $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	@test -s $(HANDOFF_REFERENCE)/ceb_sky130.v || { echo "handoff: no $(HANDOFF_REFERENCE)/ceb_sky130.v (make reference-synth)"; exit 1; }
	cp $(HANDOFF_REFERENCE)/ceb_sky130.v $@
	@$(handoff_check)
	@$(call handoff_expect,'^module ceb')

$(HANDOFF_VIEWS)/ceb_sky130_synthesis.txt: $(wildcard $(HANDOFF_REFERENCE)/reports/*) $(HANDOFF_INPUTS) flow/handoff/reference_excerpt.py
	@mkdir -p $(@D)
	python3 flow/handoff/reference_excerpt.py $(HANDOFF_REFERENCE)/reports $@ || { rm -f $@; exit 1; }
	@$(handoff_check)

# the word streams' names hold an equals sign, which a rule can take only from a variable
HANDOFF_STREAMS := $(HANDOFF_REFERENCE)/compare/sky130/test=workload.log $(HANDOFF_REFERENCE)/compare/ihp/test=workload.log
$(HANDOFF_VIEWS)/ceb_sky130_compare.txt: $(wildcard $(HANDOFF_STREAMS) $(HANDOFF_REFERENCE)/ihp/ceb_ihp.v) $(HANDOFF_NETLIST) \
    $(HANDOFF_INPUTS) reference/compare_streams.py
	@mkdir -p $(@D)
	@rm -f $@
	@echo "handoff: $(notdir $@)"
	@cmp -s $(HANDOFF_REFERENCE)/ihp/ceb_ihp.v $(HANDOFF_NETLIST) \
	  || { echo "handoff: the IHP bench in $(HANDOFF_REFERENCE)/ihp was not built from $(HANDOFF_NETLIST) (make reference-compare IHP_NETLIST=$(HANDOFF_NETLIST))"; exit 1; }
	@for log in $(HANDOFF_STREAMS); do \
	  test "$$log" -nt $(HANDOFF_REFERENCE)/ihp/ceb_ihp.v || { echo "handoff: $$log is missing or older than the IHP bench's netlist"; exit 1; }; \
	done
	@{ \
	  echo "generated by make handoff with reference/compare_streams.py on the word streams of the workload"; \
	  echo "the IHP bench was built from $(abspath $(HANDOFF_REFERENCE))/ihp/ceb_ihp.v, equal to $(abspath $(HANDOFF_NETLIST))"; \
	  echo; \
	  python3 reference/compare_streams.py $(HANDOFF_STREAMS); \
	} > $@.part || { cat $@.part; rm -f $@.part; echo "handoff: the word streams differ"; exit 1; }
	@mv $@.part $@
	@$(handoff_check)
	@$(call handoff_expect,'^PASS [0-9]* words equal$$')

# Read back as a chip's flow reads a macro. The views read without any warning, so a warning
# fails too (a Liberty pin that names no bit of its bus is only a warning).
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/ceb_$(corner).lib)
$(HANDOFF_WORK)/readback.txt: $(HANDOFF_VIEWS)/ceb.lef $(HANDOFF_LIBS) $(HANDOFF_VIEWS)/ceb_pins.csv flow/handoff/readback.tcl
	@mkdir -p $(@D)
	@$(call handoff_run,readback,readback,CEB_LEF=$(HANDOFF_VIEWS)/ceb.lef CEB_PINS=$(HANDOFF_VIEWS)/ceb_pins.csv CEB_LIBS="$(HANDOFF_LIBS)")
	@! grep '^\[ERROR\|^\[WARNING' $(FLOW_LOGS)/handoff_readback.log \
	  || { rm -f $@; echo "handoff: errors or warnings in $(FLOW_LOGS)/handoff_readback.log"; exit 1; }
	@grep '^readback: ' $(FLOW_LOGS)/handoff_readback.log > $@
	@test "$$(grep -c '^readback: cell ' $@)" = $(words $(HANDOFF_CORNERS)) && grep -q '^readback: macro ceb ' $@ \
	  || { rm -f $@; echo "handoff: the read-back did not find the macro and every cell, see $(FLOW_LOGS)/handoff_readback.log"; exit 1; }

$(HANDOFF_VIEWS)/manifest.txt: handoff-inputs $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_FILES)) $(HANDOFF_WORK)/readback.txt
	@rm -f $@ $@.part
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_VIEWS)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD) || exit 1; \
	  changes=$$(git status --porcelain --untracked-files=no) || exit 1; \
	  if [ -n "$$changes" ]; then commit="$$commit with uncommitted changes"; fi; \
	  echo "built from commit $$commit" > $@.part
	@{ \
	  echo; \
	  printf '%-26s %12s  %s\n' file bytes origin; \
	  $(call handoff_entry,ceb.odb,copy of $(abspath $(HANDOFF_ODB))); \
	  $(call handoff_entry,ceb.gds,copy of $(abspath $(HANDOFF_GDS))); \
	  $(call handoff_entry,ceb.lef,write_abstract_lef -bloat_occupied_layers in flow/handoff/abstract.tcl from $(abspath $(HANDOFF_ODB))); \
	  $(call handoff_entry,ceb.v,copy of $(abspath $(HANDOFF_NETLIST))); \
	  $(call handoff_entry,ceb_powered.v,write_verilog -include_pwr_gnd in flow/handoff/netlist.tcl from $(abspath $(HANDOFF_ODB))); \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,ceb_$(corner).lib,write_timing_model in flow/handoff/timing_model.tcl at $(corner) with ceb_$(corner).spef and the functional constraints without driving cells);) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,ceb_$(corner).spef,extract_parasitics in flow/handoff/extract.tcl with $(abspath $(HANDOFF_RCX_RULES)) (one rule set for every corner));) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_entry,ceb_$(mode).sdc,write_sdc in flow/handoff/mode_sdc.tcl from $(HANDOFF_SDC_DIR)/ceb_$(mode).sdc with SPEF at $(HANDOFF_SDC_CORNERS));) \
	  $(call handoff_entry,ceb_pins.csv,flow/handoff/pin_order.py from $(abspath $(HANDOFF_ODB))); \
	  $(call handoff_entry,ceb_sky130.v,copy of $(abspath $(HANDOFF_REFERENCE))/ceb_sky130.v); \
	  $(call handoff_entry,ceb_sky130_synthesis.txt,flow/handoff/reference_excerpt.py from $(abspath $(HANDOFF_REFERENCE))/reports); \
	  $(call handoff_entry,ceb_sky130_compare.txt,reference/compare_streams.py on the workload streams in $(abspath $(HANDOFF_REFERENCE))/compare); \
	  echo; \
	} >> $@.part
	@for corner in $(HANDOFF_CORNERS); do \
	  grep '^read_liberty ' $(FLOW_LOGS)/handoff_lib_$$corner.log | sed "s|^read_liberty |ceb_$$corner.lib was written from |" | grep . \
	    || { echo "handoff: no Liberty files named in $(FLOW_LOGS)/handoff_lib_$$corner.log" >&2; exit 1; }; \
	done >> $@.part
	@{ echo; echo "LEF and Liberty read back over the kit's technology, cell and SRAM LEF in flow/handoff/readback.tcl:"; cat $(HANDOFF_WORK)/readback.txt; } >> $@.part
	@mv $@.part $@
	@cat $@

handoff_entry = printf '%-26s %12s  %s\n' $(1) $$(stat -c %s $(HANDOFF_VIEWS)/$(1)) '$(2)'
