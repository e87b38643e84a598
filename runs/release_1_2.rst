Release 1.2 runs
================

Run release_1_2
---------------

Run release_1_2 was ``make signoff`` of commit 13f60ec, which holds the record renewed from run
candidate_1_2, in a clean clone under /work with an empty HOME, build/ a link to a new empty folder
and THREADS=8, the proof from the start beside the flow on 6 threads (09:34 to 14:16 UTC). Release
1.2 is built from that commit. signoff/pending and tb/pending were empty. The clone had no change
afterwards, and the hand-off manifest reads ``built from commit
13f60ec58d41ff0535d6bb8f715d522f9b0a3ba7``. Its summary (build/signoff_all/summary.txt)::

   flow                   8020 s  pass
   parasitics_base         174 s  pass
   eco                    3274 s  pass
   parasitics_eco          137 s  pass
   eco2                   1441 s  pass
   layout_picture            4 s  pass
   layout_targets            7 s  pass
   clock_slew                0 s  pass
   topmetal2                 5 s  pass
   antenna_strict         1493 s  pass
   scan_shift              171 s  pass
   reset_xcheck             13 s  pass
   crossing_check         1095 s  pass
   xcheck                    3 s  pass
   reference_synth         102 s  pass
   reference_bench         711 s  pass
   reference_compare         9 s  pass
   crossing_proof        11360 s  FAIL
   crossing-proof-whole PASS, 4 of 4 proven, 559 s
   crossing-proof-parts FAIL, 114 of 116 as expected, 10800 s, time-out after 10800 s
   crossing-proof FAIL: whole model PASS, parts FAIL
   signoff                3339 s  pass
   SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_insertion          45 s  pass
   clock_leaf_nets           4 s  pass
   handoff                 245 s  pass

``make signoff`` exited with status 2 because of the proof. Its parts stopped at their limit of
10,800 s with two tasks undecided, link_order_6_4_slot0 and link_order_2_8_slot0. The other 109
tasks to prove were proven and the 5 that must fail failed. The machine was slower than in run
candidate_1_2 (flow 8,020 s against about 5,500 s, the first ECO round 3,274 s against about
1,200 s), and the parts had finished in 6,827 s there. Those two tasks were then run by themselves on
the same clone, while the own checks went on::

   make crossing-proof-parts FORMAL_BUILD=build/formal_rerun CROSSING_PARTS_THREADS=2 \
        CROSSING_PARTS_TASKS="link_order_6_4_slot0 link_order_2_8_slot0"

   link_order_6_4_slot0   expect PASS PASS     393 s
   link_order_2_8_slot0   expect PASS PASS     423 s
   crossing-proof-parts PASS, 7 of 7 as expected, 921 s

With it every task of the proof is decided as expected, over two runs of the same commit.

