# SymbiYosys proof of the flush handshake and both FIFOs across the clocks:
#   make crossing-proof                            the whole proof: phase with free clocks and clear at the fixed
#                                                  period pairs on the whole model (crossing-proof-whole), then
#                                                  lemmas, bound, stale and order on the parts (crossing-proof-parts)
#   make crossing-proof-whole                      phase and clear on the whole model
#   make crossing-proof-parts                      lemmas on the flush control, the bound on the flush control
#                                                  with the lemmas, stale and order of each FIFO with the lemmas
#                                                  in place of the flush control
#   make crossing-proof CROSSING_PROOF_RTL=DIR     on another RTL folder
#   make crossing-proof-whole CROSSING_PROOF_TASKS=...   other tasks of tests/formal/crossing.sby
#   make crossing-proof-free                       stale, order, bound and clear with free clocks
#   make crossing-proof-stop                       clear with a clock stopped during the other reset, which must fail
#   make crossing-proof-old                        the release 1.0 handshake, which must fail

FORMAL_MK := $(lastword $(MAKEFILE_LIST))
FORMAL_BUILD ?= build/formal
CROSSING_PROOF_RTL ?= rtl
CROSSING_PROOF_TASKS ?= phase fixed_clear_6_4 fixed_clear_4_4 fixed_clear_2_8
CROSSING_PROOF_THREADS ?= 3
CROSSING_PROOF_TIMEOUT ?= 900
CROSSING_PROOF_BOUND ?= 28
CROSSING_PROOF_NAME ?= crossing-proof
CROSSING_PROOF_OLD_COMMIT ?= 95a4fa8
CROSSING_PROOF_OLD_EVT_PERIOD ?= 6
CROSSING_PROOF_OLD_LINK_PERIOD ?= 4
CROSSING_PROOF_STOP ?= -G EVT_PERIOD=4 -G LINK_PERIOD=4 -G CLOCK_STOP=2
CROSSING_PROOF_SOURCES := ceb_pkg.sv ceb_sync_formal.sv ceb_reset_sync.sv ceb_flush_control.sv ceb_link_fifo.sv \
	ceb_command_fifo.sv ceb_clock_gate.sv sg13g2_slgcp_1.v ceb_crossing_proof.sv

.PHONY: crossing-proof crossing-proof-whole crossing-proof-free crossing-proof-stop crossing-proof-old crossing-proof-run

