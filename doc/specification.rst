Specification
=============

ALCESTER-CEB is the coincidence-window event builder of an eight-channel spectroscopy digitizer. Each channel front-end delivers at most one hit per clk_evt cycle. The block stamps every hit with coarse time, stores it as a 32-bit record in that channel's buffer and queues it as a candidate. The matcher decides one candidate per cycle. An accepted event is read back from the buffers, merged into timestamp order and framed into 64-bit words, which cross into the clk_link domain through an asynchronous FIFO. Configuration writes and register reads travel in-band over the link. The ports, words, commands and registers are specified in the interface document (Interface). This document gives the structure, the timing and the physical plan.

The block is implemented flat on IHP SG13G2 as the level ``ceb``. The same RTL, with the sky130 versions of the memory and clock-gate wrappers, is synthesized on sky130hd with clk_evt and clk_link both at 12.5 ns (80 MHz) as a reference netlist, which is never placed. Its gate-level bench runs clk_evt at 12.5 ns with clk_link at 8.0 ns, and its word stream is compared with the IHP netlist's at the functional periods of 8.70 ns and 8.0 ns.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - Timebase
     - ceb_timebase
     - 1
     - 48-bit coarse time counter
   * - Channel ingress
     - ceb_ingress
     - 8
     - input register at the port, record and timestamp, buffer write, candidate push, busy, hit and drop counters
   * - Channel buffer
     - ceb_sram_512x32
     - 8
     - one RM_IHPSG13_2P_512x32_c2_bm_bist, port A writes, port B reads
   * - Candidate queue
     - ceb_candidate_queue
     - 8
     - CANDIDATE_DEPTH entries of time, buffer address and state, with a window comparator per entry
   * - Coincidence matcher
     - ceb_matcher
     - 1
     - oldest-candidate selection, window broadcast, hit mask, majority, required and veto masks, accept, claims
   * - Event queue
     - ceb_event_queue
     - 1
     - eight accepted event descriptors
   * - Record fetcher
     - ceb_fetcher
     - 1
     - eight read engines, leaf FIFOs, end-of-event tokens, history reads
   * - Merge sorter
     - ceb_merge_sorter, ceb_merge_node
     - 1, 7
     - three-level tournament tree with a two-entry output buffer in every node
   * - Event framer
     - ceb_framer
     - 1
     - header, record, read-back and restart words
   * - Link FIFO
     - ceb_link_fifo
     - 1
     - flop-based asynchronous FIFO of 16 words of 64 bits, clk_evt to clk_link
   * - Command
     - ceb_command, ceb_command_fifo
     - 1, 1
     - command stream, asynchronous FIFO of 4 words from clk_link to clk_evt, packet decoder
   * - Registers
     - ceb_registers
     - 1
     - configuration, run control, status, counter snapshot, read multiplexer
   * - Flush control
     - ceb_flush_control
     - 1
     - reset flush request and acknowledge between the domains
   * - Wrappers
     - ceb_sram_512x32, ceb_clock_gate, ceb_sync, ceb_reset_sync
     -
     - technology-dependent code lives only in the first two

Every parameter lives in ``ceb_pkg``. CANDIDATE_DEPTH sets most of the size. It may be 2 to 6, and the macro CEB_CANDIDATE_DEPTH selects it for the builds that show the throughput unchanged.

Timestamps and records
----------------------

Coarse time is the 48-bit clk_evt cycle count. A hit's time is {coarse, fine} in sixteenths of a cycle. A buffer record is {coarse[13:0], fine[3:0], energy[13:0]}. A candidate entry keeps the full 52-bit time and the 9-bit buffer address. Window comparisons are exact modulo 2^52, however long the matcher has been stalled. The window WINDOW is 16 bits in sixteenths of a cycle. Merge nodes compare the 18-bit record time as a signed difference, which is exact because an event spans less than 2^17 sixteenths.

Pipeline
--------

