Crossing and flush check
========================

``make crossing-check`` runs the flush handshake and both FIFOs (ceb_reset_sync, ceb_flush_control,
ceb_link_fifo, ceb_command_fifo) in Icarus Verilog 13.0. The bench uses a synchronizer model in which
each bit crosses on its own wire with a random delay below the destination period, and a bit that
changed less than 150 ps before the edge is captured as a random value. With ``+skew=1`` the flush
phase bits take the longest wire and the pointer bits the shortest, which is the case of design review
row S2. Every flop starts in a random state. Every word carries its sequence number. The bench fails
when a word from before a flush appears after it, when words arrive out of order or are lost without
a flush, when a port is open in reset or flush, when a word held on the link changes, or when a flush
ends later than 12 cycles of the slower clock after the later release. A second bench runs the command
decoder and the registers through the discard state that follows a flush.

The target runs 21 simulations on 2 threads:

.. list-table::
   :header-rows: 1

   * - Runs
     - Resets
     - clk_evt / clk_link (ps)
   * - 4 sweeps, with and without skew
     - each reset alone at 2 cycles, asserted in 100 ps steps across a period of the other clock
     - 8700 / 8000
   * - 4 sweeps with skew
     - as above
     - 10400 / 8000 and 8000 / 10400
   * - 12 random runs of 1.5 ms, 6 with skew
     - alone and together, 2 to 8 cycles, at random times and just after a flush ends
     - 8700 / 8000, 8000 / 8700, 7919 / 9137, 9137 / 7919, 10400 / 8000, 8000 / 10400
   * - 1 command decoder run
     - flushes in mid-packet and while a read-back waits
     - 8700

A run fails on a non-zero exit, a time-out, any ERROR line, or a missing or non-zero RESULT line, and
the target fails on any failing run or a failed build.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Failing runs
     - Longest flush (slow cycles)
     - Wall time
   * - rtl/
     - PASS
     - 0 of 21
     - 10.44
     - 119 s
   * - scratch copy, S2 pointer reset
     - FAIL
     - 14 of 21
     - 10.23
     - 105 s
   * - scratch copy, clear without acknowledge
     - PASS
     - 0 of 21
     - 10.40
     - 111 s

The S2 copy gives the link FIFO's write pointer, its Gray copy and its published copy an asynchronous
reset from evt_reset_n::

   -  always_ff @(posedge clk_evt) begin
   -    if (evt_fifo_clear) begin
   +  always_ff @(posedge clk_evt or negedge evt_reset_n) begin
   +    if (!evt_reset_n) begin
   +      write_pointer <= '0;
   +      write_gray <= '0;
   +      write_gray_published <= '0;
   +    end else if (evt_fifo_clear) begin

On that copy (``make crossing-check CROSSING_RTL=build/checks/bad_rtl_s2``) every random run fails,
and so do two of the three sweeps of rst_evt_n with skew. No sweep without skew and no sweep of
rst_link_n fails::

   sweep_evt_skew         FAIL    1 s  RESULT seed=13 errors=5 flushes=79 longest=9.82 link_words=2634 command_words=1439
   ERROR 4980617: link word 306 after 321
   ERROR 9292643: link word 597 after 612
   random_1               FAIL   18 s  RESULT seed=21 errors=113 flushes=1530 longest=9.47 link_words=66977 command_words=51213
   ERROR 69879032: link word 3636 from before the flush appeared
   ERROR 69879032: link word 3636 after 3652
   crossing-check FAIL, 21 of 21 runs finished, 105 s

The cleared pointer reaches the clk_link side before the flush request, which then takes the FIFO for
non-empty and presents old words.

The second copy removes link_blocked_seen from evt_fifo_clear, so the clk_evt side clears its pointers
without waiting for the clk_link side. No run detects it. The clk_evt side reaches its blocked phase
either through its own reset, and then clears only after the reset, the reset synchronizer and the
3 settle cycles, long after the clk_link side has closed its read port, or because it saw the clk_link
side's blocked phase, and then the term is already true. No case was found in which the term matters,
but it was not proven redundant.

Clock ratio
-----------

The first run list also had the period pairs 12345 / 7777 and 7777 / 12345 (ratio 1.59). There, both
random runs with skew fail on rtl/::

   skew_5                 FAIL   10 s  RESULT seed=35 errors=7 flushes=920 longest=9.68 link_words=34800 command_words=29457
   ERROR 190645837: command word 6007 from before the flush appeared
   ERROR 190658183: command word 6008 from before the flush appeared
   ERROR 190670508: command word 6005 from before the flush appeared
   skew_6                 FAIL   10 s  RESULT seed=36 errors=1 flushes=908 longest=9.70 link_words=35355 command_words=28785
   ERROR 380054217: link word 16043 from before the flush appeared