# The whole proof passes only when both of its parts pass; the second runs
# even when the first has failed, so that one run shows every result.
crossing-proof:
	@whole=PASS; parts=PASS; \
	$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-whole || whole=FAIL; \
	$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-parts || parts=FAIL; \
	if [ $$whole = PASS ] && [ $$parts = PASS ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "crossing-proof $$verdict: whole model $$whole, parts $$parts"; \
	[ $$verdict = PASS ]

# Each task is one property group (tests/formal/crossing.sby). A task
# passes only on an unbounded PASS from abc pdr. A time-out, an error or a
# missing status is a failure. The run is stopped after
# CROSSING_PROOF_TIMEOUT seconds. The longest task comes first because SBY
# hands out its threads in task order, and a task still waiting at the
# time-out fails. The stop_ tasks run both clocks at a period of 4 steps,
# and each clock may stop while the other domain is in reset, until its
# reset synchronizer releases.
crossing-proof-whole:
	@$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-run \
		CROSSING_PROOF_DIR=$(FORMAL_BUILD)/crossing CROSSING_PROOF_RUN_RTL=$(CROSSING_PROOF_RTL) \
		CROSSING_PROOF_RUN_TASKS="$(CROSSING_PROOF_TASKS)" CROSSING_PROOF_EXPECT=PASS CROSSING_PROOF_NAME=crossing-proof-whole

# Free clocks: periods may change from one cycle to the next within the
# ratio. The counterexamples found there need a period to change by a
# factor of 3 to 4 within a trace, which free-running clocks do not do.
crossing-proof-free:
	@$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-run \
		CROSSING_PROOF_DIR=$(FORMAL_BUILD)/crossing_free CROSSING_PROOF_RUN_RTL=$(CROSSING_PROOF_RTL) \
		CROSSING_PROOF_RUN_TASKS="stale order bound clear" CROSSING_PROOF_EXPECT=PASS CROSSING_PROOF_NAME=crossing-proof-free

# A clock stopped during the other domain's reset, which the interface
# forbids; the target succeeds when clear fails with a trace.
crossing-proof-stop:
	@$(MAKE) -f $(FORMAL_MK) --no-print-directory crossing-proof-run \
		CROSSING_PROOF_DIR=$(FORMAL_BUILD)/crossing_stop CROSSING_PROOF_RUN_RTL=$(CROSSING_PROOF_RTL) \
		CROSSING_PROOF_RUN_TASKS="stop_clear" CROSSING_PROOF_EXPECT=FAIL CROSSING_PROOF_NAME=crossing-proof-stop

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
		CROSSING_PROOF_RUN_TASKS="old_stale old_order old_bound old_clear" CROSSING_PROOF_EXPECT=FAIL CROSSING_PROOF_NAME=crossing-proof-old

crossing-proof-run:
	@rm -rf $(CROSSING_PROOF_DIR)
	@mkdir -p $(CROSSING_PROOF_DIR)
	@sed -e "s|@RTL@|$(abspath $(CROSSING_PROOF_RUN_RTL))|g; s|@ROOT@|$(CURDIR)|g; s|@BOUND@|$(CROSSING_PROOF_BOUND)|g" \
		-e "s|@OLD_EVT_PERIOD@|$(CROSSING_PROOF_OLD_EVT_PERIOD)|g; s|@OLD_LINK_PERIOD@|$(CROSSING_PROOF_OLD_LINK_PERIOD)|g" \
		-e "s|@STOP@|$(CROSSING_PROOF_STOP)|g; s|@SOURCES@|$(CROSSING_PROOF_SOURCES)|g" tests/formal/crossing.sby > $(CROSSING_PROOF_DIR)/crossing.sby
	@echo "$(CROSSING_PROOF_NAME) on $(CROSSING_PROOF_RUN_RTL), tasks $(CROSSING_PROOF_RUN_TASKS)"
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
		echo "$(CROSSING_PROOF_NAME) $$verdict, $$passed of $$tasks proven, $$seconds s$$note"; \
	else \
		if [ $$failed -gt 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$(CROSSING_PROOF_NAME) $$verdict, $$failed of $$tasks properties fail with a trace as expected, $$seconds s$$note"; \
	fi; \
	[ $$verdict = PASS ]

# Compositional proof (tests/formal/crossing_parts.sby), at each period pair
# of CROSSING_PARTS_PAIRS (clk_evt and clk_link periods in solver steps):
#   lemmas_P        twelve lemmas on ceb_flush_control
#   bound_P         the flush bound on ceb_flush_control, with the lemmas
#   command_stale_P, command_order_P
#                   the command FIFO with the lemmas in place of the flush
#                   control
#   link_pointers_P the pointer distance of the link FIFO while neither
#                   side is in flush, with the lemmas
#   link_stale_P_slotN_cut, link_order_P_slotN
#                   the same for the link FIFO, one task for each slot N
#                   that the chosen word can be written into; together
#                   they cover every trace. stale with the full flag free
#                   (it only adds behaviour), order with the empty and full
#                   flags free and the pointer distance assumed
# The FIFO and bound tasks assume the lemmas, and link FIFO order the
# pointer distance, so their result stands only with every lemma task and
# link_pointers task of the same period pair proven. Each task in
# CROSSING_PARTS_TASKS must end in an unbounded PASS, and each in
# CROSSING_PARTS_FAIL_TASKS (a weakened lemma, a lemma made too strong, a
# read that must be reachable and a bound made too short) in a FAIL with a
# trace. These run first and on their own, because SBY replays a trace only
# once a thread is free. The longest tasks come first.
CROSSING_PARTS_PAIRS ?= 6_4 4_4 2_8
CROSSING_PARTS_SLOTS ?= 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0
CROSSING_PARTS_TASKS ?= $(foreach pair,$(CROSSING_PARTS_PAIRS),link_pointers_$(pair) bound_$(pair) command_order_$(pair)) \
	$(foreach slot,$(CROSSING_PARTS_SLOTS),$(foreach pair,$(CROSSING_PARTS_PAIRS),link_stale_$(pair)_slot$(slot)_cut)) \
	$(foreach slot,$(CROSSING_PARTS_SLOTS),$(foreach pair,$(CROSSING_PARTS_PAIRS),link_order_$(pair)_slot$(slot))) \
	$(foreach pair,$(CROSSING_PARTS_PAIRS),lemmas_$(pair) command_stale_$(pair))
CROSSING_PARTS_FAIL_TASKS ?= command_reach_4_4 link_reach_4_4 command_open2_4_4 lemmas_open4_4_4 bound_short_4_4
CROSSING_PARTS_THREADS ?= 3
CROSSING_PARTS_TIMEOUT ?= 10800
CROSSING_PARTS_SHORT_BOUND ?= 8
CROSSING_PARTS_SOURCES := ceb_pkg.sv ceb_sync_formal.sv ceb_reset_sync.sv ceb_flush_control.sv ceb_link_fifo.sv \
	ceb_command_fifo.sv ceb_clock_gate.sv sg13g2_slgcp_1.v ceb_flush_lemmas.sv ceb_crossing_parts_proof.sv \
	ceb_crossing_parts.sv

.PHONY: crossing-proof-parts

crossing-proof-parts:
	@rm -rf $(FORMAL_BUILD)/crossing_parts
	@mkdir -p $(FORMAL_BUILD)/crossing_parts
	@sed -e "s|@RTL@|$(abspath $(CROSSING_PROOF_RTL))|g; s|@ROOT@|$(CURDIR)|g; s|@SOURCES@|$(CROSSING_PARTS_SOURCES)|g" \
		-e "s|@BOUND@|$(CROSSING_PROOF_BOUND)|g; s|@SHORT_BOUND@|$(CROSSING_PARTS_SHORT_BOUND)|g" \
		tests/formal/crossing_parts.sby > $(FORMAL_BUILD)/crossing_parts/crossing_parts.sby
	@echo "crossing-proof-parts on $(CROSSING_PROOF_RTL), $(words $(CROSSING_PARTS_TASKS)) tasks to prove at pairs $(CROSSING_PARTS_PAIRS), expected to fail $(CROSSING_PARTS_FAIL_TASKS)"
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
		printf '%-22s expect %-4s %-8s %-7s %s\n' $$task $$expect "$${result:-NONE}" "$$time" "$$trace"; \
		if [ $$expect = PASS ] && [ "$$result" = PASS ]; then good=$$((good + 1)); fi; \
		if [ $$expect = FAIL ] && [ "$$result" = FAIL ] && [ -n "$$trace" ]; then good=$$((good + 1)); fi; \
	done; \
	tasks=$(words $(CROSSING_PARTS_TASKS) $(CROSSING_PARTS_FAIL_TASKS)); \
	if [ $$status -eq 124 ]; then note=", time-out after $(CROSSING_PARTS_TIMEOUT) s"; fi; \
	if [ $$good -eq $$tasks ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "crossing-proof-parts $$verdict, $$good of $$tasks as expected, $$seconds s$$note"; \
	[ $$verdict = PASS ]