``signoff run signoff/ceb.toml --release --out FOLDER -j 7`` on the run's results, started in the
clone with an empty HOME once the second ECO round had written the final layout (13:20 to 13:48
UTC, beside the own checks), printed ``SIGNOFF PASS ceb: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` and exited with status 0. Its record check passed 18 of 18 items, so the
figures equal those that runs/signoff.csv holds from run candidate_1_2. The ECO's first line, the
own clock checks and the sign-off figures repeat run candidate_1_2's::

   [INFO FLW-0926] 176 clock gates, 225 copies added, 401 placed at the centre of their registers
   [INFO FLW-0954] extracted parasitics         setup 0.271 ns (TNS 0.00 ns), hold -0.003 ns
   clk_evt  registers  8776  minimum 2.009  mean 2.238  maximum 2.511 ns  limit 2.40 ns  within
   clk_link registers   229  minimum 0.911  mean 0.935  maximum 0.961 ns  limit 1.14 ns  within
   clock-leaf-nets PASS: every register clock pin on a leaf net, every SRAM on its own branch
   figures: ... cell_area_um2=1.1167e+06 ... power_mw=43.76 period_ns=8.7 setup_slack_ns=0.40223
            hold_slack_ns=0.050173 timed_endpoints=42503 exceptions=16 excepted_endpoints=5148

.. list-table::
   :header-rows: 1

   * - Figure (signoff command, final layout)
     - Release 1.1 (release_1_1b)
     - Release 1.2 (release_1_2)
     - Release 1.2 target
   * - clock_power_mw
     - 31.79
     - 18.64
     - at most 22.0
   * - power_mw
     - 56.91
     - 43.76
     - at most 48.0
   * - clk_evt mean clock arrival at slow
     - 3.42 ns
     - 2.238 ns
     - at most 2.40 ns
   * - clk_link mean clock arrival at slow
     - 1.14 ns
     - 0.935 ns
     - at most 1.14 ns
   * - clock pin slew at typical
     - 96.9 ps
     - 106.4 ps
     - at most 150 ps
   * - setup at slow, both modes / hold at every corner
     - +0.063 / +0.050 ns
     - +0.402 / +0.050 ns
     - at least 0
   * - setup at slow before the ECO
     - -0.818 ns
     - +0.271 ns
     - no worse than -0.15 ns

The own checks gave: 123 of 123 crossing-check runs (longest flush 25.47 cycles of the slower
clock), scan shift through 8 chains (1,254 x 6, 1,252 and 229 registers), the stricter antenna deck
with 8 items standing at ratio 201.8 (up to 220 may stand), and the sky130 reference (38,247 logic
cells) 12 of 12 bench runs on both netlists with 20,791 of 20,791 workload words equal. Not checked
here: whether the final database equals run candidate_1_2's byte for byte, since that build was not
kept.

Run candidate_1_2
-----------------

Run candidate_1_2 was ``make signoff`` of commit c96db1a in a clean clone under /work, with an
empty HOME, build/ a link to a new empty folder and THREADS=8, the proof from the start on 6
threads (23:56 to 02:56 UTC; the flow took 92 minutes beside other runs on the machine). The clone
was unchanged afterwards, and the hand-off manifest names the commit. It ended with::

   SIGNOFF FAIL ceb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   make signoff exit status 2

Every other check of the signoff command and every own check passed. The record check fails
whenever a recorded figure moves, and four did::

   fail cell_area_um2: 1.1167e+06, recorded as 1.1554e+06 (within 2.31e+04)
   fail excepted_endpoints: 5148, recorded as 5146 (within 0.02)
   fail power_mw: 43.76, recorded as 56.914 (within 1.14)
   fail setup_slack_ns: 0.40223, recorded as 0.062712 (within 0.174)

``signoff run signoff/ceb.toml --record`` on its results, in the clone with an empty HOME,
printed ``SIGNOFF PASS ceb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
and exited with status 0. It wrote 16 figures to runs/signoff.csv, among them power_mw 43.76,
setup_slack_ns 0.40223, hold_slack_ns 0.050173, cell_area_um2 1.1167e+06 and excepted_endpoints
5148, and that file is committed in 13f60ec, whose release run is run release_1_2 (above).

The tree step and the ECO rounds reported::

   [INFO FLW-0926] 176 clock gates, 225 copies added, 401 placed at the centre of their registers
   [INFO FLW-0925] 30 register clock pins moved to leaf nets, 3 leaf buffers added
   [INFO FLW-0954] extracted parasitics         setup 0.271 ns (TNS 0.00 ns), hold -0.003 ns
   [INFO FLW-0954] hold repair                  setup 0.399 ns (TNS 0.00 ns), hold 0.050 ns
   [INFO FLW-0954] extracted parasitics         setup 0.402 ns (TNS 0.00 ns), hold 0.047 ns
   [INFO FLW-0954] hold repair                  setup 0.402 ns (TNS 0.00 ns), hold 0.050 ns

The first line is the routed database before the ECO on the signoff command's parasitics; the
flow's own final report read +0.271 ns setup as well. The new own checks printed::

   clk_evt  registers  8776  minimum 2.009  mean 2.238  maximum 2.511 ns  limit 2.40 ns  within
   clk_link registers   229  minimum 0.911  mean 0.935  maximum 0.961 ns  limit 1.14 ns  within
   clock-insertion PASS: 2 clocks within their mean insertion delay limit
   9005 register clock pins on 2009 nets, 8 SRAM macros
   clock-leaf-nets PASS: every register clock pin on a leaf net, every SRAM on its own branch

.. list-table::
   :header-rows: 1

   * - Figure (signoff command, final layout)
     - Release 1.1 (release_1_1b)
     - candidate_1_2
     - Release 1.2 target
   * - clock_power_mw
     - 31.79
     - 18.64
     - at most 22.0
   * - power_mw
     - 56.91
     - 43.76
     - at most 48.0
   * - clk_evt mean clock arrival at slow
     - 3.42 ns
     - 2.238 ns
     - at most 2.40 ns
   * - clk_link mean clock arrival at slow
     - 1.14 ns
     - 0.935 ns
     - at most 1.14 ns
   * - clock pin slew at typical
     - 96.9 ps
     - 106.4 ps (u_fetcher.gen_channel[0].token_capture)
     - at most 150 ps
   * - register clock pins on a net that also drives clock buffers or gates
     - 45 nets
     - none
     - none
   * - setup at slow, both modes / hold at every corner
     - +0.063 / +0.050 ns
     - +0.402 / +0.050 ns
     - at least 0
   * - setup at slow before the ECO
     - -0.818 ns
     - +0.271 ns
     - no worse than -0.15 ns

Other figures: sequential power 19.26 mW, cell area 1,116,683 um2 (1,155,400 in release 1.1),
61,056 placed cells, wire length 3,908,694 um, static IR drop 0.11%, port skew 0.233 ns. The worst
setup path runs from candidate queue 6's head to candidate queue 0's free flag, and the worst
hold is +0.050 ns at fast on a leaf FIFO word's scan input. The proof passed (4 of 4 on the whole
model, 116 of 116 parts as expected, 6,827 s), the crossing check 123 of 123 (longest flush 25.47
cycles of the slower clock), and the sky130 reference (38,247 logic cells) 12 of 12 bench runs on
both netlists with 20,791 of 20,791 workload words equal.

The clk_evt insertion delay is 0.31 ns above run trial_1_2's, which had 112 gate copies where this
run has 225 and ran no repair_design after the tree.


Run trial_1_2
-------------

Run trial_1_2 was ``make signoff`` of the working tree as of commit 2edc089 without the review
fixes of rows C3 to C5 (Design review, Release 1.2: clock tree), in a copy under /work with an
empty HOME and a new build folder, THREADS=8. The proof was left out of it (its step printed a
line and passed), since no RTL had changed. It was the first layout with the release 1.2 tree and
with the flow's wire values matched to the signoff extraction (runs, Parasitics correlation).

The flow took 61 minutes with no global-route overflow. The tree step placed the gates and
reported::

   [INFO FLW-0924] 176 clock gates, 112 copies added, 288 placed at the centre of their registers
   [INFO FLW-0925] 33 register clock pins moved to leaf nets, 0 leaf buffers added

The ECO's first line reads the routed database on the signoff command's parasitics, and the
flow's own final report read the same figure::

   [INFO FLW-0954] extracted parasitics         setup -0.434 ns (TNS -0.46 ns), hold -0.002 ns
   finish__timing__setup__ws -0.434421

The worst path was a recovery check from the clk_evt reset synchronizer through its scan bypass
mux (1.62 ns of slew at slow) and a chain of sg13g2_buf_1 to a candidate queue's RESET_B. At
global route the estimate had read +0.06 ns. Commit c96db1a therefore limits data slew in the flow
constraints to 1.0 ns. On this layout 530 driver outputs had more than 1.0 ns at slow.

The signoff command printed ``SIGNOFF FAIL ceb (not signed off): 28 passed; failed: electrical,
record``. The record check fails on any change of the recorded figures. The electrical check found
the fanout that review row C3 predicted::

   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_matcher.u_window_gate.gated_clk_1/X 16 (at most 8), ...

Every own check passed, the new ones included::

   clock_insertion          36 s  pass
   clock_leaf_nets           3 s  pass

.. list-table::
   :header-rows: 1

   * - Figure (signoff command, final layout)
     - Release 1.1 (release_1_1b)
     - trial_1_2
     - Release 1.2 target
   * - clock_power_mw
     - 31.79
     - 15.78
     - at most 22.0
   * - power_mw
     - 56.91
     - 40.61
     - at most 48.0
   * - clk_evt mean clock arrival at slow
     - 3.42 ns
     - 1.930 ns
     - at most 2.40 ns
   * - clk_link mean clock arrival at slow
     - 1.14 ns
     - 0.935 ns
     - at most 1.14 ns
   * - clock pin slew at typical
     - 96.9 ps
     - 141.0 ps (u_matcher.reduce_time[47])
     - at most 150 ps
   * - setup at slow / hold at fast
     - +0.063 / +0.050 ns
     - +0.294 / +0.050 ns
     - at least 0
   * - setup at slow before the ECO
     - -0.818 ns
     - -0.434 ns
     - no worse than -0.15 ns

Sequential power was 19.43 mW against 19.51 mW, so the saving is the tree's. The clock pin slew
came within 9 ps of its limit on a leaf of the matcher, which was not examined further.