A hit is sampled by the input register with no logic in front of it (E0). On the next edge its record and time are written to the buffer's pin registers and pushed into its candidate queue (E1). The SRAM writes on the edge after that, before the entry can reach a fetch.

.. list-table:: Matcher stages
   :header-rows: 1

   * - Stage
     - Work
   * - S0 select
     - one-cycle loop over the eight head registers: the oldest head whose window has closed is selected, its channel's head advances, and t_c and t_c + WINDOW are loaded into copies beside each pair of queues. The order between heads comes from a small order matrix per pair of channels, which is updated as entries are pushed, because entries arrive in time order and only hits pushed in the same cycle need their fine times compared
   * - S1 compare
     - every entry evaluates its window condition into a registered in-window bit
   * - S2 reduce
     - hit mask, per-channel count and first buffer address, hit count
   * - S3 decide
     - majority, required and veto masks; an accept claims the in-window entries and pushes the event descriptor

Selection advances a head pointer and does not free the entry. An entry is freed only once the selection has passed every candidate of equal time and every older candidate has left S1, so the compare inputs stay stable. Every accept's claim vector is forwarded to the younger stages, which mask their in-window bits with it, and a claimed candidate leaves S3 as absorbed, with no second event. A head claimed by an earlier accept is skipped without using a decision cycle. Head eligibility is computed one cycle ahead, also for an entry still in E1.

.. list-table:: Record path
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - the read engines are loaded with first address and count
   * - F1
     - each engine sends its first read from its own registers
   * - F2
     - the address is registered at the SRAM pins
   * - F3
     - the SRAM reads, and the data is captured in flops at the pins
   * - F4
     - the record enters the leaf FIFO of its channel
   * - F5 to F7
     - the three merge levels
   * - F8
     - the framer registers the word
   * - F9
     - the word is written into the link FIFO

Loading the engines in a cycle of its own keeps the descriptor hand-off, which spans all eight channels, away from the SRAM pin registers. Each pin register is then fed only from its own engine. A history read is held in a register of the fetcher and sent by the engine of its channel.

A read engine stops at its leaf FIFO's credit and follows the event's records with an end-of-event token, so each merge node knows when an input has finished an event. The framer writes the two header words while the records are read. The end-of-event token overlaps the next event's first header word, so it costs the framer no cycle.

Latency
-------

The accept latency is counted from the later of two cycles: the cycle in which the candidate's window closes, and the cycle in which the candidate becomes the oldest undecided one while the matcher is not stalled. A window closes in the first cycle whose coarse time exceeds the coarse part of t_c + WINDOW. The decision comes at most 6 cycles later. One decision per cycle cannot serve k candidates that close together in fewer than k cycles, so the limit holds for the first of them, and the rest queue behind it at one decision per cycle. The requirements' figure, a decision at most 6 cycles after the window closes, counted from the close alone, is therefore missed whenever candidates queue. The k-th of k candidates that close together is decided about 3 + k cycles after its close, and no candidate is decided while the event queue is full. With eight hits in one cycle at WINDOW 0, the last decision came 10 cycles after the close (run rate_latency). The first record of an accepted event enters the link FIFO at most 12 cycles after the accept when the output path is idle. Both limits are checked by assertions in the RTL and in the testbench.

Throughput
----------

The builder sustains one candidate decision and one link FIFO word per clk_evt cycle. Header, record, read-back and restart words all count as output words.

The requirements' figure of one output record per clk_evt cycle is missed. Each event writes its two header words through the same single link FIFO write as its records, so events of r records give at most r / (r + 2) records per cycle. With a hit on every channel in every cycle at WINDOW 64 and MAJORITY 2, the block gave 0.61 records per cycle at CANDIDATE_DEPTH 2 and 0.65 at depth 6 (run rate_latency). The link drains one word per clk_link cycle, so even a wider write side would give at most 125/115 x r / (r + 2) records per clk_evt cycle, which reaches one only for events of 23 records or more. In the same run the event queue stayed full and the matcher stalled, so the block decided 0.197 candidates per cycle.

