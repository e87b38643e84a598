# SymbiYosys proof of the flush handshake and both FIFOs across the clocks:
#   make crossing-proof                            clear at fixed period pairs 1:1, 1.5:1 and 1:4, stale,
#                                                  order and bound at 1:1, and phase with free clocks
#   make crossing-proof CROSSING_PROOF_RTL=DIR     on another RTL folder
#   make crossing-proof CROSSING_PROOF_TASKS=...   other tasks of tests/formal/crossing.sby
#   make crossing-proof-free                       stale, order, bound and clear with free clocks
#   make crossing-proof-stop                       clear with a clock stopped during the other reset, which must fail
#   make crossing-proof-old                        the release 1.0 handshake, which must fail

FORMAL_MK := $(lastword $(MAKEFILE_LIST))
FORMAL_BUILD ?= build/formal
CROSSING_PROOF_RTL ?= rtl
CROSSING_PROOF_TASKS ?= phase fixed_clear_4_4 fixed_clear_6_4 fixed_clear_2_8 fixed_stale_4_4 fixed_order_4_4 fixed_bound_4_4
CROSSING_PROOF_THREADS ?= 3
CROSSING_PROOF_TIMEOUT ?= 3300
CROSSING_PROOF_BOUND ?= 28
CROSSING_PROOF_OLD_COMMIT ?= 95a4fa8
CROSSING_PROOF_OLD_EVT_PERIOD ?= 6
CROSSING_PROOF_OLD_LINK_PERIOD ?= 4
CROSSING_PROOF_STOP ?= -G EVT_PERIOD=4 -G LINK_PERIOD=4 -G CLOCK_STOP=2
CROSSING_PROOF_SOURCES := ceb_pkg.sv ceb_sync_formal.sv ceb_reset_sync.sv ceb_flush_control.sv ceb_link_fifo.sv \
	ceb_command_fifo.sv ceb_clock_gate.sv sg13g2_slgcp_1.v ceb_crossing_proof.sv

.PHONY: crossing-proof crossing-proof-free crossing-proof-stop crossing-proof-old crossing-proof-run

# Each task is one property group (tests/formal/crossing.sby). A task
# passes only on an unbounded PASS from abc pdr. A time-out, an error or a
# missing status is a failure. The run is stopped after
# CROSSING_PROOF_TIMEOUT seconds, so that the default run ends within an
# hour on 3 threads. The short tasks come first because SBY hands out its
# threads in task order, and a task still waiting at the time-out fails.
# The stop_ tasks run both clocks at a period of 4 steps, and each clock
# may stop while the other domain is in reset, until its reset
# synchronizer releases.
crossing-proof:
	@$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-run \
		CROSSING_PROOF_DIR=$(FORMAL_BUILD)/crossing CROSSING_PROOF_RUN_RTL=$(CROSSING_PROOF_RTL) \
		CROSSING_PROOF_RUN_TASKS="$(CROSSING_PROOF_TASKS)" CROSSING_PROOF_EXPECT=PASS

# Free clocks: periods may change from one cycle to the next within the
# ratio. The counterexamples found there need a period to change by a
# factor of 3 to 4 within a trace, which free-running clocks do not do.
crossing-proof-free:
	@$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-run \
		CROSSING_PROOF_DIR=$(FORMAL_BUILD)/crossing_free CROSSING_PROOF_RUN_RTL=$(CROSSING_PROOF_RTL) \
		CROSSING_PROOF_RUN_TASKS="stale order bound clear" CROSSING_PROOF_EXPECT=PASS

# A clock stopped during the other domain's reset, which the interface
# forbids; the target succeeds when clear fails with a trace.
crossing-proof-stop:
	@$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-run \
		CROSSING_PROOF_DIR=$(FORMAL_BUILD)/crossing_stop CROSSING_PROOF_RUN_RTL=$(CROSSING_PROOF_RTL) \
		CROSSING_PROOF_RUN_TASKS="stop_clear" CROSSING_PROOF_EXPECT=FAIL

