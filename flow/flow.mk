FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ceb/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/ceb/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ceb/base
FLOW_PLACED ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_FINAL ?= $(FLOW_RESULTS)/6_final.odb
FLOW_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: flow-eco flow-parasitics-correlation flow-congestion-picture flow-layout-check flow-synth flow-floorplan flow-place-global flow-place flow-cts flow-global-route flow-route flow-final flow-layout-picture runs-pictures flow-early flow-floorplan-check flow-picture flow-ci flow-clean

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-place-global:
	$(ORFS) 3_3_place_gp

flow-place:
	$(ORFS) place

flow-cts:
	$(ORFS) cts

flow-global-route:
	$(ORFS) grt

flow-route:
	$(ORFS) route

flow-final:
	$(ORFS) finish

# one mode's constraints on the placed database: names, endpoints, macros, supplies, slow-corner timing
flow-check-%:
	@CEB_ODB=$(FLOW_PLACED) CEB_SDC=$(CURDIR)/constraints/ceb_$*.sdc CEB_REPORT=$(FLOW_REPORTS)/check_$*.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_$* > /dev/null; \
	  status=$$?; grep -s "^FAIL\|^flow check" $(FLOW_LOGS)/check_$*.log | head -40; \
	  cat $(FLOW_REPORTS)/check_$*.rpt; exit $$status

flow-early:
	signoff run signoff/ceb.toml --early $(FLOW_PLACED) --out build/ci/signoff -j $(FLOW_CORES)

flow-floorplan-check:
	openroad -python -exit scripts/check_floorplan.py $(FLOW_PLACED) $(FLOW_RESULTS)/1_synth.odb flow/config.mk

# the same targets on the final layout: utilization, macros, keep-outs, pin sides and order, layers
flow-layout-check:
	CEB_SCAN_CHECK=0 openroad -python -exit scripts/check_floorplan.py $(FLOW_FINAL) $(FLOW_RESULTS)/1_synth.odb flow/config.mk

# pictures are drawn under build/flow/pictures; runs-pictures copies those that exist into runs/
FLOW_PICTURES := $(FLOW_WORK)/pictures

flow-picture:
	mkdir -p $(FLOW_PICTURES)
	CEB_ODB=$(FLOW_PLACED) CEB_IMAGE=$(FLOW_PICTURES)/placement.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# the routed picture is cut to 32 colors, which keeps it near a tenth of its size
flow-layout-picture:
	mkdir -p $(FLOW_PICTURES)
	CEB_ODB=$(FLOW_FINAL) CEB_IMAGE=$(FLOW_PICTURES)/layout_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_picture.tcl
	convert $(FLOW_PICTURES)/layout_full.png -colors 32 PNG8:$(FLOW_PICTURES)/layout.png

# the routing congestion map of a variant's final report, cut to 32 colors
FLOW_PICTURE_VARIANT ?= eco2
flow-congestion-picture:
	mkdir -p $(FLOW_PICTURES)
	convert $(FLOW_WORK)/reports/ihp-sg13g2/ceb/$(FLOW_PICTURE_VARIANT)/final_congestion.webp.png -resize 480x -colors 32 PNG8:$(FLOW_PICTURES)/congestion.png

runs-pictures:
	@found=0; \
	for picture in placement layout congestion; do \
	  if [ -f $(FLOW_PICTURES)/$$picture.png ]; then cp $(FLOW_PICTURES)/$$picture.png runs/$$picture.png; echo "runs/$$picture.png"; found=1; fi; \
	done; \
	[ $$found -eq 1 ] || { echo "no picture in $(FLOW_PICTURES)"; exit 1; }

flow-ci:
	scripts/ci_flow.sh

# setup and hold of one layout on each source of parasitics of the flow, with the platform's wire
# values and with flow/set_rc.tcl, against the signoff command's parasitics of the same layout
CORRELATION_ROUTED ?= $(FLOW_RESULTS)/6_final.odb
CORRELATION_GLOBAL ?= $(FLOW_RESULTS)/5_1_grt.odb
CORRELATION_PARASITICS ?= $(CURDIR)/build/signoff/base/parasitics
CORRELATION_CORES ?= 4

flow-parasitics-correlation:
	scripts/parasitics_correlation.py --routed $(CORRELATION_ROUTED) --global-routed $(CORRELATION_GLOBAL) \
	  --parasitics $(CORRELATION_PARASITICS) --out $(CURDIR)/build/parasitics_correlation --cores $(CORRELATION_CORES)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# post-route repair as a flow variant (eco, then eco2 from eco), from a final database and the
# parasitics that the signoff command extracted from it at the slow and fast corners
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_PARASITICS ?= $(CURDIR)/build/signoff/$(ECO_FROM)/parasitics
ECO_INPUT := $(FLOW_WORK)/results/ihp-sg13g2/ceb/$(ECO_FROM)
FLOW_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ceb/$(ECO_VARIANT)
FLOW_ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ceb/$(ECO_VARIANT)

ECO_KEYED := $(ECO_INPUT)/6_final.odb $(ECO_INPUT)/6_1_fill.sdc \
  $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef

# a round is kept while its inputs' content is unchanged; the SPEF date line is left out of the key,
# because every extraction writes a new one
flow-eco:
	@for file in $(ECO_KEYED); do test -s $$file || { echo "flow-eco: $$file is missing or empty"; exit 1; }; done
	@{ echo "$(ECO_FROM) $(ECO_VARIANT) $(FLOW_CORES)"; \
	  for file in $(ECO_KEYED); do grep -a -v '^\*DATE ' $$file | sha256sum; done; \
	  cat $(FLOW_CONFIG) $(CURDIR)/flow/*.tcl | sha256sum; } | sha256sum | cut -d' ' -f1 > $(FLOW_WORK)/$(ECO_VARIANT).key.new
	@if [ -s $(FLOW_ECO_RESULTS)/6_final.odb ] && [ -s $(FLOW_ECO_RESULTS)/6_final.gds ] && [ -s $(FLOW_ECO_RESULTS)/6_final.v ] \
	  && cmp -s $(FLOW_WORK)/$(ECO_VARIANT).key.new $(FLOW_ECO_RESULTS)/eco.key; then \
	  echo "flow-eco: $(ECO_VARIANT) kept, its inputs are unchanged (key $$(cat $(FLOW_ECO_RESULTS)/eco.key))"; \
	else \
	  rm -f $(FLOW_ECO_RESULTS)/eco.key && mkdir -p $(FLOW_ECO_RESULTS) $(FLOW_ECO_REPORTS) && \
	  CEB_ECO_ODB=$(ECO_INPUT)/6_final.odb CEB_ECO_SDC=$(ECO_INPUT)/6_1_fill.sdc CEB_ECO_SETUP=1 \
	    CEB_ECO_SPEF_SLOW=$(ECO_PARASITICS)/slow_1p08V_125C.spef CEB_ECO_SPEF_FAST=$(ECO_PARASITICS)/fast_1p32V_m40C.spef \
	    CEB_ECO_OUT=$(FLOW_ECO_RESULTS) CEB_ECO_REPORTS=$(FLOW_ECO_REPORTS) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(ECO_VARIANT) && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds && \
	  mv $(FLOW_WORK)/$(ECO_VARIANT).key.new $(FLOW_ECO_RESULTS)/eco.key; \
	fi
