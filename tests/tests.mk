# Icarus Verilog checks, run from the project's root:
#   make crossing-check                   flush handshake and both FIFOs across the clocks
#   make xcheck                           no control output unknown after reset
#   make crossing-check CROSSING_RTL=DIR  either of them on another RTL folder
#   make crossing-check CROSSING_SDC=FILE CROSSING_RUNS=review  one run on other crossing constraints
#   make crossing-check-1.0               crossing check on the flush control of release 1.0, expected to fail
#   make xcheck XCHECK_RTL=DIR
#   make rate-latency                     record rate and accept latency measured on the RTL with Verilator

TESTS_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
CHECK_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 8
CHECK_TIMEOUT ?= 300

.PHONY: crossing-check crossing-runs crossing-check-1.0 xcheck rate-latency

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
# resets at their minimum length in 100 ps steps across a period of the
# other clock: rst_evt_n alone (+sweep=1), rst_link_n alone (+sweep=2), or
# both (+sweep=3, each first in turn, the second within 2 cycles of the
# first's clock). +sweep=4 asserts one reset and then the other in steps of
# a tenth of the slower period, across the whole flush of the first. Random runs apply resets alone and together, of random
# length, at random times and just after a flush. +skew=1 gives the
# flush-state bits the longest wire and the pointer bits the shortest.
# +stall=1 holds the link stalled through about half of the resets, which
# are then rst_evt_n alone. The review run fixes the wire delay of bit 0 at
# 8.6 ns and of bit 1 at 0.5 ns, each capped at its bound.
CROSSING_EVT_PERIOD := 8700
CROSSING_LINK_PERIOD := 8000
CROSSING_TIME := +time=3000000000
CROSSING_SHORT_TIME := +time=700000000
crossing.command := command
crossing.stall_1 := flush +seed=41 $(CROSSING_SHORT_TIME) +stall=1
crossing.stall_2 := flush +seed=42 $(CROSSING_SHORT_TIME) +stall=1 +evt_period=8700 +link_period=9461
crossing.review := flush +seed=51 $(CROSSING_SHORT_TIME) +wire_delay0=8600 +wire_delay1=500

# Period pairs, named by the ratio and the slower clock, as
# name:evt_period:link_period:seed. Neither clock runs above its specified
# frequency, and the ratio spans 1:4 to 4:1.
CROSSING_PAIRS := 1:8700:8700:100 \
	1.09evt:8700:8000:110 1.09link:8700:9461:120 \
	1.33evt:10640:8000:130 1.33link:8700:11571:140 \
	1.5evt:12000:8000:150 1.5link:8700:13050:160 \
	1.59evt:12720:8000:170 1.59link:8700:13833:180 \
	2evt:16000:8000:190 2link:8700:17400:200 \
	4evt:32000:8000:210 4link:8700:34800:220

define crossing_pair
crossing.sweep_evt.$(1) := flush +seed=$(4)1 +sweep=1 +evt_period=$(2) +link_period=$(3)
crossing.sweep_link.$(1) := flush +seed=$(4)2 +sweep=2 +evt_period=$(2) +link_period=$(3)
crossing.sweep_both.$(1) := flush +seed=$(4)3 +sweep=3 +evt_period=$(2) +link_period=$(3)
crossing.sweep_flush.$(1) := flush +seed=$(4)8 +sweep=4 +skew=1 +evt_period=$(2) +link_period=$(3)
crossing.sweep_evt_skew.$(1) := flush +seed=$(4)4 +sweep=1 +skew=1 +evt_period=$(2) +link_period=$(3)
crossing.sweep_link_skew.$(1) := flush +seed=$(4)5 +sweep=2 +skew=1 +evt_period=$(2) +link_period=$(3)
crossing.random.$(1) := flush +seed=$(4)6 $(CROSSING_TIME) +evt_period=$(2) +link_period=$(3)
crossing.skew.$(1) := flush +seed=$(4)7 $(CROSSING_TIME) +skew=1 +evt_period=$(2) +link_period=$(3)
CROSSING_PAIR_RUNS += sweep_evt.$(1) sweep_link.$(1) sweep_both.$(1) sweep_flush.$(1) \
	sweep_evt_skew.$(1) sweep_link_skew.$(1) random.$(1) skew.$(1)
endef

