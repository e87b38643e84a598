# ALCESTER-CEB

ALCESTER-CEB is the coincidence-window event builder of an eight-channel spectroscopy digitizer. It stamps each front-end hit with a coarse time, keeps it in that channel's 512 x 32 SRAM buffer, decides one candidate per clk_evt cycle against a programmable coincidence window with majority, required and veto masks, merges accepted events into timestamp order and sends them as 64-bit words to the readout link through an asynchronous FIFO. Configuration and read-backs travel in-band on the link. The block is implemented flat on IHP SG13G2 at 115 MHz, and the same RTL is synthesized on sky130hd at 80 MHz as a reference.

![routed layout after the timing ECO, run route_5](runs/layout.png)

**The block is signed off on IHP SG13G2:** `make signoff` in a clean clone routed run route_5 of the frozen RTL (commit 5f8f32b) to GDS, repaired it in two scripted post-route ECO rounds, and `signoff run signoff/ceb.toml` reported `SIGNOFF PASS ceb: 30 passed` in both modes at every corner, with signoff/pending empty (runs/signoff_eco2.rst). The setup margin at the slow corner is thin: +0.019 ns.

## Targets and results

Figures are from `make signoff` in a clean clone (commits 241a403 and a3d92b7): the signoff command on the final layout of run route_5 after its two ECO rounds (flow variant eco2) and the project's own checks (runs/signoff_eco2.rst, runs/route_5.rst), unless the run column says otherwise. runs/signoff.csv holds that layout's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_evt setup, slow corner, 5% OCV | 8.70 ns, slack >= 0 | +0.019 ns (candidate queue head to ingress busy of channel 6); -0.876 ns on 64 endpoints before the ECO | route_5 eco2 |
| hold, every corner and mode | slack >= 0 | +0.050 ns (fast); -0.125 ns at slow before the ECO | route_5 eco2 |
| slew | Liberty and macro limits | 0 pins over; worst an SRAM A_ADDR pin, 0.588 ns against 0.595 ns; 53 pins over before the ECO | route_5 eco2 |
| capacitance | Liberty limits | 0 pins over; worst 284.7 fF against 300 fF; 22 pins over before the ECO | route_5 eco2 |
| SRAM clock lead at slow | about 1 ns | within 0.17 ns of a 1 ns lead on all eight macros after the tree | route_5, clock tree log |
| routing, antennas | no violation | 0 router violations, 0 antenna nets | route_5 eco2 |
| DRC, LVS | clean, no waiver | DRC clean (main and extra decks, density not checked, SRAM inside not checked; 1,622 s), LVS clean | route_5 eco2 |
| static IR drop | 3% per rail | 0.104% on VDD, 0.152% on VSS, fed over the TopMetal1 pins | route_5 eco2 |
| power, workload activity | reported | 56.47 mW at typical on the workload's activity (clock network 31.44 mW), glitches not counted | route_5 eco2 |
| decisions per 1000 cycles | 1000 | 1000 | bench test=workload |
| output words per 1000 cycles | 1000 | 1000 | bench test=workload |
| decision within 6 cycles of window close, first record in the link FIFO within 12 cycles of accept | RTL and bench assertions | never fired; worst window close to first word at the link port 18 clk_evt edges at 8.70 ns, clock crossing included | bench, all runs; reference-compare |
| size (logic cells) | plan about 31,000, corrected to 36,700 | 39,061 at RTL freeze (5f8f32b) | signoff size |
| outline | 52% starting utilization, 1.5:1 tall | core 1,568.64 x 2,354.94 um (51.96%), die 1,588.80 x 2,377.62 um | route_5, doc/specification.rst |
| pin sides and order, macro orientation | the floorplan's | pass on the final database | make flow-layout-check |
| TopMetal2 and TM2.bR | no shape, 5 um rule | no shape | make gds-topmetal2 |
| antennas at the macro pins | ratio at most 200 (220 may stand) | 0 items in the stricter deck, 631 s | make gds-antenna |
| scan | 8 chains, none mixing clocks | 1,253 x 6, 1,250 and 221 registers; every chain shifts | make scan-shift |
| control outputs after reset | never unknown | none unknown | make reset-xcheck |
| mutants, coverage | limits | 27 of 30 and 20 of 20; 90% lines and branches met | signoff, CI |
| gate-level bench, equivalence, crossings | pass | pass on the final netlist | route_5 eco2 |
| sky130 reference | same cycle latency, equal word stream | 38,052 logic cells; 12 of 12 runs at the IHP netlist's cycle counts; 20,802 of 20,802 workload words equal to the final IHP netlist | make reference-bench reference-compare |

