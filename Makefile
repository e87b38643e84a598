SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8

.PHONY: all lint check ci signoff clean

all: lint bench

-include tb/tb.mk
-include flow/flow.mk
-include reference/reference.mk
-include tests/tests.mk
-include tests/formal/formal.mk
-include tests/gate/gate.mk
-include flow/gds_checks.mk
-include flow/handoff.mk
-include flow/integration.mk

SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  +define+FUNCTIONAL tb/lint.vlt $(SRAM_MODEL) tests/models/sg13g2_slgcp_1.v $(RTL_FILES) --top-module ceb

ci:
	scripts/ci.sh

# full rebuild to GDS, then the signoff command and the project's own checks
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

check:
	signoff run signoff/ceb.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/check

clean:
	rm -rf $(BUILD)/*