crossing_field = $(word $(2),$(subst :, ,$(1)))
$(foreach pair,$(CROSSING_PAIRS),$(eval $(call crossing_pair,$(call crossing_field,$(pair),1),$(call crossing_field,$(pair),2),$(call crossing_field,$(pair),3),$(call crossing_field,$(pair),4))))

# Jitter runs. +jitter=PERCENT lengthens each half period of both clocks by
# a random amount of up to PERCENT of the nominal half period, so every
# period lies between the pair's period and PERCENT above it. The periods
# only grow, because the pairs already run each clock at up to its specified
# frequency, and the crossing bounds stay those of the pair's periods. The
# bench counts reset lengths, sweeps, gaps and the flush limit in the longest
# period, and also prints the longest flush in nominal periods.
CROSSING_JITTER := 10
CROSSING_JITTER_PAIRS := 1:8700:8700:300 \
	1.5evt:12000:8000:310 1.5link:8700:13050:320 \
	4evt:32000:8000:330 4link:8700:34800:340

define crossing_jitter_pair
crossing.sweep_both_jitter.$(1) := flush +seed=$(4)3 +sweep=3 +jitter=$(CROSSING_JITTER) +evt_period=$(2) +link_period=$(3)
crossing.sweep_flush_jitter.$(1) := flush +seed=$(4)8 +sweep=4 +skew=1 +jitter=$(CROSSING_JITTER) +evt_period=$(2) +link_period=$(3)
crossing.random_jitter.$(1) := flush +seed=$(4)6 $(CROSSING_TIME) +jitter=$(CROSSING_JITTER) +evt_period=$(2) +link_period=$(3)
CROSSING_JITTER_RUNS += sweep_both_jitter.$(1) sweep_flush_jitter.$(1) random_jitter.$(1)
endef

$(foreach pair,$(CROSSING_JITTER_PAIRS),$(eval $(call crossing_jitter_pair,$(call crossing_field,$(pair),1),$(call crossing_field,$(pair),2),$(call crossing_field,$(pair),3),$(call crossing_field,$(pair),4))))
CROSSING_RUNS ?= command $(CROSSING_PAIR_RUNS) $(CROSSING_JITTER_RUNS) stall_1 stall_2 review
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

# The settle counters exist only in the flush control of release 1.0, so
# the bench gives them their random start only where the RTL has them.
$(CROSSING_BUILD)/flush.vvp: $(CROSSING_FLUSH_FILES)
	@defines=$$(grep -qw evt_settle $(CROSSING_RTL)/ceb_flush_control.sv && echo -DCROSSING_SETTLE); \
	iverilog -g2012 $$defines -o $@ -s ceb_flush_tb $^ > $(CROSSING_BUILD)/flush.build 2>&1 \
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
	printf '%-26s %s %4d s  %s\n' $* "$$verdict" $$seconds "$$result"; \
	grep '^ERROR' $@ | head -n 3; \
	[ "$$verdict" = PASS ]

# The flush handshake of release 1.0 waits a fixed 3 cycles after its own
# reset, which is too short once the other clock is much slower. This
# target runs the check on a copy of rtl/ with that flush control and
# The flush control of release 1.0 against the runs at ratios 1.5 and 1.59,
# under the crossing constraints with which its fault was recorded (the
# bound of one destination period, before a4a9923). The target succeeds only
# when the check fails and names the failing runs. With the committed bound
# of half the shorter period, a run of the whole list on that RTL failed at
# 4:1 only (runs, Crossing check).
CROSSING_RELEASE := 95a4fa8
CROSSING_RELEASE_SDC_COMMIT := bba86dd
CROSSING_RELEASE_RTL := $(CHECK_BUILD)/rtl_1.0
CROSSING_RELEASE_RUNS := $(filter %.1.5evt %.1.5link %.1.59evt %.1.59link,$(CROSSING_PAIR_RUNS))

