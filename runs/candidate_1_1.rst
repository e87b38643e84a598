Run candidate_1_1: make signoff of the reworked handshake with the new ECO rounds
================================================================================

Run candidate_1_1 is ``make signoff`` of commit 3b77155 in a fresh clone beside the project's checkout,
with an empty HOME, THREADS=8 and build/ a link to a new empty folder. It carries the reworked flush
handshake (Interface, Resets and flushes), the ECO rounds of run eco_1_1 and the testbench changes made
since run release_1_1. runs/signoff.csv in that commit was recorded from run eco_1_1, which ran the same
ECO rounds on the same routed base. The signoff command signed the layout off, and every own check
passed except the proof of the handshake, so ``make signoff`` ended with exit status 2. Release 1.1 was
not made from it, and release 1.0 stays the released version.

The run started at 13:26 UTC and ended at 15:53. Its summary and the status that it printed::

   flow                   3865 s  pass
   parasitics_base          79 s  pass
   eco                    1165 s  pass
   parasitics_eco           74 s  pass
   eco2                   1076 s  pass
   layout_picture            3 s  pass
   layout_targets            5 s  pass
   clock_slew                0 s  pass
   topmetal2                 3 s  pass
   antenna_strict          695 s  pass
   scan_shift               94 s  pass
   reset_xcheck             11 s  pass
   crossing_check          583 s  pass
   xcheck                    4 s  pass
   reference_synth          90 s  pass
   reference_bench         571 s  pass
   reference_compare         7 s  pass
   crossing_proof         2401 s  FAIL
   signoff                1805 s  pass
   SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   handoff                 156 s  pass
   make signoff exit status 2

The proof printed ``crossing-proof FAIL, 4 of 7 proven, 2401 s, time-out after 2400 s``: phase and
the three clear tasks passed, and stale, order and bound at 4:4 had no result after 40 minutes (runs,
Crossing proof). After the run the clone had no change against 3b77155, and the hand-off manifest
reads ``built from commit 3b77155392b6b142e744f03c6ae8aa9f169ab7f0``.

Flow and ECO
------------

The flow and the first ECO round gave the same figures as in run eco_1_1, line for line. Detailed
routing ended with 0 violations. The two rounds read::

   [INFO FLW-0954] extracted parasitics         setup -0.818 ns (TNS -6.40 ns), hold -0.037 ns
   [INFO FLW-0954] delay cells at hold misses   setup -0.562 ns (TNS -4.55 ns), hold -0.012 ns
   [INFO FLW-0954] hold repair                  setup 0.204 ns (TNS 0.00 ns), hold 0.050 ns
   [INFO FLW-0954] extracted parasitics         setup 0.058 ns (TNS 0.00 ns), hold 0.009 ns
   [INFO FLW-0954] delay cells at hold misses   setup 0.058 ns (TNS 0.00 ns), hold 0.030 ns
   [INFO FLW-0954] hold repair                  setup 0.226 ns (TNS 0.00 ns), hold 0.050 ns

Sign-off of the final layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release_1)
     - release_1_1
     - candidate_1_1
   * - setup at slow, func
     - +0.019 ns
     - +0.226 ns
     - +0.063 ns (candidate queue 5 head to ingress 7 busy)
   * - hold at fast, func and shift
     - +0.050 ns
     - -0.003 ns
     - +0.050 ns
   * - slew and capacitance
     - 0 pins over
     - 6 pins over
     - 0 pins over; worst SRAM address slew 0.570 ns against 0.595 ns, SRAM read-data load 62.86 fF against 64 fF
   * - clock slew at typical
     - within 150 ps
     - 160.3 ps
     - 96.9 ps
   * - power on the workload, typical
     - 56.47 mW
     - 56.90 mW
     - 56.91 mW
   * - static IR drop
     - 0.10% VDD, 0.15% VSS
     - 0.12% VDD, 0.13% VSS
     - 0.12% VDD, 0.13% VSS
   * - cell area
     - 1,159,740 um2
     - 1,154,900 um2
     - 1,155,410 um2
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
   * - mutants
     - 27 of 30, control 17 of 20
     - 27 of 30, control 17 of 20
     - 27 of 30, control 18 of 20
   * - record
     - within 2%
     - failed (setup, excepted endpoints)
     - 18 of 18 items

The setup path named in release 1.0 (candidate queue head to ingress busy) still binds, at +0.063 ns
against +0.019 ns in release 1.0, so it was left as it is.

Own checks
----------

The crossing check passed 108 of 108 runs (longest flush 25.47 cycles of the slower clock, run skew.1
at 1:1). The sky130 reference had 38,247 logic cells, its bench passed 12 of 12 runs at 12.5 ns on
both netlists with equal cycles and words, test=history included (7,758 cycles), and the workload
streams compared equal (``PASS 20791 words equal``, 0 words at a different time). Scan shifted through
all 8 chains, no control output was unknown after reset, and the stricter antenna deck and the
TopMetal2 checks found nothing.

Release bars and record
-----------------------

``signoff run signoff/ceb.toml --release`` on the same results printed ``SIGNOFF PASS ceb: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` with exit status 0. A ``--record`` run beside it
printed ``SIGNOFF PASS ceb: 29 passed`` and wrote runs/signoff.csv with no change against the copy in
3b77155, which run eco_1_1 had recorded. The signoff command does not judge the proof, so these runs
do not make the design releasable on their own.
