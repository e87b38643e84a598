GATE_NETLIST ?= build/flow/results/ihp-sg13g2/ceb/base/6_final.v
GATE_BUILD ?= build/gate
GATE_TIMEOUT ?= 600

GATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS := $(GATE_BUILD)/models/sg13g2_stdcell.v $(GATE_CELLS)/sg13g2_udp.v \
	$(GATE_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(GATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_INPUTS := $(GATE_NETLIST) $(GATE_CELLS)/sg13g2_stdcell.v $(wordlist 2,4,$(GATE_MODELS)) \
	tests/gate/scan_chains.py tests/gate/ceb_scan_tb.sv tests/gate/ceb_reset_tb.sv

.PHONY: scan-shift reset-xcheck gate-netlist

# tools, inputs and cell models
# Icarus runs both checks because they must see X and Z at the ports, which a
# two-state simulator cannot show. Icarus 12 leaves the delayed signals of the
# kit's timing checks undriven. With zero delay a register behind more clock
# buffers than the one feeding it takes that register's new value, so the copy
# of the kit's models in the build folder puts 0.1 ns on every register output.
define gate_prepare
for tool in python3 iverilog vvp timeout; do \
	command -v $$tool > /dev/null || { echo "$(1) FAIL, $$tool is missing"; exit 1; }; \
done; \
iverilog -V 2>&1 | head -n 1 | grep -Eq 'version (1[3-9]|[2-9][0-9])\.' \
	|| { echo "$(1) FAIL, the kit's cell models need Icarus 13 or newer"; exit 1; }; \
for file in $(GATE_INPUTS); do \
	[ -f $$file ] || { echo "$(1) FAIL, $$file is missing"; exit 1; }; \
done; \
mkdir -p $(GATE_BUILD)/models; \
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $(GATE_CELLS)/sg13g2_stdcell.v > $(GATE_BUILD)/models/sg13g2_stdcell.v; \
grep -q 'buf #0.1 (Q' $(GATE_BUILD)/models/sg13g2_stdcell.v || { echo "$(1) FAIL, no register output delay in the cell models"; exit 1; }
endef

# verdict from the exit status, the ERROR lines and the RESULT line
define gate_verdict
result=$$(grep '^RESULT' $(1) | tail -n 1); \
grep '^ERROR' $(1) | head -n 20; \
if [ $$status -ne 0 ]; then verdict="FAIL, exit $$status"; \
elif grep -q '^ERROR' $(1); then verdict=FAIL; \
elif [ -z "$$result" ]; then verdict="FAIL, no RESULT line"; \
elif ! echo "$$result" | grep -Eq ' errors=0( |$$)'; then verdict=FAIL; \
else verdict=PASS; fi
endef

# shift through every scan chain
scan-shift:
	@rm -rf $(GATE_BUILD)/scan
	@mkdir -p $(GATE_BUILD)/scan
	@echo "scan-shift on $(GATE_NETLIST)"
	@start=$$(date +%s); \
	$(call gate_prepare,scan-shift); \
	python3 tests/gate/scan_chains.py $(GATE_NETLIST) $(GATE_BUILD)/scan/chains.txt > $(GATE_BUILD)/scan/chains.log 2>&1; \
	status=$$?; \
	cat $(GATE_BUILD)/scan/chains.log; \
	[ $$status -eq 0 ] || { echo "scan-shift FAIL, chain trace"; exit 1; }; \
	iverilog -g2012 -DFUNCTIONAL -o $(GATE_BUILD)/scan/scan.vvp -s ceb_scan_tb $(GATE_MODELS) \
		$(GATE_NETLIST) tests/gate/ceb_scan_tb.sv > $(GATE_BUILD)/scan/build.log 2>&1 \
		|| { grep -v 'sorry: ifnone' $(GATE_BUILD)/scan/build.log | tail -n 20; echo "scan-shift FAIL, bench build"; exit 1; }; \
	timeout $(GATE_TIMEOUT) vvp -n $(GATE_BUILD)/scan/scan.vvp +chains=$(GATE_BUILD)/scan/chains.txt \
		> $(GATE_BUILD)/scan/scan.log 2>&1; \
	status=$$?; \
	grep '^chain' $(GATE_BUILD)/scan/scan.log; \
	$(call gate_verdict,$(GATE_BUILD)/scan/scan.log); \
	lengths=$$(awk '{printf " %s", $$2}' $(GATE_BUILD)/scan/chains.txt); \
	echo "scan-shift $$verdict, $${result#RESULT }, chain lengths$$lengths, $$(( $$(date +%s) - start )) s"; \
	[ "$$verdict" = PASS ]

# no control output unknown after reset
reset-xcheck:
	@rm -rf $(GATE_BUILD)/reset
	@mkdir -p $(GATE_BUILD)/reset
	@echo "reset-xcheck on $(GATE_NETLIST)"
	@start=$$(date +%s); \
	$(call gate_prepare,reset-xcheck); \
	iverilog -g2012 -DFUNCTIONAL -o $(GATE_BUILD)/reset/reset.vvp -s ceb_reset_tb $(GATE_MODELS) \
		$(GATE_NETLIST) tests/gate/ceb_reset_tb.sv > $(GATE_BUILD)/reset/build.log 2>&1 \
		|| { grep -v 'sorry: ifnone' $(GATE_BUILD)/reset/build.log | tail -n 20; echo "reset-xcheck FAIL, bench build"; exit 1; }; \
	timeout $(GATE_TIMEOUT) vvp -n $(GATE_BUILD)/reset/reset.vvp > $(GATE_BUILD)/reset/reset.log 2>&1; \
	status=$$?; \
	grep -v '^ERROR\|^RESULT\|finish called' $(GATE_BUILD)/reset/reset.log; \
	$(call gate_verdict,$(GATE_BUILD)/reset/reset.log); \
	echo "reset-xcheck $$verdict, $${result#RESULT }, $$(( $$(date +%s) - start )) s"; \
	[ "$$verdict" = PASS ]

# a netlist without physical-only cells from a routed database, GATE_ODB=FILE
gate-netlist:
	@[ -f "$(GATE_ODB)" ] || { echo "gate-netlist FAIL, database '$(GATE_ODB)' is missing"; exit 1; }
	@mkdir -p $(GATE_BUILD)/netlist
	@GATE_ODB=$(GATE_ODB) GATE_OUTPUT=$(GATE_BUILD)/netlist/$(basename $(notdir $(GATE_ODB))).v \
		openroad -no_init -exit tests/gate/write_netlist.tcl > $(GATE_BUILD)/netlist/write.log 2>&1 \
		|| { tail -n 20 $(GATE_BUILD)/netlist/write.log; echo "gate-netlist FAIL"; exit 1; }
	@echo "gate-netlist wrote $(GATE_BUILD)/netlist/$(basename $(notdir $(GATE_ODB))).v"
