Release notes
=============

Release 1.2
-----------

Release 1.2 is built from commit 13f60ec. It gives the block a clock tree designed for power and insertion delay (Specification, Clock tree), and flow estimates that agree with the signoff extraction. Function does not change: the RTL, the testbench and the directed cases are those of release 1.1. Its release run, release_1_2, was ``make signoff`` of that commit in a clean checkout (runs, Run release_1_2). The signoff command passed every check, and ``signoff run signoff/ceb.toml --release`` on the run's results printed ``SIGNOFF PASS ceb: 30 passed``. Every own check passed except the proof, whose parts reached their 3-hour limit beside the flow with 2 of 116 tasks undecided. Those two tasks were then proven by themselves on the same commit. The figures below equal those of run candidate_1_2, from which runs/signoff.csv was recorded. Release 1.1 can still be rebuilt from its commit.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - clock tree
     - a root buffer at each clock pin and a repeater every 500 um on the trunk; clock gates placed at the centre of their registers and cloned until each copy serves at most 64 registers within a half-perimeter of 400 um; leaf clusters of 8 within 60 um on sg13g2_buf_4, branch levels on sg13g2_buf_8 every 500 um at most, no dummy loads; every register clock pin on a leaf net (flow/config.mk, flow/cts_prepare.tcl, flow/post_cts.tcl)
   * - flow parasitics
     - flow/set_rc.tcl gives every stage the signoff extraction's wire resistance and via resistance, fitted layer capacitance and the slow and fast scaling; the final report reads one scaled SPEF per corner (runs, Parasitics correlation)
   * - flow constraints
     - data slew at most 1.0 ns in the flow SDC, since the global-route estimate misread slower nets (runs, Run trial_1_2); the signoff modes are unchanged
   * - own checks
     - ``make signoff`` checks the mean clock insertion delay at slow (clk_evt at most 2.40 ns, clk_link at most 1.14 ns) and that register clock pins hang only on leaf nets; the signoff configuration holds clock power at most 22.0 mW and power at most 48.0 mW as goals
   * - crossing check
     - 15 more runs with each clock's period varying from cycle to cycle up to 10% above nominal, at 1:1, 1.5 and 4 both ways (123 runs)
   * - documents
     - the interface and the integration notes state the period steadiness that the proof and the crossing check support; the specification has the clock tree plan; the design review has its rows C1 to C8

What chip integration sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2 (run release_1_2)
   * - clk_evt mean insertion delay, slow / typical / fast
     - 3.42 ns at slow
     - 2.24 / 1.43 / 0.97 ns
   * - clk_link mean insertion delay, slow / typical / fast
     - 1.14 ns at slow
     - 0.94 / 0.60 / 0.41 ns
   * - clock period steadiness
     - not stated
     - each period within nominal and 10% above it, from cycle to cycle (Interface, Resets and flushes)
   * - clock pins, other ports, outline, macros, power grid, port budgets
     - as delivered
     - unchanged; the port budgets count from the new mean arrival

Figures that moved (signoff command on the final layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release_1_1b)
     - Release 1.2 (release_1_2)
   * - clock power on the workload at typical
     - 31.79 mW
     - 18.64 mW
   * - power on the workload at typical
     - 56.91 mW
     - 43.76 mW
   * - clock pin slew at typical
     - 96.9 ps
     - 106.4 ps
   * - setup at slow before the ECO / after it
     - -0.818 / +0.063 ns
     - +0.271 / +0.402 ns
   * - hold at fast
     - +0.050 ns
     - +0.050 ns
   * - cell area
     - 1,155,400 um2
     - 1,116,683 um2
   * - static IR drop
     - 0.12% VDD, 0.13% VSS
     - 0.11% VDD, 0.09% VSS

Not checked
~~~~~~~~~~~

* The routed detour of the tree's first levels round SRAMs 3 and 4, and the SRAM clock lead after routing, are not measured on their own (Design review, rows C1 and C2). The insertion-delay check, the port-register check and hold at every corner see their effect.
* The crossing check's runs with varying periods did not fail with periods up to 4 times nominal either, so they do not find the proof's counterexamples for periods that change by a factor of 3 to 4.
* In run release_1_2 the proof's parts stopped at their 3-hour limit with link FIFO order, slot 0, at 1.5:1 and 1:4 undecided. Both were proven in a separate run of ``make crossing-proof-parts`` with those two tasks and the five that must fail, so the complete proof rests on two runs.
* The other items of release 1.1's Not checked still stand.

