# ALCESTER-CEB

ALCESTER-CEB is the coincidence-window event builder of an eight-channel spectroscopy digitizer. It stamps each front-end hit with a coarse time, keeps it in that channel's 512 x 32 SRAM buffer, decides one candidate per clk_evt cycle against a programmable coincidence window with majority, required and veto masks, merges accepted events into timestamp order and sends them as 64-bit words to the readout link through an asynchronous FIFO. Configuration and read-backs travel in-band on the link. The block is implemented flat on IHP SG13G2 at 115 MHz, and the same RTL is synthesized on sky130hd at 80 MHz as a reference.

![routed layout after the timing ECO, run release_1_2](runs/layout.png)

**Release 1.2** (built from commit 13f60ec) is the released version (runs/release_1_2.rst, doc/release_notes.rst). It gives the block a clock tree designed for power and insertion delay (Specification, Clock tree) and flow estimates that agree with the signoff extraction; function is unchanged. Its release run, release_1_2, was `make signoff` of that commit in a clean checkout with an empty HOME and an empty build folder. The signoff command printed `SIGNOFF PASS ceb: 30 passed`, and every own check passed except the proof of the flush handshake, whose parts reached their 3-hour limit beside the flow with 2 of 116 tasks undecided (link FIFO order, slot 0, at 6:4 and 2:8), so `make signoff` ended with exit status 2. Those two tasks, run again by themselves on the same commit while the own checks went on, were proven in 393 and 423 s. `signoff run signoff/ceb.toml --release` on the run's results printed `SIGNOFF PASS ceb: 30 passed` and exited with status 0. Release 1.1 (built from commit 6d14740, recorded in 33db833) and release 1.0 (built from commit 95a4fa8, recorded in 3c43d62) can still be rebuilt from their commits.

| Release 1.2 target | Release 1.1 (release_1_1b) | Target | Release 1.2 (release_1_2) |
|---|---|---|---|
| clock power, workload at typical | 31.79 mW | at most 22.0 mW | 18.64 mW |
| power, workload at typical | 56.91 mW | at most 48.0 mW | 43.76 mW |
| clk_evt mean insertion delay at slow, all registers | 3.42 ns | at most 2.40 ns | 2.238 ns |
| clk_link mean insertion delay at slow, all registers | 1.14 ns | at most 1.14 ns | 0.935 ns |
| clock pin slew at typical | 96.9 ps | at most 150 ps | 106.4 ps |
| register clock pins on a net that also drives clock buffers or gates | 45 nets | none | none |
| setup at slow, both modes / hold at every corner | +0.063 / +0.050 ns | at least 0 | +0.402 / +0.050 ns |
| setup at slow on the routed database before the ECO | -0.818 ns | no worse than -0.15 ns | +0.271 ns |

## Targets and results

