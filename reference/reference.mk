REFERENCE_BUILD := build/reference
REFERENCE_THREADS ?= 3
REFERENCE_NETLIST := $(REFERENCE_BUILD)/ceb_sky130.v
REFERENCE_PERIOD_NS ?= 12.5
COMPARE_PERIOD_NS ?= 8.70
# the synthesized IHP netlist until the routed one exists
IHP_NETLIST ?= build/flow/results/ihp-sg13g2/ceb/base/1_2_yosys.v
REFERENCE_BENCH ?= tb/ceb_tb.sv
REFERENCE_BENCH_COPY := $(REFERENCE_BUILD)/bench_source/ceb_tb.sv

REFERENCE_ORFS_WORK := $(CURDIR)/$(REFERENCE_BUILD)/orfs
REFERENCE_ORFS_RESULTS := $(REFERENCE_ORFS_WORK)/results/sky130hd/ceb/base
REFERENCE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/reference/config.mk \
	WORK_HOME=$(REFERENCE_ORFS_WORK) NUM_CORES=$(REFERENCE_THREADS)

SKY130_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_MODELS := reference/sky130_flop_udps.v $(SKY130_HD)/verilog/primitives.v $(SKY130_HD)/verilog/sky130_fd_sc_hd.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SKY130_SRAM).v

IHP_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_CELL_MODELS := $(REFERENCE_BUILD)/models/sg13g2_cells.v
IHP_MODELS := $(IHP_CELL_MODELS) tests/models/sg13g2_slgcp_1.v \
	$(IHP_LIBS)/sg13g2_sram/verilog/$(IHP_SRAM).v \
	$(IHP_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# explicit X values, such as the SRAM's read data after its hold time, become values drawn at run time
REFERENCE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
	--top-module ceb_tb -j $(REFERENCE_THREADS) --timescale 1ns/1ps --output-split 5000
REFERENCE_RANDOM := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: reference-synth reference-bench reference-compare

# synthesis
reference-synth:
	mkdir -p $(REFERENCE_BUILD)/reports
	$(REFERENCE_ORFS) synth > $(REFERENCE_BUILD)/synth.log 2>&1 || (tail -40 $(REFERENCE_BUILD)/synth.log; exit 1)
	cp $(REFERENCE_ORFS_RESULTS)/1_2_yosys.v $(REFERENCE_NETLIST)
	python3 reference/cell_count.py $(REFERENCE_NETLIST) $(SKY130_HD)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
		--macro $(SKY130_SRAM) | tee $(REFERENCE_BUILD)/reports/cells.txt
	for corner in typical slow; do \
		REFERENCE_CORNER=$$corner REFERENCE_REPORTS=$(REFERENCE_BUILD)/reports REFERENCE_NETLIST=$(REFERENCE_NETLIST) \
			sta -no_init -exit -threads $(REFERENCE_THREADS) reference/timing.tcl \
			> $(REFERENCE_BUILD)/reports/timing_$$corner.log 2>&1 || exit 1; \
		grep "^worst\|^setup\|^hold\|^electrical\|^Error" $(REFERENCE_BUILD)/reports/timing_$$corner.log; \
		grep -q "^electrical $$corner" $(REFERENCE_BUILD)/reports/timing_$$corner.log || exit 1; \
	done

$(REFERENCE_NETLIST):
	$(MAKE) -f reference/reference.mk reference-synth

# gate-level benches, both built from one copy of the bench
$(REFERENCE_BENCH_COPY): $(REFERENCE_BENCH)
	mkdir -p $(dir $@)
	cp $< $@
	md5sum $@

$(REFERENCE_BUILD)/sky130/Vceb_tb: $(REFERENCE_NETLIST) $(REFERENCE_BENCH_COPY) reference/sky130_flop_udps.v
	mkdir -p $(REFERENCE_BUILD)/sky130
	$(REFERENCE_VERILATOR) --Mdir $(REFERENCE_BUILD)/sky130 -o Vceb_tb $(SKY130_MODELS) $(REFERENCE_NETLIST) $(REFERENCE_BENCH_COPY) \
		> $(REFERENCE_BUILD)/sky130/build.log 2>&1 || (tail -40 $(REFERENCE_BUILD)/sky130/build.log; exit 1)

# sign-off takes the cells from Liberty, and Yosys writes that Liberty's functions as Verilog;
# the clock gate has no function there and comes from its own model
$(IHP_CELL_MODELS):
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(IHP_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $@"
	! grep -q "^module sg13g2_slgcp_1" $@

$(REFERENCE_BUILD)/ihp/Vceb_tb: $(IHP_NETLIST) $(IHP_CELL_MODELS) $(REFERENCE_BENCH_COPY)
	mkdir -p $(REFERENCE_BUILD)/ihp
	cp $(IHP_NETLIST) $(REFERENCE_BUILD)/ihp/ceb_ihp.v
	md5sum $(IHP_NETLIST)
	$(REFERENCE_VERILATOR) --Mdir $(REFERENCE_BUILD)/ihp -o Vceb_tb $(IHP_MODELS) $(REFERENCE_BUILD)/ihp/ceb_ihp.v $(REFERENCE_BENCH_COPY) \
		> $(REFERENCE_BUILD)/ihp/build.log 2>&1 || (tail -40 $(REFERENCE_BUILD)/ihp/build.log; exit 1)

# every run on the sky130 netlist, then on the IHP netlist at the same period, whose cycle
# counts, word counts and worst latencies must be the same run by run
reference-bench: $(REFERENCE_BUILD)/sky130/Vceb_tb $(REFERENCE_BUILD)/ihp/Vceb_tb
	python3 reference/run_bench.py $(REFERENCE_BUILD)/sky130/Vceb_tb $(REFERENCE_BUILD)/bench/sky130 \
		--period-ns $(REFERENCE_PERIOD_NS) --jobs $(REFERENCE_THREADS) --plusargs "$(REFERENCE_RANDOM)"; \
	sky130=$$?; \
	python3 reference/run_bench.py $(REFERENCE_BUILD)/ihp/Vceb_tb $(REFERENCE_BUILD)/bench/ihp \
		--period-ns $(REFERENCE_PERIOD_NS) --jobs $(REFERENCE_THREADS) --plusargs "$(REFERENCE_RANDOM)" \
		--against $(REFERENCE_BUILD)/bench/sky130 && test $$sky130 = 0

# word streams of the workload, printed by the bench's +trace
reference-compare: $(REFERENCE_BUILD)/sky130/Vceb_tb $(REFERENCE_BUILD)/ihp/Vceb_tb
	python3 reference/run_bench.py $(REFERENCE_BUILD)/sky130/Vceb_tb $(REFERENCE_BUILD)/compare/sky130 \
		--period-ns $(COMPARE_PERIOD_NS) --only "+test=workload" --plusargs "+trace $(REFERENCE_RANDOM)"
	python3 reference/run_bench.py $(REFERENCE_BUILD)/ihp/Vceb_tb $(REFERENCE_BUILD)/compare/ihp \
		--period-ns $(COMPARE_PERIOD_NS) --only "+test=workload" --plusargs "+trace $(REFERENCE_RANDOM)"
	python3 reference/compare_streams.py $(REFERENCE_BUILD)/compare/sky130/test=workload.log \
		$(REFERENCE_BUILD)/compare/ihp/test=workload.log