In the first of them rst_link_n is asserted while the clk_evt side is finishing a flush. The clk_evt
side still sees the clk_link side's cleared phase from before that reset, so it clears and releases.
From the assertion, the clk_link side listens again after its minimum reset, its reset synchronizer
and its 3 settle cycles, 7 cycles or 54 ns at 7777 ps. An answer that the clk_evt side gave to the old
phase can arrive later. The new blocked phase takes up to one clk_evt period of wire and 2 clk_evt
cycles to be seen (37 ns at 12345 ps), and the answer up to one clk_link period of wire and 2 clk_link
cycles to come back (23 ns), 60 ns in all. The clk_link side took the clk_evt side's release for the
acknowledge of its new flush, raised cmd_ready and took command word 6007 while the clk_evt side
started another flush and cleared its read pointer. After both sides finished, the clk_evt side read
word 6007 and then words out of order. By this count a reset alone is safe while 3 periods of the
other clock stay below 4 periods of its own, a ratio of about 1.33. At 8700 / 8000 the margin is
6 ns for rst_link_n alone and 11 ns for rst_evt_n alone.

.. list-table::
   :header-rows: 1

   * - Ratio, with skew
     - Runs
     - Failing
   * - 1.09 and 1 / 1.09
     - 6 of 0.3 ms, 10 of 1 ms, and the target's runs
     - 0
   * - 1.3 and 1 / 1.3
     - 6 of 0.3 ms, 8 of 1 ms, and the target's runs
     - 0
   * - 1.35 and 1 / 1.35
     - 6 of 0.3 ms
     - 0
   * - 1.4 and 1 / 1.4
     - 6 of 0.3 ms, 8 of 1 ms
     - 0
   * - 1.5 and 1 / 1.5
     - 6 of 0.3 ms, 8 of 1 ms
     - 1 (12000 / 8000, 0.3 ms, seed 3)
   * - 1.59 and 1 / 1.59
     - 2 of 1 ms
     - 2

The specification sets the clocks at 115 and 125 MHz, a ratio of 1.09, where no failure was seen. It
does not say over which ratio the reset protocol holds, and at 1.5 the minimum reset length of 2 cycles
of the domain's own clock is not enough. The target keeps to ratios up to 1.3, so it passes at the
specified clocks, and the case stays open until the specification states a ratio or the settle count
grows with it. It is reproduced with::

   vvp -n build/checks/crossing/flush.vvp +seed=35 +time=1500000000 +skew=1 +evt_period=12345 +link_period=7777

Not checked
-----------

The bench replaces ceb_sync by its model and does not run the RTL's own ceb_sync. The restart word,
the RESUME protocol at the ports and the resets of the whole block are left to the top-level
testbench, which was not run for this record. Nothing was run on a netlist.

Gray pointer bound
------------------

The crossing constraints bounded each Gray pointer and flush phase at the destination period, 8.70 ns
into clk_evt and 8.0 ns into clk_link. A pointer sent from clk_link can step every 8.0 ns, so under
that bound bit 0 may take 8.6 ns and bit 1 only 0.5 ns. When bit 1 steps one period after bit 0, the
two wires show bit 1 new and bit 0 old for 100 ps, a value that the source never held, and timing
still passes. The bench did not see this, because its synchronizer model drew every delay below the
destination period and nothing compared a synchronized value with the source.

The constraints now bound every pointer and flush-phase crossing at half the shorter period,
``0.5 * min(evt_period, link_period)``, which is 4.0 ns. The word bounds stay at the read period
(Specification, Clocks). The synchronizer model takes each synchronizer's bound from the set_max_delay
on its first stage, which ``tests/crossing/crossing_bounds.tcl`` reads from the constraints at the
run's clock periods, and draws each bit's delay, per change, up to that bound. A run fails when the
constraints can't be read or name no synchronizer. At every capture the model checks that the value
taken was held by the source within the bound and the metastability window before the edge. A change
of more than one bit (the pointer clear of a flush) and a change less than a clock period after the one
before (the asynchronous reset of a flush phase) are left out of that check. ``+wire_delayN=PS`` fixes
the delay of bit N, capped at the bound, and ``CROSSING_SDC`` names another constraints file. The run
``review`` is the case above: bit 0 at 8.6 ns and bit 1 at 0.5 ns on every synchronizer.

A check that a synchronized pointer moves by at most one step per capture would fail on correct
hardware. With a pointer stepping every 8.0 ns and captured every 8.70 ns, the link FIFO's read
pointer moved by two steps in 726 of 31,453 clk_evt captures of a 0.3 ms run of seed 21 (a probe in
a scratch build, not part of the target), with no capture out of step.