Release 1.1
-----------

Release 1.1 makes the reset and flush handshake between clk_evt and clk_link hold with either clock at or below its specified frequency and the ratio of the periods anywhere from 1:4 to 4:1, whatever the reset timing. It is built from commit 6d14740, and the commits after it add only run records and documents. The release run (run release_1_1b) was ``make signoff`` in a clean checkout of that commit, with an empty HOME and build/ a link to a new empty folder, followed by ``signoff run signoff/ceb.toml --release`` and ``--record`` on its results (runs, Run release_1_1b). signoff/pending and tb/pending were empty. The outline, floorplan, pins, power grid, constraints and flow settings are those of release 1.0, apart from the crossing entries that the new handshake's registers need in signoff/ceb.toml and constraints/ceb_crossings.sdc. Release 1.0 can still be rebuilt from its commit.

Two earlier builds of the changed design did not make the release: run release_1_1 (commit ef84b00) missed hold, slew, capacitance and clock slew items and the reference bench, and run candidate_1_1 (commit 3b77155) signed off but left the proof undecided (runs, Run release_1_1 and Run candidate_1_1).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - ceb_flush_control
     - the fixed settle count after a reset is replaced by a reset handshake (request, confirm and active-low acknowledge) through the same synchronizers as the flush phase, now five bits each way; the answering side stays blocked until it sees the confirm (Interface, Resets and flushes)
   * - crossing constraints and sign-off configuration
     - the crossing bound of half the shorter period covers the new levels through the same synchronizer pins; the signoff configuration names the new registers as synchronized crossings
   * - top-level testbench
     - test=restart writes a start while the matcher still waits on a wide window with the back end empty; the flush-length checks use 28 cycles of the slower clock; the history read of channel 4 in test=history waits until the take of the record that it reads is as old as the bench's write guard allows (it raced a write at a clk_evt period of 12.5 ns); cmd_ready, once up after a flush, may fall again only on a full command FIFO or a reset
   * - crossing check
     - 13 period pairs from 1:4 to 4:1 with sweeps of each reset, both, and a second reset across a flush; every capture checked bit by bit, and each side's published levels and pointer clear checked every cycle against the handshake tables; ``make crossing-check-1.0`` keeps the record of the 1.0 fault
   * - proof
     - ``make crossing-proof`` (SymbiYosys, abc pdr): phase with free clocks and pointer clears on the whole model, then, split at the four flush levels, twelve lemmas on the flush control, the flush bound with them, and stale and order of each FIFO with the lemmas in place of the flush control, at fixed periods of 1:1, 1.5:1 and 1:4; the link FIFO one slot of the chosen word per task, its order on the pointer distance proven separately, and every task after ABC's dprove reductions (runs, Crossing proof). ``make signoff`` runs it from its start beside the flow
   * - ECO
     - each round reads the constraints again on its own layout, buffers drivers that have no stronger size (one-size gates, SRAM read-data pins), moves register clock pins over the clock slew limit to the nearest leaf of their tree, and adds a delay cell at each hold miss before the repair (runs, Run eco_1_1)
   * - build
     - ``make signoff`` writes only under build/, so its hand-off manifest names a clean commit; ``make runs-pictures`` copies the pictures into runs/; the own checks run beside the signoff command and the proof beside the whole run