The table below is release 1.2's. Figures are from run release_1_2, `make signoff` of commit 13f60ec: the signoff command on the final layout after its two ECO rounds (flow variant eco2) and the project's own checks, unless the run column says otherwise. The signoff command's record check passed, so its figures equal those of runs/signoff.csv, which `--record` wrote from the results of run candidate_1_2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_evt setup, slow corner, 5% OCV | 8.70 ns, slack >= 0 | +0.402 ns (candidate queue 6 head to candidate queue 0 free flag); +0.271 ns before the ECO | release_1_2 eco2 |
| hold, every corner and mode | slack >= 0 | +0.050 ns at fast, +0.117 ns at slow | release_1_2 eco2 |
| slew | Liberty and macro limits | 0 pins over; worst 0.588 ns against 0.595 ns at an SRAM data input pin | release_1_2 eco2 |
| capacitance | Liberty and macro limits | 0 pins over; worst 56.71 fF against 64 fF at an SRAM read-data pin | release_1_2 eco2 |
| clock slew | 150 ps | 106.4 ps at typical | release_1_2 eco2 |
| routing, antennas | no violation | 0 router violations, 0 antenna nets; in the stricter antenna deck 8 items on one net at ratio 201.8 against 200, within the 220 that may stand | release_1_2 eco2 |
| DRC, LVS | clean, no waiver | clean (density not checked, SRAM inside not checked) | release_1_2 eco2 |
| static IR drop | 3% per rail | 0.11% on VDD, 0.09% on VSS, fed over the TopMetal1 pins | release_1_2 eco2 |
| power, workload activity | reported; release 1.2 goals 48 mW and 22 mW of clock | 43.76 mW at typical, of it 18.64 mW in the clock network, glitches not counted | release_1_2 eco2 |
| decisions and output words per 1000 cycles | 1000 | 1000 and 1000 | bench test=workload |
| output records per clk_evt cycle | requirements: 1; specification: one link FIFO word per cycle, headers included | **missed**: 0.61 at candidate depth 2 and 0.65 at depth 6 with a hit on every channel in every cycle at WINDOW 64, because each event's two header words share the link FIFO's one write per cycle | rate_latency |
| accept decision after its window closes | requirements: at most 6 cycles after the close; specification: at most 6 cycles after the later of the close and the cycle in which the candidate becomes the oldest undecided one with the matcher not stalled | **missed** against the requirements: 10 cycles after the close for the last of eight candidates closing together at WINDOW 0, because the matcher decides one candidate per cycle, oldest first; the specification's figure never fired | rate_latency; bench, all runs |
| first record in the link FIFO after the accept | at most 12 cycles, output path idle | never fired | bench, all runs |
| resets and flushes | any ratio 1:4 to 4:1, flush within 28 slower cycles | 123 of 123 crossing-check runs pass, longest flush 25.47 slower cycles at 1:1; the 1.0 handshake fails 21 of 32 runs at 1.5 and 1.59 | release_1_2; make crossing-check-1.0 (runs/crossing_check.rst) |
| handshake proof | full proof | proven: phase with free clocks; pointer clears, the flush lemmas, the flush bound, stale and order of both FIFOs and the link FIFO pointer distance at fixed periods of 1:1, 1.5:1 and 1:4 (115 tasks, and 5 that must fail and do). In run release_1_2 the parts reached their 3-hour limit with link FIFO order slot 0 at 1.5:1 and 1:4 undecided; both were proven alone on the same commit | release_1_2 and its proof rerun, make crossing-proof (runs/crossing_proof.rst) |
| size (logic cells) | plan about 31,000, corrected to 36,700 | 39,063 (39,061 at RTL freeze) | signoff size |
| outline | 52% starting utilization, 1.5:1 tall | core 1,568.64 x 2,354.94 um (51.96%), die 1,588.80 x 2,377.62 um (3.7776 mm2), fixed in the flow settings | release_1_2, CI floorplan check |
| pin sides and order, macro orientation | the floorplan's | pass on the final database | release_1_2, make flow-layout-check |
| TopMetal2 and TM2.bR | no shape, 5 um rule | no shape | make gds-topmetal2 |
| scan | 8 chains, none mixing clocks | 1,254 x 6, 1,252 and 229 registers; every chain shifts | release_1_2, make scan-shift |
| control outputs after reset | never unknown | none unknown | release_1_2, make reset-xcheck, make xcheck |
| mutants, coverage | limits | 27 of 30 and 18 of 20 on control logic; 100% lines, 98.9% branches | release_1_2, signoff |
| gate-level bench, equivalence, crossings | pass | pass on the final netlist | release_1_2 eco2 |
| sky130 reference | same cycle latency, equal word stream | 38,247 logic cells; 12 of 12 bench runs at 12.5 ns on both netlists; 20,791 of 20,791 workload words equal | release_1_2, make reference-bench reference-compare |

## Status