Every hit must stay comparable until every window that can hold it has closed. An entry is occupied for WINDOW / 16 + H cycles, where the overhead H is 3 cycles in the RTL (an entry is pushed in E1, decided at S0 after its own window closes, and freed after its own S1), and the occupancy is 4 cycles in all below a WINDOW of 16. The 8 x CANDIDATE_DEPTH entries therefore bound the decision rate with hits spread evenly over the channels at 8 x CANDIDATE_DEPTH / (WINDOW / 16 + H) per cycle. Busy keeps one entry per channel free for a hit that may be on the pins, so with hits offered on every channel in every cycle the rate is nearer 8 x (CANDIDATE_DEPTH - 1) / (WINDOW / 16 + H).

.. list-table:: Decision-rate bound in decisions per cycle
   :header-rows: 1

   * - WINDOW (sixteenths)
     - 0
     - 64
     - 128
     - 192
     - 256
     - 1024
   * - depth 2
     - 4.0
     - 2.29
     - 1.45
     - 1.07
     - 0.84
     - 0.24
   * - depth 4
     - 8.0
     - 4.57
     - 2.91
     - 2.13
     - 1.68
     - 0.48
   * - depth 6
     - 12.0
     - 6.86
     - 4.36
     - 3.20
     - 2.53
     - 0.72

One decision per cycle is required at every depth from 2 to 6 for WINDOW up to 64 sixteenths, and the sustained workload runs at WINDOW 64. Unit simulations of the front end with hits on every channel in every cycle kept one decision per cycle up to a WINDOW of 80 at depth 2, 320 at depth 4 and 576 at depth 6. A single channel alone delivers at most one hit per cycle and is not required to reach that rate.

Flow control
------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - fe_busy[k] is a flop at the port. It is raised when the free entries, less the hits in E0 and E1 and less one for a hit that may be on the pins while busy is low, would not hold another hit
     - the front-end stops its pick-off on busy, and a hit on the pins cannot be counted in the 2.79 ns before its register
   * - a hit presented while fe_busy[k] is high is dropped and counted
     - the front-end has no ready
   * - the matcher stalls while the event queue is full, the fetcher while a leaf FIFO has no credit, the framer while the link FIFO is full
     - back-pressure ends at busy
   * - each channel tracks the oldest buffer address still needed (its oldest entry, the record being read, or the oldest queued event that holds the channel) and raises busy before the write pointer, with the hits in flight, could reach it
     - rejected hits move the write pointer without filling the event queue, so during a long link stall the writes would otherwise overwrite queued events' records
   * - a history read uses port B only in a cycle without a fetch on that channel, and one addressed at the word being written waits one cycle
     - the macro has no collision handling
   * - the matching registers are double-buffered, and the active copy is loaded only when the block starts from idle
     - a decision never mixes two configurations

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Enters
     - Contents
   * - clk_evt
     - 8.70 ns
     - 40 ns
     - west edge, between channels 3 and 4
     - everything but the link side
   * - clk_link
     - 8.0 ns
     - 40 ns
     - east edge, centre
     - link FIFO read side, command FIFO write side, link ports

The two clocks are asynchronous. Only these signals cross between them: the pointers of the link FIFO and the command FIFO (Gray coded, through two-stage ceb_sync), the FIFO storage read by the other side (qualified by the synchronized pointer), and each domain's flush phase, reset request and reset acknowledge (Interface, Resets and flushes). Each of these crossings has a maximum delay counted without clock latency and no hold check.

A Gray pointer, and likewise the flush phase of each domain (idle 00, blocked 10, cleared 11, released 01), changes one bit per clocked step and can step once per source period. The reset request and acknowledge are single levels. Its bits are synchronized one by one, so the destination can sample a value that the source never held once the skew between two bits reaches the source period. Every pointer and flush-state crossing, in both directions, is therefore bounded at half the shorter period, 4.0 ns in functional mode and 20 ns in scan shift. The other half of the shorter period is left for the launch clock skew between the bits, which the bound does not see.

