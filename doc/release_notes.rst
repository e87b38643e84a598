Release notes
=============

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

After release 1.0
-----------------

The reset and flush handshake between clk_evt and clk_link was reworked so that it holds with either clock at or below its specified frequency and the ratio of the periods anywhere from 1:4 to 4:1, whatever the reset timing. These changes are not released. The first ``make signoff`` of the changed design (run release_1_1, commit ef84b00) did not sign off: hold at the fast corner, slew and capacitance on a few pins and clock slew at typical failed, and the sky130 reference bench failed test=history at 12.5 ns (runs, Run release_1_1). After the ECO and testbench changes below, ``make signoff`` of commit 3b77155 (run candidate_1_1) signed the layout off, with 30 checks passed, and every own check passed except the proof of the handshake, whose stale, order and bound properties are not all decided (runs, Run candidate_1_1 and Crossing proof). Release 1.0 stays the delivered version, and it can be rebuilt from its commit.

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
     - ``make crossing-proof`` (SymbiYosys, abc pdr) of the handshake and both FIFOs, and ``make crossing-proof-parts``, which proves lemmas on the flush control and then each FIFO with the lemmas as assumptions
   * - ECO
     - each round reads the constraints again on its own layout, buffers drivers that have no stronger size (one-size gates, SRAM read-data pins), moves register clock pins over the clock slew limit to the nearest leaf of their tree, and adds a delay cell at each hold miss before the repair (runs, Run eco_1_1)
   * - build
     - ``make signoff`` writes only under build/; ``make runs-pictures`` copies the pictures into runs/, and the own checks run beside the signoff command

The changes that chip integration will see:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - After the change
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

Not checked for these changes: the netlist-level crossing of the new levels beyond the signoff command's structural check, and the proof of stale for the link FIFO, of order at every period pair and of the flush bound.
