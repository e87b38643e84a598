# ALCESTER-CEB

ALCESTER-CEB is the coincidence-window event builder of an eight-channel spectroscopy digitizer. It stamps each front-end hit with a coarse time, keeps it in that channel's 512 x 32 SRAM buffer, decides one candidate per clk_evt cycle against a programmable coincidence window with majority, required and veto masks, merges accepted events into timestamp order and sends them as 64-bit words to the readout link through an asynchronous FIFO. Configuration and read-backs travel in-band on the link. The block is implemented flat on IHP SG13G2 at 115 MHz, and the same RTL is synthesized on sky130hd at 80 MHz as a reference.

![routed layout before finishing, run route_1](runs/layout.png)

**The block is not signed off.** The RTL, bench and flow through placement are complete. The first routed run (route_1) reached a detailed route with no router violations but misses setup by 1.41 ns at global route and stopped before the finishing step, so no GDS and no full sign-off run exist yet (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_evt setup, slow corner, 5% OCV | 8.70 ns, WNS >= 0 | -0.010 ns after placement and setup repair (target at placement: -0.43 ns); -0.017 ns after the tree; -1.41 ns at global route | placement_2 (3f4783c), route_1 (RTL of 04fd1f9, flow of 44b9534) |
| clk_link setup, slow corner | 8.0 ns | +1.616 ns after placement | placement_2, 3f4783c |
| hold, slow and fast | 0.05 ns uncertainty | +0.054 ns slow, +0.021 ns fast after the tree; -0.52 ns fast at global route | route_1 |
| SRAM clock lead at slow | about 1 ns | 0.91 to 1.11 ns; every macro input holds at both corners | route_1, runs/clock_tree.rst |
| routing | no overflow, no violation | global route overflow 0; detailed route 0 violations; 54 antenna nets left | route_1, runs/routing.rst |
| decisions per 1000 cycles | 1000 | 1000 | bench test=workload, signoff bench check |
| output words per 1000 cycles | 1000 | 1000 | bench test=workload, signoff bench check |
| accept latency after window close | at most 6 cycles | 3, at most 5 (RTL assertion, never fired) | bench, all runs |
| accept to first record in link FIFO | at most 12 cycles | 9 | bench, all runs |
| size (logic cells) | plan about 31,000, corrected to 36,700 | 36,656 at CANDIDATE_DEPTH 2 | trial synthesis, 09b91b6 |
| outline | about 1.5:1, taller than wide | 1561.44 x 2343.60 um core (1.50:1) | placement_2 |
| starting utilization | 52% | 51.96% | placement_2 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff --only mutants |
| coverage | 90% lines and branches | passes | signoff --only coverage |
| static IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean, no waiver | not run yet | |
| sky130 reference | same cycle latency, equal word stream | all 12 runs of the bench of 3f4783c pass; 20,788 of 20,788 workload words equal to the synthesized IHP netlist (not yet rerun with the later bench or the final netlist) | runs/reference.rst |

## Status

Closed: specification and interface, reference model, RTL at full size, the top-level testbench with mutants and coverage under sign-off, constraints for both modes, the flow through placement with scan, and the sky130 reference with its comparison against the synthesized IHP netlist.

Open: timing at global route (the fetcher's read-address nets run round the SRAM column), antenna repair, the finishing step and GDS, the full sign-off run, the hand-off views, a scan shift simulation through every chain, and the measurements that sign-off does not make (TopMetal2 spacing, clock-path slew). signoff/pending lists every sign-off item that is not yet met. Known weaknesses are listed below.

## Known weaknesses

- The flush handshake relies on the slower clock's period being at most 1.33 times the faster one's. At a ratio of 1.59 with late synchronizer phase bits, `make crossing-check` run at those periods accepts a stale command word after `rst_link_n` (runs/crossing_check.rst). The specified clocks give a ratio of 1.09.
- Three mutants survive: a timebase bit that needs 2^23 cycles, an event-queue index bit that no input reaches at depth 2, and a repeated FIFO clear that changes no register.
- Tie cells: 8,715 after placement, one for each register without a reset plus the SRAMs' constant pins, against about 2,000 estimated.

## Use

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Icarus Verilog, and the IHP SG13G2 and sky130A kits in $PDK_ROOT.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under signoff, then the flow through global placement with its checks, early sign-off and the floorplan check |
| `make -f tb/tb.mk bench-all` | the bench at candidate depths 4, 2 and 6 |
| `make flow-place` | the IHP flow through placement in build/flow |
| `make crossing-check`, `make xcheck` | the flush and crossing check, and the four-state check |
| `make reference-synth reference-bench reference-compare` | the sky130 reference, its bench run and the word-stream comparison |
| `make signoff` | everything from a clean checkout to GDS, then sign-off and the project's own checks |

`build/` is a link to a folder outside the checkout and is never committed. Documents are in doc/ (specification, interface, integration notes, design review) and run records in runs/.