The FIFO words are bounded from the write side's storage to the read clock. A word is written on a write clock edge, and the write pointer that shows it is published one write period later. The first synchronizer stage can take the new pointer at the first read clock edge after it is published, because a pointer path has only a maximum delay and may be as short as the register's own delay. The second stage takes it one read period later, and the word is captured on the next read edge, by the link FIFO's output register or by the command decoder once read_valid is high. A word is therefore captured no earlier than one write period and two read periods after it was written, and it is not written again before the read pointer that frees it has crossed back. The pointer's upper bound does not enter this margin, because only its shortest delay decides how early the word is read. The word paths keep a maximum delay of one read period (8.0 ns for link FIFO words, 8.70 ns for command FIFO words), which leaves one write period and one read period, 16.7 ns less the capture register's setup time, for the clock skew within each domain between the word registers, the published pointer, the first synchronizer stage and the capture register.

Every register group with an enable is clocked through ceb_clock_gate: candidate entries, leaf and link FIFO words, command FIFO words, register groups and counters. The event queue entries are the exception and load through an enable, because their bits spread along the buffer column toward the eight read engines. Gated branches of that extent were clocked up to 2.8 ns late at the fast corner once routed (runs, Global route of run route_2). The IHP wrapper uses sg13g2_slgcp_1 and the sky130 one sky130_fd_sc_hd__sdlclkp_1. The SRAM clock pins are on a branch of their own that arrives about 1 ns before the pin registers and capture flops at the slow corner, because the macro's input hold at slow is up to 1.4 ns.

Clock tree
----------

The clock tree is built for power and insertion delay from the floorplan. On the release 1.1 layout, 2,677 ungated registers, 171 clock gates with 6,099 registers behind them and the 16 SRAM clock pins are on clk_evt, and 54 ungated registers and 5 gates with 175 registers are on clk_link. The table gives where the clk_evt sinks lie. The west strip spans x 10 to 452 um, the SRAM column x 452 to 1,137 um and the east strip x 1,137 to 1,579 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Ungated registers
     - Clock gates
     - Registers behind gates
   * - west strip
     - 1,670
     - 47
     - 1,592
   * - pin channels of the column
     - 174
     - 14
     - 634
   * - east strip
     - 833
     - 110
     - 4,064

clk_evt enters on the west edge at y = 1,196 um, level with the 40 um gap between the SRAMs of channels 3 and 4. A root buffer (sg13g2_buf_16) stands 12 um inside the pin, so the port's driver sees one short net, and a second one at the gap's west mouth (x = 435 um) repeats the trunk, so no trunk segment is longer than 500 um. The trunk runs east along that gap, which holds no macro and is kept free of logic, to the root of the tree at the centre of the column (about x = 795 um), 780 um from the pin. The tree is an H-tree over the sinks. Its first branch points stand in the pin channels of pairs 2/3 and 4/5 (y of about 915 and 1,478 um), and its next ones in the west strip, the east strip and the channels at about a quarter and three quarters of the height. These branch points are the tap points of the regional subtrees. The trunk crosses the column only through the gap and the pin channels, because the macros block Metal1 to Metal4 and Metal5 carries the supply stripes across them. The tree builder keeps its buffers out of the macros.

Each clock gate stands at the centre of its registers. One gate branch is one buffer beside the gate driving up to 8 leaf clusters, which is 64 registers within a half-perimeter of 400 um, the span over which that buffer meets the clock slew limit with margin (below). A gate with more registers, or with registers spread wider, is cloned. Its registers are halved at the median of the longer side of their bounding box until every group fits one branch, and each copy serves one group. Copies share the gate's enable and test-enable nets, which repair_design then buffers. On the release 1.1 placement this gives 207 copies of the 176 gates (flow log line FLW-0926, run cts_h). Equivalence treats the copies as cloned clock gates (enables), and scan shift turns every copy on through its test enable.

