Crossing proof
==============

``make crossing-proof`` proves the flush handshake of ceb_flush_control together with ceb_link_fifo,
ceb_command_fifo and both ceb_reset_sync instances, connected as in ceb.sv, with SymbiYosys 0.68,
Yosys 0.69 (read_slang) and the abc pdr engine. The RTL files are read unchanged from
``CROSSING_PROOF_RTL`` (default rtl). The harness is tests/formal/ceb_crossing_proof.sv, and
tests/formal/ceb_sync_formal.sv takes the place of ceb_sync. The clock gates are the RTL's
ceb_clock_gate with the behavioural model of sg13g2_slgcp_1 from tests/models, so the FIFO words are
written through the latch-based gated clocks.

ceb_flush_control.sv changed twice while this record was made, and the proof was run on each revision
that rtl/ held at the time. The results are given per revision below. The flush bound of the property is
the one that the interface stated for the revision (``CROSSING_PROOF_BOUND``, now 28).

Model
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - Time
     - one solver step of a global formal clock; ``multiclock on``, so every RTL flop and latch is
       sampled by clk2fflogic
   * - clk_evt, clk_link
     - free inputs; at most 4 rising edges of one clock between two rising edges of the other, so the
       ratio stays within 1:4 and 4:1 but may change from one period to the next; edges of both clocks
       can fall in one step
   * - rst_evt_n, rst_link_n
     - both asserted in the first step from an otherwise free state; later asserted at any step,
       independently, alone, together or overlapping; each held across at least 2 rising edges of its
       own clock, with no condition on the other clock
   * - Synchronizer first stage
     - each bit captures its old or its new value while a change of it is in flight, bit by bit; a
       change launched by a source edge has arrived at the next source edge and at the second
       destination edge at or after it; a change made by an asynchronous reset assertion has arrived at
       the second source edge or the second destination edge after it; a change in the step of a
       destination edge can be taken or not
   * - FIFO words
     - depths fixed by ceb_pkg (16 and 4), pointers and storage kept; the data is two tag bits, one
       marking a word chosen freely by the solver and one marking every word written after it, all
       other bits 0; no word carries a tag in the first step
   * - Ports
     - write_valid, link_evt_ready, cmd_valid and read_ready free in every step; test_mode 0
   * - Start
     - every flop, pointer and FIFO word free in the first step, the harness counters at 0

The crossing rules follow from the set_max_delay of half the shorter period on every pointer and
flush-state path (Specification, Clocks). A destination edge within half the shorter period after a
change can take either value, and every later edge takes the new one. An asynchronous reset can fall just
before a source edge, so a change made by it is not known to have arrived at that edge.

Properties
----------

Each property group is one task of tests/formal/crossing.sby and one abc pdr run. Every property is
checked from the first step after the power-on reset.

.. list-table::
   :header-rows: 1

   * - Task
     - Property
   * - stale
     - 1. No word written before a flush is read after it, in either FIFO. The chosen word is dead once
       its reader starts a flush (flush_active rises or its reset is asserted) or its writer clears the
       write pointer, from the step of its write on. A dead word must never be read. A link FIFO word
       is read when it is loaded into the output register, a command word when read_valid and
       read_ready meet.
   * - order
     - 2. Outside a flush no word is lost, repeated or reordered. While no reset is asserted and neither
       side is in flush from the step before the chosen word's write until its read, the chosen word is
       read once, no later word is read before it and no earlier word after it.
   * - bound
     - 3 and 5 (no deadlock). While either side is in flush, at most 26 rounds have passed since the
       later release of rst_evt_n or rst_link_n and since a word was last presented on the link. A
       round ends at the first step by which both clocks have had an edge, so 26 rounds are at least
       26 periods of the slower clock.
   * - phase
     - 4. At every edge at which a side reads the other's phase (it listens and sees no reset request),
       its new {blocked, cleared, flush_active} is the step that the written handshake gives for one of
       the phase values that the other side held while the captured value was in flight, or no step.
   * - clear
     - 5. A pointer clear happens only while the other side is blocked and in flush.

The synchronizer model also asserts in every step that each instance runs on the clock that the harness
assigns to it.

Results
-------

Each task was run with ``make crossing-proof FORMAL_BUILD=/var/cache/ceb_formal`` and 1 to 3 tasks at a
time. The times are SBY's elapsed clock time. The first column comes from earlier states of the harness,
in which the stale task also counted the reader's own pointer clears, so it is given without times except
for the bound.

