# Icarus Verilog checks, run from the project's root:
#   make crossing-check                   flush handshake and both FIFOs across the clocks
#   make xcheck                           no control output unknown after reset
#   make crossing-check CROSSING_RTL=DIR  either of them on another RTL folder
#   make crossing-check CROSSING_SDC=FILE CROSSING_RUNS=review  one run on other crossing constraints
#   make xcheck XCHECK_RTL=DIR

TESTS_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
CHECK_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 300

.PHONY: crossing-check crossing-runs xcheck

# crossing check

# The flush bench takes tests/crossing/ceb_sync_model.sv in place of the
# RTL's ceb_sync, so every synchronized bit gets its own random wire delay.
# Each synchronizer's delay bound is read from the set_max_delay on its first
# stage in CROSSING_SDC, at the run's clock periods.
CROSSING_RTL ?= rtl
CROSSING_SDC ?= constraints/ceb_crossings.sdc
CROSSING_BUILD ?= $(CHECK_BUILD)/crossing
CROSSING_COMMON := $(CROSSING_RTL)/ceb_pkg.sv $(CROSSING_RTL)/ihp/ceb_clock_gate.sv tests/models/sg13g2_slgcp_1.v
CROSSING_FLUSH_FILES := $(CROSSING_COMMON) tests/crossing/ceb_sync_model.sv \
	$(addprefix $(CROSSING_RTL)/,ceb_reset_sync.sv ceb_flush_control.sv ceb_link_fifo.sv ceb_command_fifo.sv ceb_ingress.sv) \
	tests/crossing/ceb_flush_tb.sv
CROSSING_COMMAND_FILES := $(CROSSING_COMMON) $(CROSSING_RTL)/ceb_command.sv $(CROSSING_RTL)/ceb_registers.sv \
	tests/crossing/ceb_command_tb.sv

# Each run is a bench and its plusargs, with periods in ps. A sweep asserts
# one reset alone at its minimum length in 100 ps steps across a period of
# the other clock (1 rst_evt_n, 2 rst_link_n). Random runs apply resets
# alone and together, of random length, at random times and just after a
# flush. +skew=1 lets pointer bits arrive up to the bound before the flush
# phase bits. +stall=1 holds the link stalled through about half of the
# resets, which are then rst_evt_n alone. The review run fixes the wire delay of bit 0
# at 8.6 ns and of bit 1 at 0.5 ns, each capped at its bound. The period
# pairs stay within a ratio of 1.3 either way.
CROSSING_EVT_PERIOD := 8700
CROSSING_LINK_PERIOD := 8000
CROSSING_SLOW_EVT := +evt_period=10400 +link_period=8000
CROSSING_SLOW_LINK := +evt_period=8000 +link_period=10400
CROSSING_TIME := +time=1500000000
CROSSING_SHORT_TIME := +time=700000000
crossing.command := command
crossing.sweep_evt := flush +seed=11 +sweep=1
crossing.sweep_link := flush +seed=12 +sweep=2
crossing.sweep_evt_skew := flush +seed=13 +sweep=1 +skew=1
crossing.sweep_link_skew := flush +seed=14 +sweep=2 +skew=1
crossing.sweep_evt_slow_evt := flush +seed=15 +sweep=1 +skew=1 $(CROSSING_SLOW_EVT)
crossing.sweep_link_slow_evt := flush +seed=16 +sweep=2 +skew=1 $(CROSSING_SLOW_EVT)
crossing.sweep_evt_slow_link := flush +seed=17 +sweep=1 +skew=1 $(CROSSING_SLOW_LINK)
crossing.sweep_link_slow_link := flush +seed=18 +sweep=2 +skew=1 $(CROSSING_SLOW_LINK)
crossing.random_1 := flush +seed=21 $(CROSSING_TIME)
crossing.random_2 := flush +seed=22 $(CROSSING_TIME) +evt_period=8000 +link_period=8700
crossing.random_3 := flush +seed=23 $(CROSSING_TIME) +evt_period=7919 +link_period=9137
crossing.random_4 := flush +seed=24 $(CROSSING_TIME) +evt_period=9137 +link_period=7919
crossing.random_5 := flush +seed=25 $(CROSSING_TIME) $(CROSSING_SLOW_EVT)
crossing.random_6 := flush +seed=26 $(CROSSING_TIME) $(CROSSING_SLOW_LINK)
crossing.skew_1 := flush +seed=31 $(CROSSING_TIME) +skew=1
crossing.skew_2 := flush +seed=32 $(CROSSING_TIME) +skew=1 +evt_period=8000 +link_period=8700
crossing.skew_3 := flush +seed=33 $(CROSSING_TIME) +skew=1 +evt_period=7919 +link_period=9137
crossing.skew_4 := flush +seed=34 $(CROSSING_TIME) +skew=1 +evt_period=9137 +link_period=7919
crossing.skew_5 := flush +seed=35 $(CROSSING_TIME) +skew=1 $(CROSSING_SLOW_EVT)
crossing.skew_6 := flush +seed=36 $(CROSSING_TIME) +skew=1 $(CROSSING_SLOW_LINK)
crossing.stall_1 := flush +seed=41 $(CROSSING_SHORT_TIME) +stall=1
crossing.stall_2 := flush +seed=42 $(CROSSING_SHORT_TIME) +stall=1 +evt_period=8000 +link_period=8700
crossing.review := flush +seed=51 $(CROSSING_SHORT_TIME) +wire_delay0=8600 +wire_delay1=500
CROSSING_RUNS ?= command \
	sweep_evt sweep_link sweep_evt_skew sweep_link_skew \
	sweep_evt_slow_evt sweep_link_slow_evt sweep_evt_slow_link sweep_link_slow_link \
	random_1 random_2 random_3 random_4 random_5 random_6 \
	skew_1 skew_2 skew_3 skew_4 skew_5 skew_6 \
	stall_1 stall_2 review