The changes that chip integration sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - minimum length of rst_evt_n
     - 2 clk_evt cycles
     - 2 clk_evt cycles, no clk_link cycles
   * - minimum length of rst_link_n
     - 2 clk_link cycles
     - 2 clk_link cycles, no clk_evt cycles
   * - clock ratio for resets and flushes
     - slower period at most 1.33 times the faster
     - any ratio from 1:4 to 4:1, either clock at or below its specified frequency; both clocks running through either reset
   * - flush length after the later release
     - at most 12 cycles of the slower clock
     - at most 28 cycles of the slower clock
   * - ports, pins, outline and power grid
     - as delivered
     - unchanged

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run release_1_1b
   * - ``make signoff``
     - ``make signoff exit status 0``; every own check passed
   * - signoff command, modes func and shift, slow, typical and fast
     - ``SIGNOFF PASS ceb: 30 passed``, the record 18 of 18
   * - signoff command with --release
     - ``SIGNOFF PASS ceb: 30 passed``, exit status 0; ``--record`` printed ``SIGNOFF PASS ceb: 29 passed`` (the record not applicable there) and rewrote runs/signoff.csv with no change
   * - handshake proof
     - ``crossing-proof PASS: whole model PASS, parts PASS``; 4 tasks on the whole model, 111 on the parts and 5 that must fail and do
   * - crossing check
     - 108 of 108 runs at 13 period pairs from 1:4 to 4:1; longest flush 25.47 cycles of the slower clock
   * - sky130 reference
     - 38,247 logic cells; 12 of 12 bench runs at 12.5 ns on both netlists; 20,791 of 20,791 workload words equal to the final IHP netlist
   * - scan shift, four-state reset, layout targets, TopMetal2, stricter antenna deck, four-state RTL check
     - pass
   * - hand-off views
     - written, manifest ``built from commit 6d147404572e5263306a96c5156425708a86d5b1``

