Run release_1_1b: the release run of release 1.1
=================================================

Run release_1_1b is ``make signoff`` of commit 6d14740 in a fresh clone under /work, with an empty HOME,
THREADS=8 and build/ a link to a new empty folder, followed by ``signoff run signoff/ceb.toml --release``
and ``signoff run signoff/ceb.toml --record`` on its results. Release 1.1 is built from that commit. It
carries the reworked flush handshake, the ECO rounds and testbench of run candidate_1_1 and the complete
proof (runs, Crossing proof, Complete proof), which ``make signoff`` now starts beside the flow on 6
threads of its own. The outline, floorplan, pins, power grid, constraints and flow settings are those of
release 1.0, apart from the crossing entries of the new handshake's registers in signoff/ceb.toml and
constraints/ceb_crossings.sdc. signoff/pending and tb/pending were empty.

The run started at 18:59 UTC and ended at 21:10. Its summary (build/signoff_all/summary.txt) and the
status that it printed::

   flow                   3769 s  pass
   parasitics_base          68 s  pass
   eco                    1010 s  pass
   parasitics_eco           74 s  pass
   eco2                   1005 s  pass
   layout_picture            3 s  pass
   layout_targets            4 s  pass
   clock_slew                0 s  pass
   topmetal2                 4 s  pass
   antenna_strict          619 s  pass
   scan_shift               76 s  pass
   reset_xcheck              8 s  pass
   crossing_check          489 s  pass
   xcheck                    4 s  pass
   reference_synth          71 s  pass
   reference_bench         510 s  pass
   reference_compare         6 s  pass
   crossing_proof         5682 s  pass
   crossing-proof-whole on rtl, tasks phase fixed_clear_6_4 fixed_clear_4_4 fixed_clear_2_8
   crossing-proof-whole PASS, 4 of 4 proven, 586 s
   crossing-proof-parts on rtl, 111 tasks to prove at pairs 6_4 4_4 2_8, expected to fail command_reach_4_4 link_reach_4_4 command_open2_4_4 lemmas_open4_4_4 bound_short_4_4
   crossing-proof-parts PASS, 116 of 116 as expected, 5095 s
   crossing-proof PASS: whole model PASS, parts PASS
   signoff                1679 s  pass
   SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   handoff                 163 s  pass
   make signoff exit status 0

After the run the clone had no change against 6d14740, and the hand-off manifest reads ``built from
commit 6d147404572e5263306a96c5156425708a86d5b1``.

``signoff run signoff/ceb.toml --release`` on the run's results printed ``SIGNOFF PASS ceb: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` and exited with status 0. ``signoff run
signoff/ceb.toml --record``, run beside it on the same results, printed ``SIGNOFF PASS ceb: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record``, exited with status 0 and rewrote
runs/signoff.csv with no change, so the clone still had no change afterwards. Each took about 26
minutes on 7 threads.

The test command of the README, ``.ci/run``, was run on another clean clone of 6d14740 with an empty
HOME and ``CI_THREADS=8`` after the release run and printed ``4 passed, 0 failed`` (function, flow to
global placement, and the short parts of the proof: ``crossing-proof-whole PASS, 3 of 3 proven, 100 s``
and ``crossing-proof-parts PASS, 7 of 7 as expected, 120 s``).

Two earlier starts of this run were stopped. The first, on commit ceacca0, after 2 minutes, to
let the link FIFO pointer tasks run three forms of pdr side by side (commit ffc4d82). The second, on
ffc4d82, after 57 minutes: its proof had proven the three pointer tasks, but SBY started no further
task for 14 minutes while four of the engines that it had stopped stayed as zombie processes. Commit
6d14740 runs each pointer task in the one form that proved it there (runs, Crossing proof, Complete
proof).

Layout and sign-off
-------------------

The flow, both ECO rounds and the signoff command gave the same layout as run candidate_1_1: the final
database 6_final.odb and netlist 6_final.v are byte for byte those of that run, and of the 93 figures
in the signoff command's report only the RTL simulation time differs (8.77 s against 8.46 s). The ECO
rounds, the binding paths and the figures of runs, Run candidate_1_1 therefore hold for this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release_1)
     - release_1_1b
   * - setup at slow, func
     - +0.019 ns (candidate queue 6 head to ingress 6 busy)
     - +0.063 ns (candidate queue 5 head to ingress 7 busy)
   * - hold at fast and slow
     - +0.050 ns at fast
     - +0.050 ns at fast, +0.081 ns at slow
   * - slew and capacitance
     - 0 pins over
     - 0 pins over
   * - clock slew at typical
     - within 150 ps
     - 96.9 ps
   * - power on the workload, typical
     - 56.47 mW
     - 56.91 mW (clock network 31.79 mW)
   * - static IR drop
     - 0.10% VDD, 0.15% VSS
     - 0.128% worst rail (1.54 mV)
   * - wire length
     - 3,981,910 um
     - 3,928,705 um
   * - DRC, LVS, antennas, routing
     - clean
     - clean, 0 router violations
   * - mutants, coverage
     - 27 of 30, control 17 of 20
     - 27 of 30, control 18 of 20; 100% lines, 98.9% branches
   * - record
     - within 2%
     - 18 of 18 items within their limits