CROSSING_LOGS := $(patsubst %,$(CROSSING_BUILD)/%.log,$(CROSSING_RUNS))

crossing-check:
	@rm -rf $(CROSSING_BUILD)
	@mkdir -p $(CROSSING_BUILD)
	@echo "crossing-check on $(CROSSING_RTL) with $(CROSSING_SDC)"
	@start=$$(date +%s); \
	$(MAKE) -f $(TESTS_MK) --no-print-directory -k -j $(CHECK_THREADS) crossing-runs; \
	status=$$?; \
	logs=$$(ls $(CROSSING_BUILD)/*.log 2>/dev/null | wc -l); \
	if [ $$logs -ne $(words $(CROSSING_LOGS)) ]; then status=1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "crossing-check $$verdict, $$logs of $(words $(CROSSING_LOGS)) runs finished, $$seconds s"; \
	[ $$status -eq 0 ]

crossing-runs: $(CROSSING_LOGS)

$(CROSSING_BUILD)/flush.vvp: $(CROSSING_FLUSH_FILES)
	@iverilog -g2012 -o $@ -s ceb_flush_tb $^ > $(CROSSING_BUILD)/flush.build 2>&1 \
		|| { cat $(CROSSING_BUILD)/flush.build; echo "FAIL flush bench build"; exit 1; }

$(CROSSING_BUILD)/command.vvp: $(CROSSING_COMMAND_FILES)
	@iverilog -g2012 -o $@ -s ceb_command_tb $^ > $(CROSSING_BUILD)/command.build 2>&1 \
		|| { cat $(CROSSING_BUILD)/command.build; echo "FAIL command bench build"; exit 1; }

# A run fails on a bound that can't be read from CROSSING_SDC, a non-zero
# exit, a time-out, any ERROR line, or a missing or non-zero RESULT line.
$(CROSSING_BUILD)/%.log: $(CROSSING_BUILD)/flush.vvp $(CROSSING_BUILD)/command.vvp
	@start=$$(date +%s); \
	arguments="$(wordlist 2,$(words $(crossing.$*)),$(crossing.$*))"; \
	evt=$$(echo "$$arguments" | sed -n 's/.*+evt_period=\([0-9]*\).*/\1/p'); \
	link=$$(echo "$$arguments" | sed -n 's/.*+link_period=\([0-9]*\).*/\1/p'); \
	evt=$${evt:-$(CROSSING_EVT_PERIOD)}; \
	link=$${link:-$(CROSSING_LINK_PERIOD)}; \
	bounds=$$(tclsh tests/crossing/crossing_bounds.tcl $(CROSSING_SDC) $$evt $$link) \
		|| { echo "$*: FAIL, no crossing bounds from $(CROSSING_SDC)"; exit 1; }; \
	echo "bounds $$bounds" | tr '\n' ' ' > $@.part; \
	echo >> $@.part; \
	timeout $(CHECK_TIMEOUT) vvp -n $(CROSSING_BUILD)/$(firstword $(crossing.$*)).vvp \
		+evt_period=$$evt +link_period=$$link $$arguments $$bounds >> $@.part 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(grep '^RESULT' $@.part | tail -n 1); \
	if [ $$status -ne 0 ]; then verdict="FAIL exit $$status"; \
	elif grep -q '^ERROR' $@.part; then verdict=FAIL; \
	elif [ -z "$$result" ]; then verdict="FAIL no RESULT line"; \
	elif ! echo "$$result" | grep -Eq ' errors=0( |$$)'; then verdict=FAIL; \
	else verdict=PASS; fi; \
	mv $@.part $@; \
	printf '%-22s %s %4d s  %s\n' $* "$$verdict" $$seconds "$$result"; \
	grep '^ERROR' $@ | head -n 3; \
	[ "$$verdict" = PASS ]

# four-state check

# Icarus cannot elaborate the RTL's writes to multi-dimensional packed
# arrays at a variable index, so Yosys with the slang front end elaborates
# the RTL into one Verilog module first. Only proc runs on it, and the SRAM
# and clock-gate cells stay as instances of their simulation models.
XCHECK_RTL ?= rtl
XCHECK_BUILD ?= $(CHECK_BUILD)/xcheck
XCHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_MODELS := $(XCHECK_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tests/models/sg13g2_slgcp_1.v
XCHECK_FILES := $(patsubst rtl/%,$(XCHECK_RTL)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

xcheck:
	@rm -rf $(XCHECK_BUILD)
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck on $(XCHECK_RTL)"
	@start=$$(date +%s); \
	for file in $(XCHECK_MODELS) $(XCHECK_FILES); do \
		[ -f $$file ] || { echo "xcheck FAIL, $$file is missing"; exit 1; }; \
	done; \
	yosys -q -m slang -l $(XCHECK_BUILD)/elaborate.log -p "read_verilog -lib -DFUNCTIONAL $(word 1,$(XCHECK_MODELS)); \
		read_verilog -lib -sv tests/models/sg13g2_slgcp_1.v; read_slang --top ceb $(XCHECK_FILES); \
		hierarchy -top ceb; proc; write_verilog -noattr $(XCHECK_BUILD)/ceb_elaborated.v" > /dev/null 2>&1 \
		|| { tail -n 20 $(XCHECK_BUILD)/elaborate.log; echo "xcheck FAIL, elaboration"; exit 1; }; \
	iverilog -g2012 -DFUNCTIONAL -o $(XCHECK_BUILD)/xcheck.vvp -s ceb_xcheck_tb $(XCHECK_MODELS) \
		$(XCHECK_BUILD)/ceb_elaborated.v tests/xcheck/ceb_xcheck_tb.sv > $(XCHECK_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(XCHECK_BUILD)/build.log; echo "xcheck FAIL, bench build"; exit 1; }; \
	timeout $(CHECK_TIMEOUT) vvp -n $(XCHECK_BUILD)/xcheck.vvp > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(grep '^RESULT' $(XCHECK_BUILD)/xcheck.log | tail -n 1); \
	grep '^ERROR' $(XCHECK_BUILD)/xcheck.log | head -n 5; \
	if [ $$status -ne 0 ]; then verdict="FAIL exit $$status"; \
	elif grep -q '^ERROR' $(XCHECK_BUILD)/xcheck.log; then verdict=FAIL; \
	elif [ -z "$$result" ]; then verdict="FAIL no RESULT line"; \
	elif ! echo "$$result" | grep -Eq ' errors=0( |$$)'; then verdict=FAIL; \
	else verdict=PASS; fi; \
	echo "$$result"; \
	echo "xcheck $$verdict, $$seconds s"; \
	[ "$$verdict" = PASS ]