# The 1.0 handshake is taken from git into the build folder, next to the
# other RTL files, and run at fixed clock periods of 6 and 4 solver steps
# (ratio 1.5). The target succeeds when at least one property fails with a
# counterexample trace.
crossing-proof-old:
	@rm -rf $(FORMAL_BUILD)/rtl_old
	@mkdir -p $(FORMAL_BUILD)/rtl_old/ihp
	@cp $(CROSSING_PROOF_RTL)/ceb_pkg.sv $(CROSSING_PROOF_RTL)/ceb_reset_sync.sv $(CROSSING_PROOF_RTL)/ceb_link_fifo.sv \
		$(CROSSING_PROOF_RTL)/ceb_command_fifo.sv $(FORMAL_BUILD)/rtl_old/
	@cp $(CROSSING_PROOF_RTL)/ihp/ceb_clock_gate.sv $(FORMAL_BUILD)/rtl_old/ihp/
	@git show $(CROSSING_PROOF_OLD_COMMIT):rtl/ceb_flush_control.sv > $(FORMAL_BUILD)/rtl_old/ceb_flush_control.sv
	@$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-run \
		CROSSING_PROOF_DIR=$(FORMAL_BUILD)/crossing_old CROSSING_PROOF_RUN_RTL=$(FORMAL_BUILD)/rtl_old \
		CROSSING_PROOF_RUN_TASKS="old_stale old_order old_bound old_clear" CROSSING_PROOF_EXPECT=FAIL

