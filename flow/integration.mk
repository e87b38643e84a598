INTEGRATION_BUILD ?= build
INTEGRATION_RUN ?=
INTEGRATION_WORK ?= build/integration
INTEGRATION_DOC ?= doc/integration.rst

.PHONY: integration-figures clock-power clock-insertion clock-leaf-nets tree-estimate

# figures of a signed-off run: its final database, signoff's parasitics and report, and the scan shift log
integration-figures:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures: name the run with INTEGRATION_RUN"; exit 1; }
	python3 flow/integration/figures.py --build $(INTEGRATION_BUILD) --run $(INTEGRATION_RUN) \
	  --work $(INTEGRATION_WORK)/$(INTEGRATION_RUN) --doc $(INTEGRATION_DOC)

# clock network power of a signed-off run by tree level, clock gate and route: its final database,
# signoff's power table, workload activity and parasitics
clock-power:
	@test -n "$(INTEGRATION_RUN)" || { echo "clock-power: name the run with INTEGRATION_RUN"; exit 1; }
	python3 flow/integration/clock_power.py $(INTEGRATION_BUILD) --run $(INTEGRATION_RUN) \
	  --work $(INTEGRATION_WORK)/$(INTEGRATION_RUN)/clock_power

# clock tree targets on the signoff command's final database and slow parasitics; limits in
# signoff/clock_tree.tcl
CLOCK_CHECK_BUILD ?= build
CLOCK_CHECK_WORK ?= build/checks/clock_tree
CLOCK_CHECK_THREADS ?= 2
CLOCK_CHECK_ODB ?= $(CLOCK_CHECK_BUILD)/signoff/ceb/layout/final.odb
CLOCK_CHECK_SPEF ?= $(CLOCK_CHECK_BUILD)/signoff/ceb/parasitics/slow_1p08V_125C.spef
CLOCK_CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# a session that stops before its verdict line, on an error or a crash, fails with a line of its own
define clock_check
	@mkdir -p $(CLOCK_CHECK_WORK)
	@CEB_LIBERTY="$(CLOCK_CHECK_LIBERTY)" CEB_ODB=$(CLOCK_CHECK_ODB) CEB_SPEF=$(CLOCK_CHECK_SPEF) \
	  CEB_SDC=constraints/ceb_func.sdc CEB_LIMITS=signoff/clock_tree.tcl \
	  openroad -no_init -threads $(CLOCK_CHECK_THREADS) -exit flow/integration/$(2) 2>&1 | tee $(CLOCK_CHECK_WORK)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && grep -q "^$(1) PASS" $(CLOCK_CHECK_WORK)/$(1).log; then exit 0; fi; \
	grep -q "^$(1) FAIL" $(CLOCK_CHECK_WORK)/$(1).log \
	  || echo "$(1) FAIL: openroad exit $$status before the verdict, see $(CLOCK_CHECK_WORK)/$(1).log"; \
	exit 1
endef

clock-insertion:
	$(call clock_check,clock-insertion,clock_insertion.tcl)

clock-leaf-nets:
	$(call clock_check,clock-leaf-nets,clock_leaves.tcl)

# clock tree figures of a database before routing, from placement estimates: register clock arrival
# at slow and the tree cells' power at typical with the activity of a signed-off run's workload
TREE_ODB ?= build/flow/results/ihp-sg13g2/ceb/base/4_1_cts.odb
TREE_RC ?= flow/set_rc.tcl
TREE_ACTIVITY ?= build/signoff/ceb/activity/activity.tcl
TREE_WORK ?= build/integration/tree_estimate

tree-estimate:
	@mkdir -p $(TREE_WORK)
	@for corner in slow typical; do \
	  TREE_CORNER=$$corner TREE_ODB=$(TREE_ODB) TREE_RC=$(TREE_RC) TREE_ACTIVITY=$(TREE_ACTIVITY) \
	    openroad -no_init -threads 2 -exit flow/integration/tree_estimate.tcl > $(TREE_WORK)/$$corner.log 2>&1 & \
	done; wait; \
	cat $(TREE_WORK)/slow.log $(TREE_WORK)/typical.log | grep -E "^(TREE|ARRIVAL|POWER)" | sort -u; \
	for line in "ARRIVAL clk_evt" "ARRIVAL clk_link" "POWER tree"; do \
	  grep -qh "^$$line" $(TREE_WORK)/slow.log $(TREE_WORK)/typical.log || { echo "tree-estimate: FAIL, no '$$line' line, see $(TREE_WORK)"; exit 1; }; \
	done
