# ALCESTER-CEB

ALCESTER-CEB is the coincidence-window event builder of an eight-channel spectroscopy digitizer. It stamps each front-end hit with a coarse time, keeps it in that channel's 512 x 32 SRAM buffer, decides one candidate per clk_evt cycle against a programmable coincidence window with majority, required and veto masks, merges accepted events into timestamp order and sends them as 64-bit words to the readout link through an asynchronous FIFO. Configuration and read-backs travel in-band on the link. The block is implemented flat on IHP SG13G2 at 115 MHz, and the same RTL is synthesized on sky130hd at 80 MHz as a reference.

![routed layout after the timing ECO, run release_1](runs/layout.png)

**Release 1.0** is built from commit 95a4fa8, and the release commit adds only run records and documents to it. `make signoff` in a clean checkout of that commit, with an empty HOME and an empty build folder, routed run release_1 of the frozen RTL (commit 5f8f32b) to GDS and repaired it in two scripted post-route ECO rounds. The signoff command reported `SIGNOFF PASS ceb: 30 passed` in both modes at every corner, and `signoff run signoff/ceb.toml --release` on the same results passed as well. signoff/pending and tb/pending are empty (runs/release_1.rst, doc/release_notes.rst). The setup margin at the slow corner is thin, +0.019 ns.

## Targets and results

Figures are from the release run release_1, `make signoff` of commit 95a4fa8 in a clean checkout: the signoff command on the final layout after its two ECO rounds (flow variant eco2) and the project's own checks (runs/release_1.rst), unless the run column says otherwise. runs/signoff.csv holds that layout's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_evt setup, slow corner, 5% OCV | 8.70 ns, slack >= 0 | +0.019 ns (candidate queue head to ingress busy of channel 6); -0.876 ns on 64 endpoints before the ECO (route_5, the same routed database) | release_1 eco2 |
| hold, every corner and mode | slack >= 0 | +0.050 ns (fast); -0.125 ns at slow before the ECO (route_5) | release_1 eco2 |
| slew | Liberty and macro limits | 0 pins over; worst an SRAM A_ADDR pin, 0.588 ns against 0.595 ns; 53 pins over before the ECO (route_5) | release_1 eco2 |
| capacitance | Liberty limits | 0 pins over; worst 284.7 fF against 300 fF; 22 pins over before the ECO (route_5) | release_1 eco2 |
| SRAM clock lead at slow | about 1 ns | within 0.17 ns of a 1 ns lead on all eight macros after the tree | route_5, clock tree log |
| routing, antennas | no violation | 0 router violations, 0 antenna nets | release_1 eco2 |
| DRC, LVS | clean, no waiver | DRC clean (main and extra decks, density not checked, SRAM inside not checked; 1,733 s), LVS clean | release_1 eco2 |
| static IR drop | 3% per rail | 0.10% on VDD, 0.15% on VSS, fed over the TopMetal1 pins | release_1 eco2 |
| power, workload activity | reported | 56.47 mW at typical on the workload's activity (clock network 31.44 mW), glitches not counted | release_1 eco2 |
| decisions per 1000 cycles | 1000 | 1000 | bench test=workload |
| output words per 1000 cycles | 1000 | 1000 | bench test=workload |
| decision within 6 cycles of window close, first record in the link FIFO within 12 cycles of accept | RTL and bench assertions | never fired; worst window close to first word at the link port 18 clk_evt edges at 8.70 ns, clock crossing included | bench, all runs; reference-compare |
| size (logic cells) | plan about 31,000, corrected to 36,700 | 39,061 at RTL freeze (5f8f32b) | signoff size |
| outline | 52% starting utilization, 1.5:1 tall | core 1,568.64 x 2,354.94 um (51.96%), die 1,588.80 x 2,377.62 um (3.7776 mm2, goal at most 3.778 mm2), fixed in the flow settings | release_1, signoff goals, CI floorplan check |
| pin sides and order, macro orientation | the floorplan's | pass on the final database, pins equal to the pin table of the integration notes | release_1, make flow-layout-check |
| TopMetal2 and TM2.bR | no shape, 5 um rule | no shape | make gds-topmetal2 |
| antennas at the macro pins | ratio at most 200 (220 may stand) | 0 items in the stricter deck, 691 s | release_1, make gds-antenna |
| scan | 8 chains, none mixing clocks | 1,253 x 6, 1,250 and 221 registers; every chain shifts | make scan-shift |
| control outputs after reset | never unknown | none unknown | make reset-xcheck |
| Gray pointer and flush-phase crossings | skew between bits below a source period | bounded at 4.0 ns (half the shorter period); the review's case fails on the old 8.70 ns bound and passes on the new one | make crossing-check |
| hand-off views | every view, read back | 17 files with manifest; LEF and Liberty at three corners read back into OpenROAD | release_1, make handoff |
| mutants, coverage | limits | 27 of 30 and 20 of 20; 90% lines and branches met | signoff, CI |
| gate-level bench, equivalence, crossings | pass | pass on the final netlist | release_1 eco2 |
| sky130 reference | same cycle latency, equal word stream | 38,052 logic cells; 12 of 12 runs at the IHP netlist's cycle counts; 20,802 of 20,802 workload words equal to the final IHP netlist | release_1, make reference-bench reference-compare |