The setup path that release 1.0 passed by 0.019 ns (candidate queue head to ingress busy) still binds in
the same form, between queue 5 and ingress 7, with 0.063 ns after the ECO rounds; the rebuild did not
miss setup there, so no change was made to it.

Own checks
----------

- Proof: ``crossing-proof-whole PASS, 4 of 4 proven, 586 s``, ``crossing-proof-parts PASS, 116 of 116
  as expected, 5095 s`` and ``crossing-proof PASS: whole model PASS, parts PASS`` (runs, Crossing proof,
  Runs of every task).
- Crossing check: ``crossing-check PASS, 108 of 108 runs finished, 489 s``; the longest flush was 25.47
  cycles of the slower clock against the limit of 28.
- sky130 reference: 38,247 logic cells; ``12 of 12 runs passed at a clk_evt period of 12.5 ns`` on the
  IHP netlist and on the sky130 netlist; ``PASS 20791 words equal``, 0 words at a different time.
- Scan shift through the 8 chains, the four-state reset simulation, the layout targets, TopMetal2, the
  stricter antenna deck and the four-state RTL check passed, as in the summary.


Run release_1_1: make signoff of the first release 1.1 candidate
================================================================

Run release_1_1 is ``make signoff`` of commit ef84b00 in a fresh clone, with an empty HOME, THREADS=8
and build/ a link to a new empty folder. It is the first build of the reworked flush handshake
(Interface, Resets and flushes). The outline, floorplan, pins, power grid, constraints and flow settings
are those of release 1.0, and only the crossing entries of signoff/ceb.toml name the new registers. The
run did not sign off, so release 1.1 was not made from it and release 1.0 stays the released version.

The run started at 07:51 UTC and ended at 10:06. Its summary (build/signoff_all/summary.txt) and the
status that it printed::

   flow                   3699 s  pass
   parasitics_base          80 s  pass
   eco                    1170 s  pass
   parasitics_eco           79 s  pass
   eco2                    687 s  pass
   layout_picture            3 s  pass
   layout_targets            6 s  pass
   clock_slew                0 s  pass
   topmetal2                 5 s  pass
   antenna_strict         1071 s  pass
   scan_shift               81 s  pass
   reset_xcheck              8 s  pass
   crossing_check          456 s  pass
   xcheck                    3 s  pass
   reference_synth          70 s  pass
   reference_bench         472 s  FAIL
   reference_compare         5 s  pass
   crossing_proof         2177 s  FAIL
   signoff                2177 s  FAIL
   SIGNOFF FAIL ceb (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
   handoff                 160 s  pass
   make signoff exit status 2

The script measured the two jobs that run beside the own checks up to the end of those checks, so both
show 2177 s. The proof printed ``crossing-proof FAIL, 1 of 5 proven, 966 s``, and the signoff command
took about 2,150 s. The script now writes each job's own time. ``signoff run signoff/ceb.toml
--release`` and a ``--record`` run were started on the same results and stopped once the signoff step
had failed, so neither finished, and runs/signoff.csv was not renewed. After the run the clone had no
change against ef84b00, and the hand-off manifest reads ``built from commit
ef84b0010df7bf7189af357c18c07713cc22525b`` with no note of uncommitted changes.

Flow and ECO
------------

Synthesis gave 49,401 cells (39,063 logic cells; 39,061 at RTL freeze). Detailed routing ended with 0
violations, and global routing reported no overflow (4,972,492 um). The flow's own final report read
-0.12 ns of setup at the slow corner. On the signoff command's parasitics the two ECO rounds went::

   [INFO FLW-0954] extracted parasitics         setup -0.818 ns (TNS -6.40 ns), hold -0.033 ns
   [INFO FLW-0954] hold repair                  setup 0.303 ns (TNS 0.00 ns), hold 0.050 ns
   [INFO FLW-0954] extracted parasitics         setup -0.262 ns (TNS -0.38 ns), hold 0.028 ns
   [INFO FLW-0954] hold repair                  setup 0.303 ns (TNS 0.00 ns), hold 0.050 ns

The first line of each round is the layout that it read, the second the ECO session's own estimate.

Sign-off of the final layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release_1)
     - release_1_1
   * - setup at slow, func
     - +0.019 ns
     - +0.226 ns (candidate queue 5 head to ingress 7 busy)
   * - hold at fast
     - +0.050 ns
     - -0.003 ns, 2 endpoints (fe_hit_valid[3] to ingress 3 input_valid)
   * - slew, capacitance
     - 0 pins over
     - slew: 4 pins at slow and 2 at typical over, worst 4.364 ns against 2.507 ns; capacitance: 2 SRAM B_DOUT pins at slow, 69.55 and 65.06 fF against 64 fF
   * - clock slew at typical
     - within 150 ps
     - 160.3 ps on one clock pin (u_fetcher.gen_channel[0].engine_busy)
   * - power on the workload, typical
     - 56.47 mW
     - 56.90 mW (clock network 31.78 mW)
   * - static IR drop
     - 0.10% VDD, 0.15% VSS
     - 0.12% VDD, 0.13% VSS
   * - wire length
     - 3,981,910 um
     - 3,929,010 um
   * - DRC, LVS, antennas, routing
     - clean
     - clean (DRC 1,956 s into the run)
   * - mutants
     - 27 of 30, control 17 of 20
     - 27 of 30, control 17 of 20
   * - record
     - within 2%
     - setup slack 0.226 ns against 0.019 ns, excepted endpoints 5,146 against 5,086

