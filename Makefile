SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8

.PHONY: all lint bench check ci clean

all: lint bench

-include tb/tb.mk
-include flow/flow.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	  tests/models/sg13g2_slgcp_1.v $(RTL_FILES) --top-module ceb

check:
	signoff run signoff/ceb.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/check

clean:
	rm -rf $(BUILD)/*