.. list-table::
   :header-rows: 1

   * - Task
     - Request and acknowledge (working copy before 28b4302)
     - Four-phase reset handshake (28b4302)
     - Confirm level (699192d)
   * - stale
     - FAIL
     - FAIL, 47 s, step 72
     - not started, run stopped after 16 min
   * - order
     - FAIL
     - FAIL, 112 s, step 74
     - FAIL from the engine after about 3.5 min; the z3 replay of the trace was stopped after 12 min
   * - bound
     - FAIL at 20 rounds, 1146 s, step 101
     - undecided, stopped after about 8 min at PDR frame 54 (bound 26)
     - not started, run stopped after 16 min
   * - phase
     - PASS
     - PASS, 41 s
     - PASS, 88 s
   * - clear
     - FAIL
     - FAIL, 50 s, step 52
     - not started, run stopped after 16 min

Tool lines of the 28b4302 runs::

  [crossing_stale] summary:   failed assertion ceb_crossing_proof._witness_.check_1407 at ceb_crossing_proof.sv:329.7-329.56 step 72
  [crossing_order] summary:   failed assertion ceb_crossing_proof._witness_.check_1425 at ceb_crossing_proof.sv:344.7-344.61 step 74
  [crossing_phase] summary: engine_0 (abc pdr) returned PASS
  [crossing_clear] summary:   failed assertion ceb_crossing_proof._witness_.check_1415 at ceb_crossing_proof.sv:378.7-378.61 step 52

The handshake is not proven on any revision, so ``make crossing-proof`` reports FAIL. The counterexamples
below are open faults of the design. No worst flush length was measured, because the bound task was
either refuted or undecided.

Counterexamples
---------------

The traces of 28b4302 share one cause. A side that has just joined, or that still listens, reads a phase
of the other side while that side's new reset request is still in its synchronizer. It clears and moves
on, then sees the request, steps back to blocked and flushes a second time. The other side meanwhile sees
the cleared phase and releases, so one side runs a flush that the other has already left.

clear (52 steps). rst_link_n is asserted once after the power-on reset. clk_evt joins and clears at its
edge in step 42, in the cycle in which clk_link raises its request. clk_evt then sees the request, steps
back from cleared to blocked, and clears its pointers again in step 52, after clk_link released in step
51.

stale (72 steps). After a reset of each domain, clk_link releases on the cleared phase of clk_evt (step
59) and writes a command word (step 61). clk_evt has stepped back to blocked on a late request, so
clk_link sees blocked again, restarts a flush and clears its write pointer in step 68. clk_evt releases
in step 70 and reads the command word in step 72, although the write pointer that showed it was cleared
four steps before.

order (74 steps). Both sides leave the flush out of step as above. In the idle phase that follows, with
no reset and no flush, clk_evt reads two command words where one was written and then reads a word that
was written after the chosen word before the chosen word itself, so a command is lost outside a flush.

On the revision before 28b4302 a step check that also covered the request and the acknowledge failed in
23 steps after the power-on reset alone. The request bit of the other side was taken new and its
acknowledge bit old, so the side lowered its acknowledge while it kept its own request, a step that
neither held value gives. The phase task in its present form checks the phase steps only.

Release 1.0 handshake
---------------------

``make crossing-proof-old`` copies the RTL folder with ceb_flush_control.sv from commit 95a4fa8 (the
fixed 3-cycle settle after reset, no request or acknowledge) into the build folder and runs the stale,
order, bound and clear tasks with ``-D CEB_FORMAL_NO_RESET_HANDSHAKE``, which leaves out the phase task
because it reads the request signals. The clocks have fixed periods of 6 solver steps for clk_evt and 4
for clk_link (ratio 1.5) with a free phase. The target passes when at least one task fails with a trace.

.. list-table::
   :header-rows: 1

   * - Task
     - Periods 6 and 4
     - Periods 3 and 2
   * - stale
     - undecided, stopped after 20 min at PDR frame 57
     - undecided, stopped after 15 min at PDR frame 54
   * - order
     - undecided, stopped after 20 min
     - not run
   * - bound
     - stopped after 338 s to free a thread, no result
     - not run
   * - clear
     - PASS, 369 s
     - PASS, 6 s

No counterexample on the 1.0 handshake has been shown yet, so the check that the proof fails on a bad
handshake is still open.

Left out
--------

- The ratio may change from one period to the next within 1:4 and 4:1, which is wider than two fixed
  clocks. The counterexamples were not rerun at fixed periods.
- A reset held across 2 edges of its own clock can be shorter than 2 full periods.
- A clock stopped during the other domain's reset is not modelled.
- The FIFO word paths to the reading clock have no delay; only the pointer and flush-state crossings are
  modelled with a delay.
- No word is presented on the link by the harness beyond what the link FIFO loads, and the stall is
  free, so the bound counts from the last cycle with a word presented.
- The phase task checks the phase steps only. The request, acknowledge and confirm steps of the reset
  handshake have no step check of their own.
- Starts in which only one domain is reset first, with the other domain's flush state still free, are
  not checked, because every run begins with both resets asserted.
- The word left on the link output through rst_evt_n and the port closure during a flush are checked by
  the simulation bench only.
- Loss of the last word before a long idle time is a liveness property and is not checked.