The failing items, as the command printed them::

   fail hold/func/fast_1p32V_m40C: -0.003227 ns (at least 0), fe_hit_valid[3] to gen_front[3].u_ingress.input_valid$_DFF_PN0_/D; 2 of 18590 endpoints miss, by 0.004581 ns in all
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_fetcher.gen_channel[1].u_capture_gate.u_gate/GATE 4.364 ns (at most 2.507), _69607_/Y 4.357 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst gen_channel[3].u_buffer.u_sram/B_DOUT[7] 69.55 fF (at most 64), gen_channel[4].u_buffer.u_sram/B_DOUT[3] 65.06 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 160.28 ps (at most 150), u_fetcher.gen_channel[0].engine_busy$_DFFE_PN0P_/CLK; 1 of 9005 pins over
   fail setup_slack_ns: 0.22635, recorded as 0.018519 (within 0.174)
   fail excepted_endpoints: 5146, recorded as 5086 (within 0.02)

Diagnosis
---------

The slew item is the enable of channel 1's capture clock gate. Its driver _69607_, an sg13g2_o21ai_1 at
(764.6, 899.6) um, sits next to the fetcher logic that computes it, while the gate stands at the SRAM pin
channel of channel 1 at (830.4, 366.7) um, 533 um away. The library has no stronger o21ai, and the second
ECO round only sizes gates and swaps pins, so the wire stayed on the one-size gate. The capacitance items
are read-data pins of SRAMs 3 and 4 that drive their capture flops over wires long enough to pass the
macro's 64 fF limit at the slow corner. The hold item is a front-end input 3 ps short at the fast corner,
where the second round's session estimated +0.050 ns. Release 1.0's layout had none of these, and they
come from the new placement, not from the handshake, which adds 10 registers. The record items follow
from the new layout too. Setup improved by 0.21 ns, and the setup path named in release 1.0 (candidate
queue head to ingress busy, 0.019 ns) now has 0.226 ns, so no structural change was made to it.

The reference bench failed test=history on both netlists alike at a clk_evt period of 12.5 ns::

   test=history             FAIL           -       -             -      0.5
     BENCH FAIL history read of channel 4 address 0 met a write without a snapshot to place it (time 67806900, clk_evt cycle 5425)
   11 of 12 runs passed at a clk_evt period of 12.5 ns

The RTL fails it in the same way at 12.5 ns (``make -f tb/tb.mk run TEST=history EVT_PERIOD_NS=12.5``),
and the same run passes at 8.70 ns, where the signoff command's bench and gate-level runs passed it. A
copy of rtl/ with the flush control of release 1.0 passes it at 12.5 ns. The check that fails is the
bench's own guard: a history read was sent while a hit could still be written to its address, with no
snapshot to order the two, so the bench cannot name the expected word and fails. The read is in the part
that reads channel 4 two records behind the generator while hits arrive there. Channel 4 had no hits
before that part, so a read of address 0 can be sent while the first hit is still on its way to the
buffer, and at 12.5 ns the command reaches the block in fewer clk_evt cycles than at 8.70 ns. The longer
flush after power-up moved the test's commands against its hits, so the race now happens at seed 1. The design's answer was not
judged, and the test was not changed in this run.
The word-stream comparison of the sky130 and IHP netlists passed (``PASS 20791 words equal``, 0 words at
a different time).

The proof step ran the harness of commit ef84b00, which let a synchronizer take an old value for longer
than the crossing bound. It proved phase and found counterexamples for stale, order, bound and clear
that fit no fixed-period timing (runs, Crossing proof). The harness was corrected after the run.

What follows
------------

A third ECO round that can buffer long nets from one-size drivers and the SRAM read-data pins, and repair
hold at the ports, on this layout, then a new run of ``make signoff`` of one commit. The test=history
failure at 12.5 ns must be understood before the reference bench can pass. Nothing of this run was
handed off as release 1.1.