Figures that moved against release 1.0 (run release_1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at slow
     - +0.019 ns, candidate queue 6 head to ingress 6 busy
     - +0.063 ns, candidate queue 5 head to ingress 7 busy; the rebuild met setup on that kind of path, so nothing was changed there
   * - hold at fast
     - +0.050 ns
     - +0.050 ns
   * - worst slew, worst capacitance
     - 0.588 ns against 0.595 ns, 284.7 fF against 300 fF
     - 0.570 ns against 0.595 ns at an SRAM address pin, 62.86 fF against 64 fF at an SRAM read-data pin
   * - clock slew at typical
     - within 150 ps
     - 96.9 ps
   * - power on the workload's activity, typical
     - 56.47 mW
     - 56.91 mW
   * - static IR drop
     - 0.10% VDD, 0.15% VSS
     - 0.12% VDD, 0.13% VSS
   * - wire length
     - 3,981,910 um
     - 3,928,705 um
   * - mutants on control logic
     - 17 of 20
     - 18 of 20
   * - flush length after the later release
     - at most 12 cycles of the slower clock
     - at most 28 cycles of the slower clock (25.47 in the crossing check)
   * - workload words compared with the sky130 reference
     - 20,802
     - 20,791, all equal

Not checked
~~~~~~~~~~~

* The proof runs at fixed period pairs of 1:1, 1.5:1 (clk_evt slower) and 1:4 (clk_evt faster) in solver steps. The pairs with clk_link the faster clock and other ratios rest on ``make crossing-check``. The proof leaves out clock stops, which the interface forbids during a reset and flush, and the other items of runs, Crossing proof, Left out.
* Every proof task that must pass runs ABC's dprove reductions before pdr; no invariant of those runs was checked separately.
* The netlist-level crossing of the new levels is checked by the signoff command's structural crossing check only.
* The other items of release 1.0's Not checked still stand, apart from its clock-ratio limit, which the interface no longer has.

Release 1.0
-----------

Release 1.0 hands ALCESTER-CEB over to chip integration as a hard macro on IHP SG13G2. It is built from commit 95a4fa8, and the commit that tags the release adds only run records and documents to it. The release run (run release_1) was ``make signoff`` in a clean checkout of that commit, with an empty HOME and an empty build folder, followed by ``signoff run signoff/ceb.toml --release`` on its results. signoff/pending and tb/pending were empty.

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Content
   * - RTL
     - the block ``ceb`` at full size, with IHP and sky130 wrappers for the SRAM and the clock gate
   * - Testbench
     - the top-level bench and its reference model, the crossing, four-state, scan shift and reset benches
   * - Constraints
     - the modes func and shift, built from one file each for clocks, ports and crossings
   * - Flow
     - the ORFS configuration and hooks from synthesis to GDS, and the two scripted ECO rounds
   * - Hand-off views
     - written by ``make handoff`` from the final layout of the release run (Integration notes, Views): routed database, GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supplies, SDC of both modes, the pin table, the sky130 reference netlist with its synthesis excerpts and the word-stream comparison, and a manifest with sizes, origins and the commit
   * - Documents
     - specification, interface, integration notes, design review and these notes

Sign-off
--------

The release run routed the frozen RTL to GDS, repaired timing in two scripted post-route ECO rounds on the signoff command's parasitics, and ran the signoff command and every own check (runs, Run release_1). Its figures equal those of the earlier run route_5 on the same routed database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run release_1
   * - signoff command, modes func and shift, slow, typical and fast
     - SIGNOFF PASS, 30 passed, the record within 2% of runs/signoff.csv
   * - signoff command with --release
     - SIGNOFF PASS, 30 passed
   * - setup at slow, hold at fast
     - +0.019 ns, +0.050 ns
   * - slew, capacitance, fanout
     - 0 pins over, worst slew 0.588 ns against 0.595 ns, worst capacitance 284.7 fF against 300 fF
   * - DRC and LVS
     - clean, no waiver
   * - static IR drop
     - 0.10% on VDD and 0.15% on VSS against 3%
   * - power on the workload's activity, typical
     - 56.47 mW
   * - outline
     - die 1,588.80 um by 2,377.62 um (3.7776 mm2) against the goal of 3.778 mm2
   * - layout targets, pin table, TopMetal2, stricter antenna deck
     - pass, 0 antenna items
   * - scan shift through the 8 chains, four-state reset, crossing check, four-state RTL check
     - pass
   * - sky130 reference
     - synthesized, 12 of 12 bench runs, 20,802 of 20,802 workload words equal to the final IHP netlist
   * - hand-off views
     - every view present and not empty, LEF and Liberty read back into OpenROAD

Known weaknesses
----------------

* Setup at the slow corner passes by 0.019 ns. The worst path, from a candidate queue head to the busy register of channel 6's ingress, runs through a nand4_1 and an o21ai_1 that drive 66 fF and 86 fF of wire for about 1.1 ns each, and the library has no stronger size of either. Hold passes by 0.050 ns at the fast corner.
* The flush handshake relies on the slower clock's period being at most 1.33 times the faster one's. At 1.59 with late synchronizer phase bits, the crossing check accepts a stale command word after rst_link_n. The specified clocks give 1.09.
* A flush phase whose domain is reset just after a clocked step can change twice within about 1 ns, so that the other side takes "cleared" for one sample. The crossing check leaves such changes out of its out-of-step check, and its word checks pass with them. The case is not shown to be harmless.
* Three mutants survive the signoff command's bench (27 of 30 caught). The timebase bit 23 is caught by test=timebase in ``make bench`` after 2^23 idle cycles (97 s), which does not fit the signoff command's 40 s bench budget. An event-queue index bit that no input reaches at depth 2 and a repeated FIFO clear that changes no register stay uncaught.
* test=restart does not catch a pending start that waits for the back end alone and not for the matcher.
* The flow's own timing reports read about 0.5 ns more hopeful than the signoff command at the slow corner, so the ECO repairs on the signoff command's parasitics, to a 0.3 ns margin, because its estimates of new nets were 0.18 ns more hopeful than extraction in one round.
* Tie cells stand at one for each register without a reset plus the SRAMs' constant pins, far above the early estimate of about 2,000.

Not checked
-----------

* DRC reads the SRAM macros as abstracts, so the inside of each SRAM is not checked. The kit's layout of the macro is taken as it is.
* Density rules are left to the chip, which adds fill over the whole die. The block's own fill is the filler cells of its rows.
* The sky130 reference is a synthesized netlist that is never placed. Its SRAM has only a typical view, which also stands in at the slow corner, so every reference timing figure through an SRAM pin is an estimate, and the reference's timing is not a target.
* The timing views are abstract models without on-chip variation derates, and their SPEF files come from the kit's one set of extraction rules.
* The clock-ratio limit of the flush handshake is checked only by simulation at the periods that ``make crossing-check`` runs.