Leaf clusters hold up to 8 registers, the Liberty fanout limit of the cells. Their diameter is 60 um. At the east strip's density of about 4,750 registers per mm2 (4,951 registers on 1.04 mm2), 8 registers cover 1,680 um2, a square of 41 um whose diagonal is 58 um. The west strip is less dense (3,200 per mm2), and its clusters hold fewer registers where 60 um is not enough.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Reason
   * - root, at the pin
     - sg13g2_buf_16
     - drives the trunk, repeated once at the gap's west mouth
   * - root of each tree and of each gate branch
     - sg13g2_buf_16
     - the tree builder's root buffer
   * - branch levels
     - sg13g2_buf_8, with repeaters every 500 um at most
     - a segment of 500 um adds about 90 fF and 0.2 ns at slow
   * - leaf clusters
     - sg13g2_buf_4
     - 8 clock pins of 2.8 fF and up to about 150 um of wire, about 50 fF
   * - clock gates
     - sg13g2_slgcp_1 (from the RTL)
     - one buffer load each

The tree builder balances the gated and ungated registers and inserts no dummy loads. A register clock pin hangs only on a leaf net: where the builder leaves one or two registers on a net that also drives leaf buffers, flow/post_cts.tcl moves them to the nearest leaf net below it with room, or to a new leaf buffer. Clock nets route on Metal2 to Metal5, like signals. The upper half of the tree (620 nets on the release 1.1 placement) carries the tree builder's non-default rule of double spacing on Metal2 to Metal5.

The SRAM clock pins (A_CLK and B_CLK) are taken off the tree before it is built. Each macro gets one sg13g2_buf_8 in its pin channel driving both pins, fed from the ungated tree net that brings them closest to 1.0 ns before the mean arrival of the macro's pin registers and capture flops at slow (Clocks, and runs, Clock tree and the channel buffer clock branch). These branch nets (sram_clock_K) drive nothing else.

clk_link enters at the centre of the east edge. Its root buffer stands 12 um inside the pin, and its 229 registers and gate branches lie within about 300 um of it, so its tree has 5 to 8 levels.