crossing-check-1.0:
	@rm -rf $(CROSSING_RELEASE_RTL)
	@mkdir -p $(CROSSING_RELEASE_RTL)
	@cp -r rtl/. $(CROSSING_RELEASE_RTL)/
	@git show $(CROSSING_RELEASE):rtl/ceb_flush_control.sv > $(CROSSING_RELEASE_RTL)/ceb_flush_control.sv
	@git show $(CROSSING_RELEASE_SDC_COMMIT):constraints/ceb_crossings.sdc > $(CROSSING_RELEASE_RTL)/ceb_crossings.sdc
	@$(MAKE) -f $(TESTS_MK) --no-print-directory crossing-check CROSSING_RTL=$(CROSSING_RELEASE_RTL) \
		CROSSING_SDC=$(CROSSING_RELEASE_RTL)/ceb_crossings.sdc CROSSING_RUNS="$(CROSSING_RELEASE_RUNS)" \
		CROSSING_BUILD=$(CHECK_BUILD)/crossing_1.0 > $(CHECK_BUILD)/crossing_1.0.txt 2>&1; \
	status=$$?; \
	grep -v '^make' $(CHECK_BUILD)/crossing_1.0.txt; \
	failing=$$(grep -E '^[a-z_0-9.]+ +FAIL' $(CHECK_BUILD)/crossing_1.0.txt | awk '{print $$1}' | sort | tr '\n' ' '); \
	if [ $$status -eq 0 ]; then \
		echo "crossing-check-1.0 FAIL, the 1.0 handshake passed the check"; exit 1; \
	elif [ -z "$$failing" ]; then \
		echo "crossing-check-1.0 FAIL, the check failed without a failing run"; exit 1; \
	else \
		echo "crossing-check-1.0 PASS, the check fails on the 1.0 handshake as expected, failing runs: $$failing"; \
	fi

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

# record rate and accept latency

# Measurements, not a check against the throughput and latency figures. Case
# A offers a hit on every channel in every cycle at WINDOW 64 and counts the
# records and words on the link over RATE_CYCLES cycles after RATE_WARMUP.
# Case B sends eight hits in one cycle at WINDOW 0 and takes each decision's
# cycle from the matcher's S3 stage. A run fails only when it cannot measure:
# a time-out, a word it cannot classify, a read-back that disagrees, or no
# record or accepted event. RATE_PLUSARGS=+ready_low holds link_evt_ready
# low, which must fail every run.
RATE_BUILD ?= $(CHECK_BUILD)/rate
RATE_WARMUP ?= 2000
RATE_CYCLES ?= 3000
RATE_RUNS ?= default:A default:B 6:A
RATE_PLUSARGS ?=
RATE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RATE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RATE_MODELS := $(RATE_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(RATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/models/sg13g2_slgcp_1.v
RATE_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	-DFUNCTIONAL -DUNIT_DELAY= --top-module ceb_rate_tb -j 4 --timescale 1ns/1ps

$(RATE_BUILD)/depth_%/Vceb_rate_tb: $(RATE_FILES) $(RATE_MODELS) tests/rate/ceb_rate_tb.sv
	@mkdir -p $(@D)
	@verilator $(RATE_FLAGS) $(if $(filter default,$*),,+define+CEB_CANDIDATE_DEPTH=$*) --Mdir $(@D) -o Vceb_rate_tb \
		$(RATE_MODELS) $(RATE_FILES) tests/rate/ceb_rate_tb.sv > $(@D)/build.log 2>&1 \
		|| { tail -n 20 $(@D)/build.log; echo "rate-latency FAIL, bench build at depth $*"; exit 1; }

rate-latency: $(foreach depth,$(sort $(foreach run,$(RATE_RUNS),$(firstword $(subst :, ,$(run))))),$(RATE_BUILD)/depth_$(depth)/Vceb_rate_tb)
	@status=0; \
	: > $(RATE_BUILD)/rate_latency.txt; \
	for run in $(RATE_RUNS); do \
		depth=$${run%%:*}; case=$${run##*:}; \
		log=$(RATE_BUILD)/depth_$$depth/case_$$case.log; \
		timeout $(CHECK_TIMEOUT) $(RATE_BUILD)/depth_$$depth/Vceb_rate_tb +case=$$case \
			+warmup=$(RATE_WARMUP) +cycles=$(RATE_CYCLES) $(RATE_PLUSARGS) > $$log 2>&1; \
		code=$$?; \
		lines=$$(grep -E '^(rate|latency|count): ' $$log); \
		if [ $$code -ne 0 ] || [ -z "$$lines" ]; then \
			status=1; \
			echo "case $$case depth $$depth: FAIL, exit $$code, see $$log" >> $(RATE_BUILD)/rate_latency.txt; \
			grep -iE 'fatal|error' $$log | head -n 5 >> $(RATE_BUILD)/rate_latency.txt; \
		else \
			echo "$$lines" >> $(RATE_BUILD)/rate_latency.txt; \
		fi; \
	done; \
	cat $(RATE_BUILD)/rate_latency.txt; \
	[ $$status -eq 0 ]