## Status

Release 1.0 closes the block: the specification and interface, the reference model, the RTL at full size (frozen at 5f8f32b), the top-level testbench with mutants and coverage in CI, constraints for both modes with the Gray pointer and flush-phase crossings bounded at half the shorter period, the flow to GDS with scan, clock trees with the SRAM branch, antenna diodes at the macro pins, a scripted timing ECO in two rounds on the signoff command's parasitics, the outline fixed at RTL freeze, the signoff command's PASS with and without --release, the project's own checks, the hand-off views with their manifest and read-back, the integration and release notes, and the sky130 reference.

`make signoff` (scripts/signoff_all.sh) chains the flow, the ECO, the signoff command and the own checks, and ends with `make handoff`. Each ECO round is kept while its input database, constraints, SPEF (without the date line) and flow settings are unchanged, so a rerun on an unchanged checkout goes straight to the signoff command.

## Known weaknesses

- Setup at the slow corner passes by 0.019 ns. The worst path (candidate queue head to ingress busy in channel 6) runs through a nand4_1 and an o21ai_1 that each drive a long wire of 66 to 86 fF for about 1.1 ns. The library has no stronger size of either, and the ECO leaves them as they are. Hold passes by 0.050 ns at the fast corner.
- The proof of the flush handshake is not complete (runs/crossing_proof.rst). Pointer clears only while the other side is blocked (property clear) and the phase steps are proven with abc pdr, clear at fixed period pairs of 1:1, 1.5:1 and 1:4. No stale word, no lost or reordered word, and the flush bound (stale, order, bound) stayed undecided at fixed periods. With clocks whose period may change by a factor of 3 to 4 from one cycle to the next, pdr finds counterexamples for them, which no fixed-period timing fits. `make crossing-proof` therefore fails, and the handshake rests on three reviews, `make crossing-check` (108 runs from 1:4 to 4:1) and the bench for those properties.
- Both clocks must run through either reset and until the flush ends. With a clock stopped during the other domain's reset, the proof finds a pointer clear while the other side is open (`make crossing-proof-stop`, Design review row F13).
- A reset moves a phase from released (01) to blocked (10) in one step, so the other side can capture a mix for one cycle. The receiving steps take it as the old or the new value or wait one more cycle (Interface, Resets and flushes). The crossing check counts such captures (reset_mixes) and accepts them only across a reset, and the proof lets each first stage take either value of a changing bit.
- Three mutants survive the signoff command's bench: an event-queue index bit that no input reaches at depth 2, a repeated FIFO clear that changes no register, and the timebase bit 23. test=timebase catches the last one in `make bench` (2^23 idle cycles, 97 s), but the signoff command's twelve bench runs must fit 40 s, so it is not among them.
- The flow's own timing reports read the technology LEF's via resistances and were 0.5 ns more hopeful than the signoff command at the slow corner (runs/route_5.rst), so repair is done on the signoff command's parasitics.
- The ECO's session reads new and changed nets on placement estimates, which were 0.18 ns more hopeful than the extracted wires in one round (+0.111 ns in the session, -0.069 ns at sign-off). It therefore repairs to a 0.3 ns margin and chooses drivers at limits 5% tighter. A round after the first cannot insert buffers (RSZ-0074 on the first round's reroutes) and only sizes gates and swaps pins.
- The routes beside the SRAM column are sensitive to the vertical tracks left to global routing. With Metal2 at 0.65 and Metal4 at 0.15 a route missed setup by 4.4 ns (runs/route_3.rst).
- The kit's own TM2.bR code missed two wide TopMetal2 lines 3 um apart in a generated case (runs/own_checks.rst). The block draws nothing on TopMetal2, and the project's script measures the rule.
- Tie cells: one for each register without a reset plus the SRAMs' constant pins, far above the early estimate of about 2,000.
- The hand-off SPEF files are extracted with the kit's one set of rules at every corner, while the signoff command scales its own extraction for the slow and fast corners.