The old bound is the committed constraints file before this change (``git show
bba86dd:constraints/ceb_crossings.sdc``), copied to ``build/checks_crossing/old_bound``::

   make -f tests/tests.mk crossing-check CHECK_BUILD=build/checks_crossing/old_full \
       CROSSING_SDC=build/checks_crossing/old_bound/ceb_crossings.sdc

   review                 FAIL   11 s  RESULT seed=51 errors=116 out_of_step=116 gray_checks=487842 flushes=710 stretched=6 longest=9.60 held=131 link_words=31796 command_words=22869
   ERROR 7243497: u_flush_control.u_link_phase_sync captured 00, which the source did not hold in the last 8850 ps
     source 01 from 7242902
     source 11 from 7234907
     source 10 from 7172635
   crossing-check FAIL, 24 of 24 runs finished, 160 s

In that capture the clk_link phase stepped from cleared (11) to released (01) 7,995 ps after bit 0
rose. Bit 0's rise arrived at 7,243,507 ps and bit 1's fall at 7,243,402 ps, so the clk_evt edge at
7,243,497 ps took idle (00). Besides ``review``, the six random runs without skew and ``stall_2`` fail
on the old bound, from the random delays alone, and no run fails on the words. With the committed
constraints every run passes::

   make -f tests/tests.mk crossing-check CHECK_BUILD=build/checks_crossing

   review                 PASS   10 s  RESULT seed=51 errors=0 out_of_step=0 gray_checks=487760 flushes=716 stretched=8 longest=9.14 held=166 link_words=32995 command_words=23745
   crossing-check PASS, 24 of 24 runs finished, 149 s

.. list-table::
   :header-rows: 1

   * - Constraints
     - Failing runs
     - Captures out of step in ``review``
     - Longest flush (slow cycles)
     - Wall time
   * - old bound (destination period)
     - 8 of 24
     - 116
     - 10.45
     - 160 s
   * - half the shorter period
     - 0 of 24
     - 0
     - 9.20
     - 149 s

With the tighter bound the skew runs give the flush phase at most 4.0 ns more wire than the pointers,
where they gave it nearly a destination period before, so their longest flush fell from 10.45 to 9.20
slow cycles.

Word held through rst_evt_n
---------------------------

The flush bench now checks, from the first rst_link_n on, that once link_evt_valid is high it stays
high with link_evt_data unchanged until a clk_link edge at which link_evt_ready is high, unless
rst_link_n is asserted in between. It also checks that the clk_evt side stays in its flush while the
clk_link side is flushing with a word presented, and that a ceb_ingress driven by the flush, with
running and the channel enable tied high, keeps busy high in every clk_evt cycle after a cycle of
flush or reset. The runs ``stall_1`` and ``stall_2`` hold link_evt_ready low through about half of the
resets, which are then rst_evt_n alone, from 1 to 20 clk_link cycles before the reset until up to
400 clk_link cycles after its release.
They fail when no word was held on the link through rst_evt_n and taken afterwards (``held``), or when
no flush was stretched beyond 12 slow cycles from the release (``stretched``). Each flush is still
checked to end within 12 slow cycles of the later of the release and the transfer of the held word::

   stall_1                PASS   10 s  RESULT seed=41 errors=0 out_of_step=0 gray_checks=496135 flushes=473 stretched=180 longest=9.00 held=276 link_words=21542 command_words=17361
   stall_2                PASS    9 s  RESULT seed=42 errors=0 out_of_step=0 gray_checks=497527 flushes=420 stretched=185 longest=9.00 held=256 link_words=19536 command_words=16254

Three copies of rtl/ in ``build/checks_crossing`` each break one of these, and each fails all four
runs of ``make -f tests/tests.mk crossing-check CROSSING_RTL=DIR CROSSING_RUNS="sweep_evt random_1
stall_1 stall_2"``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - First failure in stall_1
   * - bad_withdraw
     - link_evt_valid also falls while link_flush_active is high
     - link_evt_valid fell before the word was taken
   * - bad_noidle
     - the clk_link side publishes blocked without waiting for link_output_idle
     - evt flush ended while a word was held on the link
   * - bad_nobusy
     - flush_active removed from busy_next in ceb_ingress
     - fe_busy low in a cycle after an evt flush or reset cycle

On bad_withdraw the older check of the held word fails as well.

Not checked
-----------

The model gives no launch clock skew, and the FIFO words reach the read side without delay, so the
word bounds are covered by the derivation alone. The constraints were read by OpenROAD on the
analysis database in ``build/analysis`` only to see that the 4.0 ns bound applies to the synchronizer
first stages. No timing of the final layout was run with them. A flush phase can change twice within
about 1 ns when its domain's reset is asserted right after a clocked step (released 01, idle 00 and
then blocked 10, 1,035 ps apart in random_1), so the other side can take cleared (11) for one
capture. The model leaves such changes unchecked. The word checks pass with them, but the case was
not proven harmless. The top-level testbench as committed at bba86dd was run for reset_evt with
seeds 1 to 3, and passed.
