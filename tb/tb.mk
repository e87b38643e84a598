# Testbench builds and runs with Verilator, from the project's root:
#   make -f tb/tb.mk bench            every test on the planned candidate depth
#   make -f tb/tb.mk bench-depth2     the same at CANDIDATE_DEPTH 2
#   make -f tb/tb.mk bench-depth6     the same at CANDIDATE_DEPTH 6
#   make -f tb/tb.mk bench-all        all three
#   make -f tb/tb.mk run TEST=busy SEED=3 DEPTH=2
# A run is a test name, or test:seed.

TB_BUILD ?= build/tb
TB_THREADS ?= 4
# timebase idles through 2^23 clk_evt cycles, about 90 s, too long for the sign-off runs in design.json
TB_RUNS ?= workload directed busy busy:2 stall history reset_evt reset_link reset_min reset_min:2 restart restart:3 timebase
SEED ?= 1
DEPTH ?= default
EVT_PERIOD_NS ?= 8.70
ERROR_LIMIT ?= 1
EXTRA_FLAGS ?=

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES := tb/ceb_tb.sv
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODEL_FILES := $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(TB_BUILD)/models/clock_gate_cell.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--top-module ceb_tb -j $(TB_THREADS) --timescale 1ns/1ps --output-split 5000 $(EXTRA_FLAGS)

define depth_define
$(if $(filter default,$(1)),,+define+CEB_CANDIDATE_DEPTH=$(1))
endef

.PHONY: bench bench-depth2 bench-depth6 bench-all run cases

bench:
	@$(MAKE) -f tb/tb.mk --no-print-directory tests DEPTH=default

bench-depth2:
	@$(MAKE) -f tb/tb.mk --no-print-directory tests DEPTH=2

bench-depth6:
	@$(MAKE) -f tb/tb.mk --no-print-directory tests DEPTH=6

bench-all: bench bench-depth2 bench-depth6

# a functional model of the kit's clock gate, as sign-off takes it from the Liberty
$(TB_BUILD)/models/clock_gate_cell.sv:
	mkdir -p $(TB_BUILD)/models
	printf '%s\n' \
		'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
		'  logic enable;' \
		'  always_latch if (!CLK) enable = GATE | SCE;' \
		'  assign GCLK = CLK & enable;' \
		'endmodule' > $@

$(TB_BUILD)/depth_$(DEPTH)/Vceb_tb: $(RTL_FILES) $(TB_FILES) $(TB_BUILD)/models/clock_gate_cell.sv
	mkdir -p $(TB_BUILD)/depth_$(DEPTH)
	verilator $(VERILATOR_FLAGS) $(call depth_define,$(DEPTH)) \
		--Mdir $(TB_BUILD)/depth_$(DEPTH) -o Vceb_tb $(RTL_FILES) $(MODEL_FILES) $(TB_FILES) \
		> $(TB_BUILD)/depth_$(DEPTH)/build.log 2>&1 || (tail -40 $(TB_BUILD)/depth_$(DEPTH)/build.log; exit 1)

tests: $(TB_BUILD)/depth_$(DEPTH)/Vceb_tb
	@status=0; \
	for entry in $(TB_RUNS); do \
		test=$${entry%%:*}; seed=1; \
		case $$entry in *:*) seed=$${entry##*:};; esac; \
		log=$(TB_BUILD)/depth_$(DEPTH)/$$test.$$seed.log; \
		start=$$(date +%s.%N); \
		$(TB_BUILD)/depth_$(DEPTH)/Vceb_tb +test=$$test +seed=$$seed +verilator+error+limit+$(ERROR_LIMIT) \
			+period_ns=$(EVT_PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
		printf "depth %-7s %-11s seed %-3s %s %6.2f s\n" $(DEPTH) $$test $$seed $$verdict $$seconds; \
	done; \
	exit $$status

run: $(TB_BUILD)/depth_$(DEPTH)/Vceb_tb
	$(TB_BUILD)/depth_$(DEPTH)/Vceb_tb +test=$(TEST) +seed=$(SEED) +verilator+error+limit+$(ERROR_LIMIT) \
		+period_ns=$(EVT_PERIOD_NS)

cases:
	python3 tests/cases/generate.py