crossing-proof-run:
	@rm -rf $(CROSSING_PROOF_DIR)
	@mkdir -p $(CROSSING_PROOF_DIR)
	@sed -e "s|@RTL@|$(abspath $(CROSSING_PROOF_RUN_RTL))|g; s|@ROOT@|$(CURDIR)|g; s|@BOUND@|$(CROSSING_PROOF_BOUND)|g" \
		-e "s|@OLD_EVT_PERIOD@|$(CROSSING_PROOF_OLD_EVT_PERIOD)|g; s|@OLD_LINK_PERIOD@|$(CROSSING_PROOF_OLD_LINK_PERIOD)|g" \
		-e "s|@STOP@|$(CROSSING_PROOF_STOP)|g; s|@SOURCES@|$(CROSSING_PROOF_SOURCES)|g" tests/formal/crossing.sby > $(CROSSING_PROOF_DIR)/crossing.sby
	@echo "crossing-proof on $(CROSSING_PROOF_RUN_RTL), tasks $(CROSSING_PROOF_RUN_TASKS)"
	@start=$$(date +%s); \
	cd $(CROSSING_PROOF_DIR) && timeout -k 60 $(CROSSING_PROOF_TIMEOUT) sby -j $(CROSSING_PROOF_THREADS) -f crossing.sby \
		$(CROSSING_PROOF_RUN_TASKS) > sby.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	passed=0; failed=0; \
	for task in $(CROSSING_PROOF_RUN_TASKS); do \
		result=$$(cat crossing_$$task/status 2>/dev/null | cut -d' ' -f1); \
		summary=$$(grep -h "summary: engine_0" crossing_$$task/logfile.txt 2>/dev/null | grep returned | sed 's/.*summary: //'); \
		trace=$$(grep -h "counterexample trace:" crossing_$$task/logfile.txt 2>/dev/null | sed 's/.*trace: //'); \
		printf '%-12s %-8s %s %s\n' $$task "$${result:-NONE}" "$$summary" "$$trace"; \
		if [ "$$result" = PASS ]; then passed=$$((passed + 1)); fi; \
		if [ "$$result" = FAIL ] && [ -n "$$trace" ]; then failed=$$((failed + 1)); fi; \
	done; \
	tasks=$(words $(CROSSING_PROOF_RUN_TASKS)); \
	if [ $$status -eq 124 ]; then note=", time-out after $(CROSSING_PROOF_TIMEOUT) s"; fi; \
	if [ "$(CROSSING_PROOF_EXPECT)" = PASS ]; then \
		if [ $$passed -eq $$tasks ]; then verdict=PASS; else verdict=FAIL; fi; \
		echo "crossing-proof $$verdict, $$passed of $$tasks proven, $$seconds s$$note"; \
	else \
		if [ $$failed -gt 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
		echo "crossing-proof $$verdict, $$failed of $$tasks properties fail with a trace as expected, $$seconds s$$note"; \
	fi; \
	[ $$verdict = PASS ]

# Compositional proof of stale and order (tests/formal/crossing_parts.sby):
#   make crossing-proof-parts                      lemmas on the flush control, then stale and order of
#                                                  each FIFO with the flush control replaced by the lemmas
# The lemma tasks prove ceb_flush_lemmas on ceb_flush_control. The FIFO
# tasks assume the same module in its place, so their result stands only
# with every lemma task of the same period pair proven. Each task in
# CROSSING_PARTS_TASKS must end in an unbounded PASS of abc pdr, and each in
# CROSSING_PARTS_FAIL_TASKS (a weakened lemma, a lemma made too strong and a
# read that must be reachable) in a FAIL with a trace. These run first and
# on their own, because SBY replays a trace only once a thread is free.
# command_order_4_4 alone takes about 40 minutes of pdr, hence the limit.
CROSSING_PARTS_TASKS ?= lemmas_4_4 lemmas_6_4 lemmas_2_8 command_stale_4_4 command_stale_6_4 command_stale_2_8 \
	command_order_4_4 link_stale_4_4 command_order_6_4 command_order_2_8
CROSSING_PARTS_FAIL_TASKS ?= command_reach_4_4 link_reach_4_4 command_open2_4_4 lemmas_open4_4_4
CROSSING_PARTS_THREADS ?= 3
CROSSING_PARTS_TIMEOUT ?= 6000
CROSSING_PARTS_SOURCES := ceb_pkg.sv ceb_sync_formal.sv ceb_reset_sync.sv ceb_flush_control.sv ceb_link_fifo.sv \
	ceb_command_fifo.sv ceb_clock_gate.sv sg13g2_slgcp_1.v ceb_flush_lemmas.sv ceb_crossing_parts_proof.sv \
	ceb_crossing_parts.sv

.PHONY: crossing-proof-parts

crossing-proof-parts:
	@rm -rf $(FORMAL_BUILD)/crossing_parts
	@mkdir -p $(FORMAL_BUILD)/crossing_parts
	@sed -e "s|@RTL@|$(abspath $(CROSSING_PROOF_RTL))|g; s|@ROOT@|$(CURDIR)|g; s|@SOURCES@|$(CROSSING_PARTS_SOURCES)|g" \
		tests/formal/crossing_parts.sby > $(FORMAL_BUILD)/crossing_parts/crossing_parts.sby
	@echo "crossing-proof-parts on $(CROSSING_PROOF_RTL), tasks $(CROSSING_PARTS_TASKS), expected to fail $(CROSSING_PARTS_FAIL_TASKS)"
	@start=$$(date +%s); \
	cd $(FORMAL_BUILD)/crossing_parts && timeout -k 60 $(CROSSING_PARTS_TIMEOUT) sh -c \
		"sby -j $(CROSSING_PARTS_THREADS) -f crossing_parts.sby $(CROSSING_PARTS_FAIL_TASKS); \
		sby -j $(CROSSING_PARTS_THREADS) -f crossing_parts.sby $(CROSSING_PARTS_TASKS)" > sby.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	good=0; \
	for task in $(CROSSING_PARTS_TASKS) $(CROSSING_PARTS_FAIL_TASKS); do \
		result=$$(cat crossing_parts_$$task/status 2>/dev/null | cut -d' ' -f1); \
		time=$$(grep -h "summary: Elapsed clock time" crossing_parts_$$task/logfile.txt 2>/dev/null | sed 's/.*(\([0-9]*\))/\1 s/'); \
		trace=$$(grep -h "failed assertion" crossing_parts_$$task/logfile.txt 2>/dev/null | sed 's/.*assertion [^ ]* at //'); \
		case " $(CROSSING_PARTS_FAIL_TASKS) " in *" $$task "*) expect=FAIL ;; *) expect=PASS ;; esac; \
		printf '%-20s expect %-4s %-8s %-7s %s\n' $$task $$expect "$${result:-NONE}" "$$time" "$$trace"; \
		if [ $$expect = PASS ] && [ "$$result" = PASS ]; then good=$$((good + 1)); fi; \
		if [ $$expect = FAIL ] && [ "$$result" = FAIL ] && [ -n "$$trace" ]; then good=$$((good + 1)); fi; \
	done; \
	tasks=$(words $(CROSSING_PARTS_TASKS) $(CROSSING_PARTS_FAIL_TASKS)); \
	if [ $$status -eq 124 ]; then note=", time-out after $(CROSSING_PARTS_TIMEOUT) s"; fi; \
	if [ $$good -eq $$tasks ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "crossing-proof-parts $$verdict, $$good of $$tasks as expected, $$seconds s$$note"; \
	[ $$verdict = PASS ]