## Use

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Icarus Verilog 13 or newer, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), KLayout with its Python module, and the IHP SG13G2 and sky130A kits in $PDK_ROOT.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under signoff, the flow through global placement with its checks, early sign-off and the floorplan check, and the proven tasks of the handshake proof |
| `make -f tb/tb.mk bench-all` | the bench at the default candidate depth (2) and at depths 2 and 6 |
| `make flow-final` | the IHP flow to the routed database and GDS in build/flow |
| `make flow-eco` | the post-route timing ECO, as the flow variant eco, on the signoff command's parasitics |
| `make signoff` | flow, ECO, the signoff command and every own check below, with a summary in build/signoff_all |
| `make scan-shift`, `make reset-xcheck` | scan shift through every chain, and the four-state reset simulation, on the final netlist |
| `make gds-topmetal2`, `make gds-antenna` | no TopMetal2 and the TM2.bR spacing, and the stricter antenna deck, on the final GDS |
| `make flow-layout-check` | outline, utilization, macros, keep-outs, pin sides and order, and the pin table on the final database |
| `make flow-layout-picture`, `make flow-congestion-picture`, `make flow-picture` | pictures of the final layout, its congestion map and the placement, drawn in build/flow/pictures |
| `make runs-pictures` | copies those pictures into runs/ (no other target writes a committed file) |
| `make crossing-check`, `make xcheck` | the flush and crossing check at 13 clock-period pairs from 1:4 to 4:1, and the four-state check of the RTL |
| `make crossing-check-1.0` | the crossing check on the release 1.0 handshake at ratios 1.5 and 1.59, which must fail |
| `make crossing-proof` | the SymbiYosys proof of the flush handshake and both FIFOs at fixed clock periods (fails while stale, order and bound are undecided) |
| `make crossing-proof-free`, `make crossing-proof-stop`, `make crossing-proof-old` | the proof with free clocks, with a clock stopped during the other reset (must fail), and on the release 1.0 handshake |
| `make reference-synth reference-bench reference-compare` | the sky130 reference, its bench run and the word-stream comparison |
| `make handoff` | routed database, GDS, LEF, Liberty and SPEF per corner, netlists, SDC by mode, pin table and the sky130 reference's netlist, excerpts and comparison in build/handoff/views, with a manifest; the LEF and Liberty views are read back into OpenROAD |
| `make handoff-pin-doc` | the pin table of doc/integration.rst, from the hand-off views |
| `make integration-figures INTEGRATION_RUN=NAME` | the generated tables of doc/integration.rst (insertion delays, supply pins, IR drop, scan chains, SRAM tie-offs) from a run's build folder |

`build/` is a link to a folder outside the checkout and is never committed. Documents are in doc/ (specification, interface, integration notes, design review, release notes) and run records in runs/.