The expected insertion delay follows from the stages on the longest branch, a register behind a gate in the east strip: root buffer 0.20 ns (including the port's driver), trunk to the tree root 0.33 ns, five branch levels of 0.15 to 0.33 ns each with their wire (1.13 ns), the leaf buffer that drives the gates 0.22 ns, the gate 0.27 ns and the gate's branch 0.35 ns, 2.50 ns in all at slow. The tree builder balances the ungated registers to the same arrival. On the release 1.1 placement the built tree gives a mean of 2.28 ns at slow from placement estimates (runs, Clock tree of release 1.2, run cts_e), and the same estimate read 3.80 ns where the signoff extraction of the routed release 1.1 read 3.42 ns. The expected mean at signoff is therefore about 2.1 ns for clk_evt, within the target of 2.40 ns, and about 1.0 ns for clk_link, within 1.14 ns.

The expected clock power is the sum of each tree cell's power at typical with the workload's activity (runs, Clock tree of release 1.2). The tree of run cts_e gives 18.2 mW at placement estimates, against 32.1 mW for the release 1.1 tree read the same way (31.79 mW at signoff). The saving comes from the leaf buffers (sg13g2_buf_4 in place of sg13g2_buf_16), the branch buffers (sg13g2_buf_8), the 656 dummy loads left out, and fewer levels, and it is bounded below by the registers' clock pins and the ungated event queue, which alone took 9.27 mW of the release 1.1 tree (runs, Clock power of release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Target
     - Expected
   * - clock power at typical
     - 31.79 mW
     - at most 22.0 mW
     - about 18 mW
   * - total power at typical
     - 56.91 mW
     - at most 48.0 mW
     - about 43 mW
   * - clk_evt mean insertion delay at slow
     - 3.42 ns
     - at most 2.40 ns
     - about 2.1 ns
   * - clk_link mean insertion delay at slow
     - 1.14 ns
     - at most 1.14 ns
     - about 1.0 ns
   * - clock pin slew at typical
     - 96.9 ps
     - at most 150 ps
     - below 100 ps
   * - register clock pins on a net that also drives clock buffers or gates
     - 45 nets
     - none
     - none

``make signoff`` checks the two insertion-delay targets and the leaf-net rule on the final layout, and the signoff command checks the two power targets as goals.

Resets
------

rst_evt_n and rst_link_n are asserted asynchronously and released through ceb_reset_sync. A reset of either domain flushes both FIFOs through a request and acknowledge between the domains. The FIFO pointers have no asynchronous reset. Each domain freezes them while it waits and clears them on its own clock once the other domain has acknowledged that its side is blocked, so no register of one domain changes between the other clock's edges and the Gray pointers restart together. The outcome at the ports, the minimum lengths and the restart and resume protocol are given in the interface document (Interface, Resets and flushes). Configuration returns to its reset values only with rst_evt_n.

The flush handshake is ceb_flush_control. Each domain publishes its flush phase and the request, confirm and active-low acknowledge of a reset handshake, and reads the other's through one five-bit ceb_sync. After its reset a domain raises its request once it sees the other's acknowledge deasserted, sets confirm and lowers the request once the acknowledge is asserted, and joins the phase handshake once it is deasserted again. The other domain answers a request by stepping back to blocked and stays blocked, taking no other step, until it sees confirm without the request. A reset clears request and confirm, so no acknowledge of an earlier request can release the other side, and no count of cycles enters the handshake, so neither does the clock ratio (Interface, Resets and flushes).

The flush length follows from the synchronizer latency. A level that changes at a source edge is acted on at the latest B + 3T after it, where T is the destination period and B the crossing bound of half the shorter period: up to B of wire, up to one period to the first edge that takes the new value, one period through the second stage, and the edge that acts. After the later release at the pin, the reset side R is out of reset within 2 of its periods T_R and raises its request 3 periods later. The other side O acts on it, steps back to blocked in up to 2 periods from released and asserts its acknowledge 1 period later, B + 5T_O in all. R sets confirm (B + 3T_R) and lowers its request 1 period later, O stops answering and deasserts its acknowledge (B + 3T_O), R joins (B + 3T_R) and clears 1 period later, and O sees that and releases (B + 3T_O), while R releases on O's cleared phase, which O published 1 period after it stopped answering. The sum is 5B + 13T_R + 11T_O, at most 26.5 periods of the slower clock with B at most half the slower period. With both resets the two handshakes overlap, and the count from the later release is no longer. The stated bound is 28 periods of the slower clock after the later of the release and the transfer of a word held on the link.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, scan_en and scan_mode are 1 by case analysis and both clocks run at 40 ns. scan_mode bypasses the reset synchronizers and turns the clock gates on through their test enable. Scan uses 8 chains, 7 on clk_evt and 1 on clk_link, with no chain mixing clocks and none ending on a synchronizer's first stage. Each chain reaches its scan_out port through an AND gate with scan_mode, so the port is 0 in functional operation, as in the RTL.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Available
   * - hit pin to input register
     - 8.70 - 5.65 - 0.26
     - 2.79 ns, less setup
   * - busy register to pin
     - 8.70 - 5.65 - 0.26
     - 2.79 ns, including clock to output
   * - link ports
     - 8.0 - 3.6 - 0.24
     - 4.16 ns
   * - buffer read
     - 8.70 - 0.26 - 6.6 x 1.05 - setup
     - about 1.3 ns of wire with balanced clocks, so capture flops sit at the DOUT pins
   * - buffer inputs, hold at slow
     - the macro's hold is 0.5 to 1.2 ns on DIN and up to 1.4 ns on ADDR against about 0.34 ns of clock to output
     - met only when the SRAM clock leads the pin registers by about 1 ns, which also widens the read path to about 2.3 ns

Budgets count from the mean clock arrival at the registers.

Size
----

The size is the synthesized netlist's logic cell count, buffers and tie cells aside (signoff's ``logic_cells``). The plan estimated about 31,000 cells at a candidate depth of 4. The trial synthesis (runs, Trial synthesis and candidate depth) gave 36,656 cells at depth 2, 46,679 at depth 4 and 55,582 at depth 6, about 4,700 cells for each further entry per channel. Depth 2 comes nearest the estimate, so CANDIDATE_DEPTH is 2 and the planned size is about 36,700 logic cells. The tie cells for the macros' unused BIST and mask pins and the fanout buffers on reset and scan_en are reported beside it. At RTL freeze (commit 5f8f32b) the synthesized netlist holds 39,061 logic cells and 49,673 cells in all (run route_3, signoff's size check).