Release 1.2 closes the clock tree for power and insertion delay (doc/release_notes.rst, Release 1.2): the tree plan and its review (Design review, rows C1 to C8), the release 1.1 clock power analysis (runs/clock_power_1_1.rst), the tree trials (runs/clock_tree_1_2.rst), the parasitics correlation (runs/parasitics_correlation.rst), the crossing check with varying periods and the period-steadiness statement (Interface, Resets and flushes), run candidate_1_2 and the release run release_1_2. Review rows C1 and C2 (the tree's detour round SRAMs 3 and 4 and the SRAM clock lead after routing) are left as they are, covered only by the insertion-delay, port-register and hold checks.

tb/pending is empty. signoff/pending was empty at the release's commit and now holds two rows under the project's own keys, record_rate and accept_latency, for the requirements' output record rate and accept latency, which the design misses (Targets and results).

`make signoff` (scripts/signoff_all.sh) chains the flow, the ECO, the signoff command and the own checks, and ends with `make handoff`. Each ECO round is kept while its input database, constraints, SPEF (without the date line) and flow settings are unchanged, so a rerun on an unchanged checkout goes straight to the signoff command.

## Known weaknesses

- The clock tree's first branch points stand in the pin channels of pairs 2/3 and 4/5, so the wires from its root in the gap between channels 3 and 4 go round SRAMs 3 and 4, and some SRAM branch feeds go round two macros (Design review, rows C1 and C2). The detour and the SRAM clock lead after routing are not measured on their own; only the insertion-delay, port-register and hold checks see them.
- The clock tree's insertion delay and power come from the tree builder with settings and two hooks; its trunk and taps are not placed by script, so they follow the sinks of each placement.
- repair_timing's trial moves leave the nets that they restore on placement estimates, on which a port's net read 48 ps slower than extracted, so the session can count a hold path as repaired with no change (runs/eco_1_1.rst). Each round therefore adds a delay cell at every hold miss on the extracted parasitics before the repair runs. The second round's setup repair reported +0.302 ns where the signoff command read +0.063 ns.
- The matcher stalls while the output path is full. With a hit on every channel in every cycle at WINDOW 64 and MAJORITY 2, events of about three records need about five link FIFO words each, and the block decided 0.197 candidates per cycle (runs/rate_latency.rst).
- The bench's latency check assumes an idle link path and does not see words of earlier events still in the link FIFO. With clk_link at 34.8 ns against clk_evt at 8.70 ns (4:1), test=restart fails it (first record 1,625.5 ns after its window against a limit of 330.6 ns). The bench's default runs use 8.70 and 8.0 ns and are not affected.
- `make signoff` runs the proof beside the flow, and the proof's parts stop at 3 hours. In run release_1_2 the flow took 134 minutes, against 92 in run candidate_1_2, and the parts stopped with 2 of 116 tasks undecided, so `make signoff` failed there while the signoff command passed. The two tasks took under 8 minutes each when run by themselves (runs/release_1_2.rst).
- The proof of the flush handshake (runs/crossing_proof.rst, Complete proof) covers fixed clock periods at the pairs 1:1, 1.5:1 (clk_evt slower) and 1:4 (clk_evt faster) in solver steps; the pairs with clk_link the faster clock and other ratios rest on `make crossing-check`. stale, order and bound are proven on a split model whose FIFO tasks assume lemmas proven on the flush control, each link FIFO task takes one slot of the chosen word, and every task that must pass runs ABC's dprove reductions before pdr. With clocks whose period may change by a factor of 3 to 4 from one cycle to the next, pdr finds counterexamples for stale, order and bound, which no fixed-period timing fits.
- Both clocks must run through either reset and until the flush ends. With a clock stopped during the other domain's reset, the proof finds a pointer clear while the other side is open (`make crossing-proof-stop`, Design review row F13).
- A reset moves a phase from released (01) to blocked (10) in one step, so the other side can capture a mix for one cycle. The receiving steps take it as the old or the new value or wait one more cycle (Interface, Resets and flushes). The crossing check counts such captures (reset_mixes) and accepts them only across a reset, and the proof lets each first stage take either value of a changing bit.
- Mutants of the signoff command's draw that survive its bench in run release_1_1b: 3 of 30, and 2 of 20 on control logic (27 of 30 and 18 of 20 caught). One more was caught there since run release_1_1: the listening term of the clk_link side (its ports opened before it had joined) fails the bench's check that cmd_ready, once up after a flush, falls again only on a full command FIFO or a reset. Three handshake mutants (a stuck value where the clk_link side stops answering, its pointer clear without the listening term, and its join in the step that lowers the request) fail `make crossing-check`, whose model now follows each side's published levels and pointer clear against the handshake tables, but not the signoff command's bench, because the specification allows what they do at the block's ports. The event-queue index bit (step 6 of the protect search) needs 7 unfetched events, which the default candidate depth of 2 cannot build against a leaf FIFO of 4, so it is taken as equivalent at that depth, without a proof; depth 3 and up were not tried. test=timebase catches the timebase bit 23 in `make bench` (2^23 idle cycles), which does not fit the signoff command's 40 s bench runs.
- The flow's final report now reads one scaled extraction per corner and equals the signoff command's setup figure (runs/parasitics_correlation.rst, which also corrects the via-resistance explanation of runs/route_5.rst). The global-route estimate still read 0.56 ns more hopeful than the extraction on the worst path of the release 1.1 layout, because layer values can't follow local wiring density; the flow therefore limits data slew to 1.0 ns. flow/set_rc.tcl names the corners slow and fast, so a flow session with other corner names stops on it, and its values without a corner also reach the flow's own IR-drop analysis (the signoff command uses the kit's).
- The crossing check varies each clock's period by up to 10% above nominal (Interface, Resets and flushes). Its random runs passed even with periods up to 4 times nominal, on the release 1.0 handshake too, so they do not find the proof's counterexamples for periods that change by a factor of 3 to 4 (runs/crossing_check.rst).
- The ECO's session reads new and changed nets on placement estimates, which were 0.18 ns more hopeful than the extracted wires in one round (+0.111 ns in the session, -0.069 ns at sign-off). It therefore repairs to a 0.3 ns margin and chooses drivers at limits 5% tighter. A round after the first cannot insert buffers through repair_timing (RSZ-0074 on the first round's reroutes), so it only sizes gates and swaps pins there. The buffers beside one-size drivers and SRAM pins and the delay cells at hold misses are inserted by the round's own edits, which every round makes.
- The routes beside the SRAM column are sensitive to the vertical tracks left to global routing. With Metal2 at 0.65 and Metal4 at 0.15 a route missed setup by 4.4 ns (runs/route_3.rst).
- The kit's own TM2.bR code missed two wide TopMetal2 lines 3 um apart in a generated case (runs/own_checks.rst). The block draws nothing on TopMetal2, and the project's script measures the rule.
- Tie cells: one for each register without a reset plus the SRAMs' constant pins, far above the early estimate of about 2,000.
- The hand-off SPEF files are extracted with the kit's one set of rules at every corner, while the signoff command scales its own extraction for the slow and fast corners.

## Use

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Icarus Verilog 13 or newer, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), KLayout with its Python module, and the IHP SG13G2 and sky130A kits in $PDK_ROOT.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under signoff, the flow through global placement with its checks, early sign-off and the floorplan check, and a short part of the handshake proof (at 1:1 the lemmas, command FIFO stale and one slot each of link FIFO stale and order, and the tasks that must fail) |
| `make -f tb/tb.mk bench-all` | the bench at the default candidate depth (2) and at depths 2 and 6 |
| `make flow-final` | the IHP flow to the routed database and GDS in build/flow |
| `make flow-eco` | the post-route timing ECO, as the flow variant eco, on the signoff command's parasitics |
| `make signoff` | flow, ECO, the signoff command and every own check below, with a summary in build/signoff_all |
| `make scan-shift`, `make reset-xcheck` | scan shift through every chain, and the four-state reset simulation, on the final netlist |
| `make gds-topmetal2`, `make gds-antenna` | no TopMetal2 and the TM2.bR spacing, and the stricter antenna deck, on the final GDS |
| `make clock-insertion`, `make clock-leaf-nets` | the mean clock insertion delay of each clock at the slow corner against the limits in signoff/clock_tree.tcl, and every register clock pin on a leaf net with each SRAM on its own branch, on the signoff command's database and parasitics (`CLOCK_CHECK_BUILD=FOLDER` for another build folder) |
| `make tree-estimate TREE_ODB=FILE` | a database's clock tree before routing from placement estimates: mean, earliest and latest register clock arrival at slow, and the tree cells' power at typical with a signed-off run's workload activity (runs/clock_tree_1_2.rst) |
| `make flow-parasitics-correlation` | setup and hold of one routed layout on the flow's estimates, with the platform's and the project's wire values, against the signoff command's parasitics (runs/parasitics_correlation.rst) |
| `make flow-layout-check` | outline, utilization, macros, keep-outs, pin sides and order, and the pin table on the final database |
| `make flow-layout-picture`, `make flow-congestion-picture`, `make flow-picture` | pictures of the final layout, its congestion map and the placement, drawn in build/flow/pictures |
| `make runs-pictures` | copies those pictures into runs/ (no other target writes a committed file) |
| `make crossing-check`, `make xcheck` | the flush and crossing check at 13 clock-period pairs from 1:4 to 4:1 and at 5 of them with each period varying up to 10% above its nominal, and the four-state check of the RTL |
| `make rate-latency` | the output record rate with a hit on every channel in every cycle (candidate depths 2 and 6) and each decision's distance from its window close with eight candidates closing together, measured on the RTL with Verilator (runs/rate_latency.rst) |
| `make crossing-check-1.0` | the crossing check on the release 1.0 handshake at ratios 1.5 and 1.59, which must fail |
| `make crossing-proof` | the SymbiYosys proof of the flush handshake and both FIFOs at the period pairs 1:1, 1.5:1 and 1:4: `make crossing-proof-whole` and `make crossing-proof-parts` (over an hour on 6 threads) |
| `make crossing-proof-whole` | phase with free clocks and pointer clears at the three pairs, on the whole model |
| `make crossing-proof-parts` | the proof split at the four flush levels: lemmas on the flush control, the flush bound with them, then stale and order of each FIFO with the lemmas as assumptions (the link FIFO one slot of the chosen word per task, its order with the pointer distance proven separately) |
| `make crossing-proof-free`, `make crossing-proof-stop`, `make crossing-proof-old` | the proof with free clocks, with a clock stopped during the other reset (must fail), and on the release 1.0 handshake |
| `make reference-synth reference-bench reference-compare` | the sky130 reference, its bench run and the word-stream comparison |
| `make handoff` | routed database, GDS, LEF, Liberty and SPEF per corner, netlists, SDC by mode, pin table and the sky130 reference's netlist, excerpts and comparison in build/handoff/views, with a manifest; the LEF and Liberty views are read back into OpenROAD |
| `make handoff-pin-doc` | the pin table of doc/integration.rst, from the hand-off views |
| `make integration-figures INTEGRATION_RUN=NAME` | the generated tables of doc/integration.rst (insertion delays, supply pins, IR drop, scan chains, SRAM tie-offs) from a run's build folder |
| `make clock-power INTEGRATION_RUN=NAME` | the clock network power of a run's build folder by tree level, part of the tree, clock gate and RTL unit, and its longest clock routes, written under build/integration (runs/clock_power_1_1.rst) |

`build/` is a link to a folder outside the checkout and is never committed. Documents are in doc/ (specification, interface, integration notes, design review, release notes) and run records in runs/.