## Status

Closed: the specification and interface, the reference model, the RTL at full size (frozen at 5f8f32b), the top-level testbench with mutants and coverage in CI, constraints for both modes, the flow to GDS with scan, clock trees with the SRAM branch, antenna diodes at the macro pins, a scripted timing ECO in two rounds on the signoff command's parasitics, the signoff command's PASS on the final layout, the project's own checks (scan shift, four-state reset, TopMetal2 and TM2.bR, stricter antenna deck, layout targets, clock-path slew guard), the hand-off views, and the sky130 reference.

`make signoff` (scripts/signoff_all.sh) chains the flow, the ECO, the signoff command and the own checks. It ran in a clone of commit cdf2bc8 with an empty HOME, where the flow step built everything from synthesis; the clone then took the ECO's later commits (flow/eco.tcl only, no flow input changed) and `make signoff` started at 241a403 (with a3d92b7's empty signoff/pending and record in place before its signoff step) found the flow up to date and ran every later step again (runs/route_5.rst, section make signoff from a clean clone).

## Known weaknesses

- The flush handshake relies on the slower clock's period being at most 1.33 times the faster one's. At a ratio of 1.59 with late synchronizer phase bits, `make crossing-check` run at those periods accepts a stale command word after `rst_link_n` (runs/crossing_check.rst). The specified clocks give a ratio of 1.09.
- Three mutants survive: a timebase bit that needs 2^23 cycles, an event-queue index bit that no input reaches at depth 2, and a repeated FIFO clear that changes no register.
- The flow's own timing reports read the technology LEF's via resistances and were 0.5 ns more hopeful than the signoff command at the slow corner (runs/route_5.rst), so repair is done on the signoff command's parasitics.
- Setup at the slow corner passes by 0.019 ns. The worst path (candidate queue head to ingress busy in channel 6) runs through a nand4_1 and an o21ai_1 that each drive a long wire of 66 to 86 fF for about 1.1 ns; the library has no stronger size of either, and the ECO leaves them as they are. Hold passes by 0.050 ns at the fast corner.
- The ECO's session reads new and changed nets on placement estimates, which were 0.18 ns more hopeful than the extracted wires in one round (+0.111 ns in the session, -0.069 ns at sign-off); it therefore repairs to a 0.3 ns margin, and chooses drivers at limits 5% tighter. A round after the first cannot insert buffers (RSZ-0074 on the first round's reroutes) and only sizes gates and swaps pins.
- Each ECO round of `make signoff` runs again even when its inputs are unchanged (about 17 and 15 minutes).
- The routes beside the SRAM column are sensitive to the vertical tracks left to global routing: with Metal2 at 0.65 and Metal4 at 0.15 a route missed setup by 4.4 ns (runs/route_3.rst).
- The kit's own TM2.bR code missed two wide TopMetal2 lines 3 um apart in a generated case (runs/own_checks.rst); the block draws nothing on TopMetal2, and the project's script measures the rule.
- Tie cells: one for each register without a reset plus the SRAMs' constant pins, far above the early estimate of about 2,000.

## Use

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Icarus Verilog 13 or newer, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), KLayout with its Python module, and the IHP SG13G2 and sky130A kits in $PDK_ROOT.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under signoff, then the flow through global placement with its checks, early sign-off and the floorplan check |
| `make -f tb/tb.mk bench-all` | the bench at the default candidate depth (2) and at depths 2 and 6 |
| `make flow-final` | the IHP flow to the routed database and GDS in build/flow |
| `make flow-eco` | the post-route timing ECO, as the flow variant eco, on the signoff command's parasitics |
| `make signoff` | flow, ECO, the signoff command and every own check below, with a summary in build/signoff_all |
| `make scan-shift`, `make reset-xcheck` | scan shift through every chain, and the four-state reset simulation, on the final netlist |
| `make gds-topmetal2`, `make gds-antenna` | no TopMetal2 and the TM2.bR spacing, and the stricter antenna deck, on the final GDS |
| `make flow-layout-check` | utilization, macros, keep-outs, pin sides and order on the final database |
| `make flow-layout-picture`, `make flow-congestion-picture` | runs/layout.png and runs/congestion.png of the final layout |
| `make crossing-check`, `make xcheck` | the flush and crossing check, and the four-state check of the RTL |
| `make reference-synth reference-bench reference-compare` | the sky130 reference, its bench run and the word-stream comparison |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC by mode in build/handoff/views |

`build/` is a link to a folder outside the checkout and is never committed. Documents are in doc/ (specification, interface, integration notes, design review) and run records in runs/.