Floorplan
---------

The outline is a rectangle 1.5 times taller than wide, fixed at RTL freeze. The core area is the synthesized cell area plus the eight macros (8 x 150,650 um2) divided by the starting utilization of 0.52. At RTL freeze (commit 5f8f32b, run route_3) the logic cells, ABC's buffers and the tie cells aside, cover 714,088 um2, so the core area is (714,088 + 1,205,201) / 0.52 = 3,690,940 um2. At 1.5:1 that is 1,568.64 um by 2,352.96 um, rounded up to whole sites (0.48 um) and rows (3.78 um) as 1,568.64 um by 2,354.94 um (3.694 mm2). The column of buffers needs 8 x (219.77 + 3.78) + 4 x 80 + 3 x 40 + 2 x 20 = 2,268.4 um, which fits. The die adds a margin of 10.08 um in x and 11.34 um in y on each side and is 1,588.80 um by 2,377.62 um (3.778 mm2).

The flow settings give the core (10.08, 11.34) to (1,578.72, 2,366.28) and the die (0, 0) to (1,588.80, 2,377.62) as numbers, so a later netlist change leaves the outline in place. The floorplan check fails when the placed database or the settings differ from them, and reports the starting utilization, which must not exceed 52%.

The eight SRAMs (685.49 um by 219.77 um, every signal pin on one long edge) stand in one column in the middle of the core, channel 0 at the south. They are paired: channel 2j is mirrored so that its pins face up, channel 2j+1 is unmirrored with its pins facing down, and the pair shares an 80 um pin channel. Pairs stand back to back with a 40 um gap, so the column is 4 x (2 x 219.77 + 80) + 3 x 40 = 2,198 um tall. The pin channels hold the write-data and address registers and the read capture flops of both SRAMs.

The west strip, about 400 um wide, holds each channel's ingress in that channel's band along the edge, and the candidate queues and matcher at mid-height, so the matcher's broadcast stays local. The east strip holds the leaf FIFOs at the channel heights, the merge tree converging to mid-height, and the framer, link FIFO, command unit and registers near the centre of the east edge. The macros block Metal1 to Metal4, so signals cross the SRAM column on Metal5 or through the pin channels.

Pins are on Metal3 on the west and east edges and on Metal2 on the south edge. On the west edge each channel's pins (valid, energy, fine, busy) are grouped in its band, channel 0 at the south, with clk_evt and rst_evt_n between channels 3 and 4. On the east edge the link, command, clk_link and rst_link_n pins are centred. Scan pins are on the south edge.

Power
-----

The grid uses Metal1 rails, horizontal Metal5 stripes that also cross the SRAMs' Metal4 supply pins, and vertical TopMetal1 stripes, which are the block's supply pins. TopMetal2 belongs to the chip and carries no shape. Signals route on Metal2 to Metal5. Static IR drop stays within 3% per rail under the sustained workload.
