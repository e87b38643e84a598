Output record rate and accept latency
=====================================

Run rate_latency was ``make rate-latency`` of commit a97ed3a in a clean clone with an empty HOME and
an empty build folder (Verilator 5.046, 26 s). It measures on the RTL two figures that the
requirements fix and the design misses (Specification, Latency and Throughput). Case A offers a hit
on every channel in every clk_evt cycle at WINDOW 64, MAJORITY 2, REQUIRED 0, VETO 0 and ENABLE 0xFF
with link_evt_ready always high, and counts the words and records on the link over 3,000 cycles after
2,000 cycles of warm-up. Case B sends hits on channels 0 to 6 at fine times 0 to 6 and on channel 7 at
fine time 6 in one cycle n at WINDOW 0, with the output path idle, and takes each decision's cycle
from the matcher. Every accepted event on the link and the ACCEPTS and REJECTS read-backs are checked
against those decisions. The run printed::

   rate: case A depth 2: 0.611 records per cycle, 1.000 words per cycle over 3000 cycles
   count: case A depth 2: 1834 records, 3000 words, 583 events, 591 decisions in cycles 2113 to 5113
   latency: case B channel 0: rejected in cycle n+5, 4 cycles after close in n+1
   latency: case B channel 5: rejected in cycle n+10, 9 cycles after close in n+1
   latency: case B channel 6: accepted in cycle n+11, 10 cycles after close in n+1
   latency: case B channel 7: claimed, no decision
   latency: case B: largest 10 cycles after close (channel 6 accepted)
   rate: case A depth 6: 0.647 records per cycle, 1.000 words per cycle over 3000 cycles
   count: case A depth 6: 1940 records, 3000 words, 530 events, 591 decisions in cycles 2113 to 5113

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirements
     - Specification
     - Run rate_latency
   * - output records per clk_evt cycle, case A
     - 1
     - one link FIFO word per cycle, headers included
     - 0.611 at candidate depth 2, 0.647 at depth 6 (1.000 words per cycle)
   * - decision after the window closes, case B
     - at most 6 cycles after the close
     - at most 6 cycles after the later of the close and becoming the oldest undecided candidate
     - 4 to 10 cycles after the close, one decision per cycle from n+5

In case A every word slot is used. Events averaged 3.1 records at depth 2 and 3.7 at depth 6, and each
adds two header words, so records fill 0.61 and 0.65 of the slots. The event queue stays full, the
matcher stalls, and the block decides 0.197 candidates per cycle. In case B the first decision comes 4
cycles after the close and the others follow one per cycle, oldest first. Each is within 6 cycles of
the cycle in which it became the oldest undecided candidate, so no RTL assertion fired.

Case A's rate moves with the random fine times. The same binaries run directly with +seed=2, and
with +seed=3 +warmup=5000 +cycles=10000, gave 0.600 and 0.600 at depth 2 and 0.645 and 0.652 at
depth 6.

The bench fails when it cannot measure. ``make rate-latency RATE_PLUSARGS=+ready_low`` holds
link_evt_ready low, and every case stopped with exit status 1 (make exit status 2)::

   [17491000] %Fatal: ceb_rate_tb.sv:272: Assertion failed in ceb_rate_tb.start_block: no restart word within 2000 cycles of the reset

Not run: other windows, majorities and hit rates, and the sky130 reference netlist.
