# Layout checks on the final GDS, run from the project's root:
#   make gds-topmetal2                        no shape on TopMetal2, and TM2.bR measured
#   make gds-antenna                          the stricter antenna deck, judged by scripts/antenna_report.py
#   make gds-checks-cases                     both checks on the small layouts of tests/cases/gds_cases.py
#   make gds-topmetal2 CEB_GDS=FILE CEB_TOP=CELL

GDS_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CEB_GDS ?= build/flow/results/ihp-sg13g2/ceb/base/6_final.gds
CEB_TOP ?= ceb
GDS_CHECKS_BUILD ?= build/gds_checks
GDS_CHECKS_THREADS ?= 4
GDS_ANTENNA_TIMEOUT ?= 10800
PYTHON_EXE ?= python3

.PHONY: gds-topmetal2 gds-antenna gds-checks-cases

# TopMetal2

gds-topmetal2:
	@mkdir -p $(GDS_CHECKS_BUILD)
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(CEB_GDS) $(CEB_TOP) > $(GDS_CHECKS_BUILD)/$(CEB_TOP).topmetal2.log 2>&1; \
	status=$$?; \
	cat $(GDS_CHECKS_BUILD)/$(CEB_TOP).topmetal2.log; \
	echo "gds-topmetal2 on $(CEB_GDS), $$(( $$(date +%s) - start )) s"; \
	exit $$status

# stricter antenna deck

# The SRAM's LEF carries no antenna values, so nets into it pass check_antennas and can still
# break the rule in the GDS. The kit's antenna.drc lets most of them pass too, since it takes a
# net as protected once any diode joins it, even through a metal above the one being etched.
# The copy made here counts a diode only from the level at which it joins the net, and holds
# every other net to the limit without a diode.
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(GDS_CHECKS_BUILD)/antenna_strict.drc
ANTENNA_REPORT := $(GDS_CHECKS_BUILD)/$(CEB_TOP).antenna.lyrdb
ANTENNA_LOG := $(GDS_CHECKS_BUILD)/$(CEB_TOP).antenna.log

gds-antenna:
	@mkdir -p $(GDS_CHECKS_BUILD)
	@[ -f $(ANTENNA_KIT_DECKS)/antenna.drc ] || { echo "ERROR no kit deck $(ANTENNA_KIT_DECKS)/antenna.drc"; exit 1; }
	@[ -f $(CEB_GDS) ] || { echo "ERROR no GDS $(CEB_GDS)"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" \
		$(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_DECK)
	@for text in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var}) / area" \
		"script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
		[ "$$(grep -cF "$$text" $(ANTENNA_DECK))" = 1 ] \
			|| { echo "ERROR the stricter deck does not hold exactly one: $$text"; exit 1; }; \
	done; \
	! grep -qF "area(d) > 0.16 ? 1 : 0" $(ANTENNA_DECK) \
		|| { echo "ERROR the stricter deck still holds the kit's diode flag"; exit 1; }
	@rm -f $(ANTENNA_REPORT)
	@start=$$(date +%s); \
	timeout $(GDS_ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(CEB_GDS)) -rd topcell=$(CEB_TOP) \
		-rd report=$(abspath $(ANTENNA_REPORT)) -rd threads=$(GDS_CHECKS_THREADS) > $(ANTENNA_LOG) 2>&1; \
	status=$$?; \
	echo "antenna deck on $(CEB_GDS), exit $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { grep ERROR $(ANTENNA_LOG) | head -n 5; echo "ERROR antenna deck exit $$status (124 is the time-out), see $(ANTENNA_LOG)"; exit 1; }
	@$(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_REPORT) $(CEB_TOP)

# small layouts

# A case passes when its check reaches the verdict that the generator lists, by exit status
# and summary line, and for TopMetal2 finds the listed number of TM2.bR violations.
gds-checks-cases:
	@$(PYTHON_EXE) tests/cases/gds_cases.py $(GDS_CHECKS_BUILD)/cases
	@misses=0; \
	while read -r name check verdict violations; do \
		log=$(GDS_CHECKS_BUILD)/cases/$$name.$$check.out; \
		$(MAKE) -f $(GDS_CHECKS_MK) --no-print-directory gds-$$check GDS_CHECKS_BUILD=$(GDS_CHECKS_BUILD)/cases \
			CEB_GDS=$(GDS_CHECKS_BUILD)/cases/$$name.gds CEB_TOP=$$name < /dev/null > $$log 2>&1; \
		status=$$?; \
		summary=$$(grep -E '^(TOPMETAL2|ANTENNA) ' $$log | tail -n 1); \
		expected=$$(echo $$verdict | tr a-z A-Z); \
		result=ok; \
		if [ $$verdict = pass ] && [ $$status -ne 0 ]; then result=miss; fi; \
		if [ $$verdict = fail ] && [ $$status -eq 0 ]; then result=miss; fi; \
		echo "$$summary" | grep -q "^[A-Z0-9]* $$expected " || result=miss; \
		if [ $$violations != - ]; then echo "$$summary" | grep -q " tm2_br_violations=$$violations " || result=miss; fi; \
		[ $$result = ok ] || misses=$$((misses + 1)); \
		printf '%-4s %-26s expected %-4s exit %d  %s\n' $$result $$name $$verdict $$status "$$summary"; \
	done < $(GDS_CHECKS_BUILD)/cases/cases.txt; \
	echo "gds-checks-cases $$misses misses"; \
	[ $$misses -eq 0 ]
