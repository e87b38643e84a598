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
