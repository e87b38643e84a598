Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits and mode changes, and the timing budgets. A second round worked the reset and command protocol through again. Each finding below that held is fixed in the plan and in the specification, and names the test or run that covers it. Tests are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Busy counted the hits in E0 and E1 but not a hit on the pins. At depth 4 with a hit every cycle on one channel and a long window, five hits are taken for four entries and the fifth loses its entry.
     - serious
     - busy reserves one entry for a hit that may be on the pins while busy is low
     - test=busy (burst on one channel); bench builds at depths 2 and 6
   * - R2
     - Rejected hits advance the buffer write pointer without filling the event queue. With the link stalled for about 4,000 cycles, the writes overtake a queued event's records, which then leave as other hits' data.
     - serious
     - each channel tracks the oldest buffer address still needed and raises busy before the write pointer could reach it; an RTL assertion checks it
     - test=stall (long link stall with rejects running, then drain and compare)
   * - R3
     - A reset of one domain alone leaves the command decoder mid-packet, so it takes the next header as data, and asynchronous clears change FIFO outputs between the other clock's edges.
     - serious
     - flushes use a synchronized request and acknowledge; outputs change only on their own clock; packets carry a start flag and the decoder resynchronizes; a restart word marks the flush
     - test=reset_evt, test=reset_link, test=reset_min
   * - R4
     - If matching registers may be written whenever run is 0, a write right after a stop changes WINDOW while candidates are still pending or in flight, so one decision mixes two configurations.
     - serious
     - the matching registers are double-buffered and the active copy is loaded only when the block starts from idle
     - test=restart
   * - R5
     - Candidates that close in the same cycle are decided one per cycle, so the third is decided at close + 7 or later, and with a short window an early stage split took 8 cycles from sampling.
     - serious
     - the latency counts from the later of the close and the cycle in which the candidate is the oldest undecided one with the matcher not stalled; claimed heads are skipped without a decision cycle; the pipeline is E0, E1 and S0 to S3
     - RTL and bench latency assertions; test=directed at WINDOW 0 and 0xFFFF
   * - R6
     - Entries are held until their windows close, so the decision rate is bounded by 8 x depth / (window + overhead). At depth 2 with a 20-cycle window that is about 0.7 per cycle.
     - serious
     - the specification tabulates the bound; one decision per cycle is required at every depth for WINDOW up to 64 sixteenths with hits spread over the channels
     - test=workload figures; bench builds at depths 2 and 6
   * - R7
     - The SRAM's input hold at the slow corner (up to 1.2 ns on DIN, 1.4 ns on ADDR) exceeds the pin registers' clock to output of about 0.34 ns, so every macro input fails hold at slow with balanced clocks.
     - serious
     - the SRAM clock pins lead the pin registers by about 1 ns at slow, on a branch of their own, checked at both corners
     - hold at slow and fast on every macro input after the clock tree (first full run)
   * - R8
     - Records carry coarse[13:0], so an event across a wrap of that field is merged out of order by an unsigned compare.
     - minor
     - merge nodes compare the 18-bit time as a signed difference
     - test=directed (event across the wrap)
   * - R9
     - The planned size did not say what is counted, and tie cells for about 2,000 unused macro pins and fanout buffers on reset and scan_en come on top.
     - minor
     - the size is the synthesized logic cell count; ties and fanout buffers are reported beside it
     - trial synthesis record in runs/
   * - R10
     - The FIFO storage read across clocks had no bound, so timing either uses the nearest edges or leaves the path unchecked.
     - minor
     - a maximum delay of the destination period from storage to the read side, with a written reason and no hold check
     - sign-off timing and its exceptions check
   * - S1
     - The host sends packet A (write WINDOW) and packet B (set CTRL.run). rst_evt_n alone loses A in the command FIFO, and the host, which has not yet read the restart word, sends B. B starts the run with the reset WINDOW, and the later resend of A and B does not restart it.
     - serious
     - after every flush the decoder discards all packets until a RESUME carrying the latest restart number, which the host sends only after reading that restart word
     - test=reset_evt (commands sent after a flush and before RESUME are not executed, and a RESUME with a wrong number is ignored)
   * - S2
     - An asynchronous reset of one side's FIFO pointer, which reaches the other side through a different synchronizer than the flush request, can arrive a cycle earlier and make the other side see a non-empty FIFO, so a stale command word is executed or a stale event word is presented.
     - serious
     - the FIFO pointers have no asynchronous reset; each side freezes them and clears them on its own clock only after the other side has acknowledged that its ports are blocked
     - ``make crossing-check`` (randomly delayed synchronizer wires with pointers arriving before the flush phase; it fails on a copy whose pointers take an asynchronous reset); test=reset_min
   * - S3
     - The block runs with WINDOW 64 and one event waits behind a stalled link. The host clears CTRL.run, writes WINDOW 16 and sets CTRL.run at once. STATUS.idle is still clear when run rises, so the matcher's copy is not loaded and the run goes on with a window of 64 while the register reads 16.
     - serious
     - a start while the block is not idle is held pending with every busy high, and the matcher's copy is loaded when the block becomes idle
     - test=restart, directed round after the random rounds: with the link stalled until every channel drops hits, a hit pair 8 cycles apart forms one event on WINDOW 0x100, then CTRL is cleared, WINDOW is written to 0x40 and CTRL is set while the link is still stalled. The same pair sent after the start must give two rejects, checked through ACCEPTS and REJECTS against the bench's matching, and the ACTIVE registers must read 0x40. It fails on copies whose start does not wait for idle or whose matcher keeps the old window.
   * - S4
     - link_evt_valid is high and link_evt_ready low when rst_evt_n is asserted alone. One rule drops valid during the flush, which breaks the valid and ready protocol; the other holds the word and lets the flush wait, so the flush has no bound in cycles.
     - serious
     - the word on the link is held until it is taken, and the flush waits for it. Only one word can be waiting, the flush lasts as long as the stall and ends at most 12 cycles of the slower clock after the later of the release and the transfer, and fe_busy stays high meanwhile (Interface, Resets and flushes)
     - test=reset_evt (rounds with rst_evt_n asserted while a word is pending: the word stays on the link with valid high until taken, and is taken after the recovery); the link monitor of every test; ``make crossing-check`` runs stall_1 and stall_2 (valid never falls and the data never changes before the transfer, through rst_evt_n alone with the link stalled; it fails on copies that drop valid or do not wait)
   * - S5
     - The Gray pointers into clk_evt were bounded at the clk_evt period (8.70 ns) but can change every 8.0 ns. With 8.6 ns on bit 0 and 0.5 ns on bit 1, a clk_evt edge can take a value that the source never held, and timing still passes.
     - serious
     - every pointer and flush-phase crossing is bounded at half the shorter period, 4.0 ns, so the skew between its bits stays below a source period with launch clock skew added; the FIFO words keep the read period (Specification, Clocks)
     - ``make crossing-check``, whose synchronizer model draws each bit's wire delay up to the bound in the constraints and flags any capture the source did not hold. Its run review (8.6 ns on bit 0, 0.5 ns on bit 1) fails on the old bounds with 116 captures out of step and passes on the new ones (runs, Crossing check); the signoff command's timing of the bounds

Release 1.1: flush handshake
----------------------------

The reset and flush handshake was reworked for release 1.1 so that it holds at any clock ratio from 1:4 to 4:1 and any reset timing. Each revision of the specification's Clocks and Resets sections and of the interface's Resets and flushes section was worked through again by a review that had no part in it, with each reset alone and both, asserted in every phase of the other side, at ratios 1:4, 1:1.09, 1:2.2, 1.5:1 and 4:1, with synchronizer bits late up to the constrained bound. The reviews built event-level models of the written rules. Rows F1 to F3 are the faults that release 1.0 left open. The crossing check and the proof are ``make crossing-check`` and ``make crossing-proof`` (runs, Crossing check, and runs, Crossing proof).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - At 12345 / 7777 ps, and at 12000 / 8000 ps, rst_link_n alone lets a command word from before the flush through, and words then arrive out of order. Each side ignored the other's phase for 3 of its own cycles after its reset, so the reset side took the other side's release of the older flush for the acknowledge of its new one once 3 periods of the other clock no longer fit into 4 of its own.
     - serious
     - a reset handshake (request, confirm, acknowledge) replaces the settle count, and the other side answers a request from blocked, so no count of cycles and no clock ratio enters the handshake
     - ``make crossing-check``, 13 period pairs from 1:4 to 4:1; ``make crossing-check-1.0``, in which the 1.0 handshake fails 21 of the 32 runs at 1.5 and 1.59, five of them on words; ``make crossing-proof``
   * - F2
     - A reset asserted just after a clocked step moves a phase from released (01) to blocked (10), so the other side can capture cleared (11) or idle (00) for one cycle, and the crossing check left such changes out.
     - moderate
     - no change of encoding: each phase step depends on one bit, or in released on both being 1, and a domain in reset is blocked with frozen pointers, so a mixed value gives the step of the old or the new value or one more cycle of waiting (Interface, Resets and flushes). The synchronizer model now checks every capture bit by bit and the phase pair as a whole, and accepts a never-held phase only across a reset assertion, counted as reset_mixes
     - ``make crossing-check`` (reset_mixes in every run, failing on a copy whose clocked steps change two phase bits); ``make crossing-proof``, whose first stages take either value of a changing bit
   * - F3
     - test=restart passed on a copy whose pending start waits only for the back end to be idle and not for the matcher.
     - moderate
     - a round writes a start while a hit pair waits for a wide window to close with the back end empty, and checks through fe_busy, ACCEPTS, REJECTS and the ACTIVE registers that the start takes effect only after the pair is decided on the old window
     - test=restart (fails on that copy at seeds 1 and 3)
   * - F4
     - First revision, in which a reset raised the request at once: at 1:4, rst_evt_n asserted again 44 ns after the request fell, before the acknowledge did. The clk_link side acted on the short low pulse, lowered its acknowledge and cleared; the clk_evt side ended its new request on the old acknowledge, released, and the two sides then deadlocked or ran a second flush, which lost the restart word. At 1.5:1 the same pair of rst_link_n read a stale command word.
     - serious
     - second revision: a reset lowers the request, and the request is raised only once the acknowledge is seen deasserted
     - ``make crossing-check`` sweep_flush at each pair; ``make crossing-proof``
   * - F5
     - With "sees the other cleared" read as phase 11, rst_link_n alone at 8.70 / 8.0 ns deadlocks: the clk_link side holds cleared for one 8.0 ns cycle, the clk_evt side samples 10 and then 01, never 11, and waits in cleared while the clk_link side waits in released.
     - serious
     - the step table names the level that each step reads: blocked and cleared each on one bit, released on the phase not being 11
     - ``make crossing-check``; ``make crossing-proof``
   * - F6
     - The text left open which bit each step tests, the path back from released, the priority of raising and lowering the acknowledge, whether the synchronizers are reset, where the flush bound is counted from, whether the clk_link side latches a pending flush while a word is held, that the answering side's own handshake goes on, and when a cleared pointer is published.
     - minor
     - step tables for the reset handshake and the phase handshake; the acknowledge as a register; the bound counted from the pins; publication of the pointers and their clear stated (Interface, Resets and flushes)
     - the third review, which found no fault under the written rules
   * - F7
     - The bound of 20 slower cycles, kept from the first revision, was exceeded once the request waited for the acknowledge: test=reset_min at seed 2 saw 22.9 cycles, and the crossing check 24.49.
     - moderate
     - the bound is derived from the synchronizer latency, 5B + 13T_R + 11T_O, at most 26.5 slower cycles, and stated as 28 (Specification, Resets)
     - the bench's flush-length check in test=reset_evt, reset_link and reset_min; the crossing check's (longest 25.47 at 1:1)
   * - F8
     - Second revision: at 1.5:1, rst_link_n asserted again 3.8 ns after its request rose. The clk_evt side answered the short request, and its acknowledge arrived after the clk_link side had raised its new request, which it then ended. The clk_evt side, no longer seeing a request, cleared and released on stale phases, so cmd_ready rose during the flush. At 1:2.2 with rst_evt_n twice, the clk_link side cleared its pointers while the clk_evt side was open, and a link word from before the flush was read after it.
     - serious
     - third revision: a confirm level ends the reset handshake, a reset clears it, and the answering side stays blocked, taking no phase step, until it sees confirm without the request
     - ``make crossing-check`` sweep_flush and random runs; ``make crossing-proof``
   * - F9
     - The derivation of the bound summed to 5B + 12T_R + 12T_O, over 26 at 1:1, and the path back from released applies only when the other clock is more than about 3 times slower.
     - minor
     - the derivation was written again for the third revision
     - the third review recomputed it (at most 25.35 measured in its model against 26.5)
   * - F10
     - First revision: the clk_link side, answering a request while idle with its ports open, raised link_flush_active and stepped to blocked on one edge, while the link FIFO loaded a word on that edge, so the clk_evt side ended its flush with a word held on the link.
     - serious
     - the clk_link side steps from idle to blocked only once link_flush_active is already high
     - ``make crossing-check`` (15 runs failed on the first revision)
   * - F11
     - A reset of the requesting side just after it sets confirm can be captured with the request low and confirm high, so the answering side stops answering early, and the text claimed it could not.
     - minor
     - the text states the case: the answering side can then clear but not release, because the reset side's phase stays blocked until it joins, and it answers the next request
     - ``make crossing-proof``
   * - F12
     - A domain waiting in cleared can take the cleared phase that the other side published before its reset and open its ports for up to 2 cycles after that reset is asserted, and the text said that every phase acted on after a reset was published after both sides stood at blocked.
     - minor
     - the text allows it within the closing time of 4 ns and 4 cycles, and the transfers belong to the time before the flush
     - no test: the crossing check holds each port to its own domain's reset and flush only
   * - F13
     - Found by the proof of the third revision, with both clocks at one period: clk_link stops during rst_evt_n and starts again 2 to 3 cycles after its release. Its synchronizer still holds the clk_evt acknowledge from before the reset, so the clk_link side sets confirm on it and joins. After a second reset, of clk_link with clk_evt stopped in the same way, the clk_evt side does the same, and it clears its pointers while the clk_link side is open. The interface had said that the other clock may stop during a reset.
     - serious
     - no RTL change: the interface and the integration notes require both clocks to run through either reset and until the flush ends, as release 1.0 did
     - ``make crossing-proof-stop``, which keeps the case and must fail; ``make crossing-proof`` with free-running clocks

Release 1.2: clock tree
-----------------------

The clock tree plan of release 1.2 (Specification, Clock tree) was worked through with the floorplan, the pin order and the flow hooks that build it (flow/cts_prepare.tcl and flow/post_cts.tcl). Figures come from run cts_e, a tree built with this plan on the release 1.1 placement after the post-tree hook and its repair. It was read in OpenROAD sessions with one corner loaded, the flow's wire values for that corner, the mode's SDC after the tree and propagated clocks. They are placement estimates, and routed figures may differ. Run cts_e was written before the hook's leaf-net step was added (its log has no FLW-0925 line), so its leaf nets are the tree builder's own. Equivalence across the gate copies was not examined.

On run cts_e the clk_evt registers arrive at 2.174 ns on average at slow (1.871 to 2.388 ns), 1.425 ns at typical and 0.988 ns at fast (0.839 to 1.077 ns), and the clk_link registers at 1.050 ns at slow (0.991 to 1.081 ns).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The first branch points stand in the pin channels of pairs 2/3 and 4/5, so the segments from the root in the gap between SRAMs 3 and 4 run straight across SRAM 3 or SRAM 4. The macros block Metal1 to Metal4 and Metal5 runs horizontally, so no clock wire can cross the column vertically, and each such segment must go round the column's side. On run cts_e, 13 clock nets join pins in the column across at least one macro, with 39 to 625 um of detour that the placement estimate leaves out. Among them are clknet_0_clk_evt (gap to both pin channels, about 450 um each way), clknet_0_clk_evt_regs (237 um), and the nets that feed the SRAM branches of channels 0, 1, 6 and 7 (320 to 470 um). At the plan's 0.2 ns per 500 um at slow, that is about 0.2 ns on the clock-gate tree's first level, more than on the ungated tree's, and nothing balances it. Run route_2 showed the same kind of net, between pin channels, routed round the macros (runs, Global route of run route_2).
     - serious
     - none. The tree builder places the first levels from the sinks, and no flow script places tree levels or taps or reports clock nets whose pins lie on both sides of a macro. A scripted trunk with its taps outside the column was not built for release 1.2, because runs candidate_1_2 and release_1_2 met the insertion-delay target (2.238 ns mean at slow) and hold at every corner with the detour in place.
     - timing hold at slow and fast on the macro input pins; clock-insertion (mean at slow); the clocks check (port registers against the mean, every corner). Nothing measures the detour itself.
   * - C2
     - The SRAM branches lead their pin registers and capture flops by 0.97 to 1.10 ns at slow, but only 0.42 to 0.49 ns at fast. Input hold slack is +0.16 to +0.39 ns at slow and +0.06 to +0.20 ns at fast after the repair. Read setup slack is +1.81 to +2.07 ns at slow, and read hold slack +1.76 ns at fast. The branches of channels 0 and 1 hang on clknet_2_0_0_clk_evt in the pair 2/3 channel, and those of 6 and 7 on level-2 nets in the pair 4/5 channel, so their routes must go round SRAMs 1 and 2 or 5 and 6 (C1). The 320 to 470 um of detour, 0.13 to 0.19 ns at slow by the plan's figure, comes off the lead. That is about the slow slack of channels 0 and 1 (+0.19 and +0.16 ns), and more than their slack at fast (+0.07 and +0.06 ns). The eight branch buffers also load level-2 tree nets, which delays 4,301 registers by more than 20 ps and up to 0.134 ns at slow (measured by taking the buffers off and estimating again), and leaves 232 ps of slew at typical at sram_clock_buffer_7/A.
     - moderate
     - none. post_cts.tcl picks each branch net by arrival and pin count alone and tries the four nearest nets, with no test of where their pins lie, and the global-route hook measures nothing. The lead after routing was left unmeasured because hold at slow and fast on the macro input pins is judged by the signoff command, and runs candidate_1_2 and release_1_2 passed it at every corner (+0.050 ns worst over all endpoints).
     - timing hold at slow and fast on the macro input pins and setup at slow (read path); clock-insertion (mean at slow); the clocks check (port registers against the mean). Nothing checks the lead itself.
   * - C3
     - The k-means split in cts_prepare.tcl sets the number of groups from the span and the count, but bounds neither group. Of the 297 gate copies on run cts_e, 47 span more than 400 um (up to 570 um), and three copies of u_matcher.u_window_gate hold 74, 80 and 99 registers. The tree builder gave each of those three a root buffer (clkbuf_0_u_matcher.u_window_gate.gated_clk_1, _4 and _5) with a fanout of 16 against the Liberty limit of 8. repair_design leaves clock nets alone, so the violation reaches sign-off.
     - serious
     - fixed: cts_prepare.tcl halves a gate's registers at the median of the longer side until every group holds at most 64 registers within a half-perimeter of 400 um (207 copies on the release 1.1 placement, run cts_h, where no clock net drives more than 8 loads). The hook does not stop on a clock fanout over 8, which the signoff command's electrical check reports
     - the electrical check of the signoff command (fanout, clock nets included)
   * - C4
     - Each gate copy joins the original's enable and test-enable nets without a buffer, and stands at the centre of its registers, away from the enable logic. On run cts_e, 29 such nets have more than 8 loads (enable nets up to 15, test-enable nets up to 24, and up to 2,240 um across). The worst clock-gating setup slack at slow is +0.043 ns (u_framer.u_word_gate.u_gate_1/GATE). The post-tree hook runs no repair_design, so these nets stay unbuffered until the repair after global routing.
     - minor
     - fixed: post_cts.tcl runs repair_design before repair_timing (run cts_h: 43 fanout and 9 capacitance violations, 104 buffers in 59 nets)
     - the electrical check (fanout); timing gating setup at slow
   * - C5
     - Clock slew at typical. On run cts_e, 9,003 of the 9,005 register clock pins stay below 80 ps. The other two are single registers on nets that also drive leaf buffers: 143.7 ps on clknet_7_42__leaf_clk_evt_regs (sg13g2_buf_16, 934 um across) and 113.9 ps on clknet_7_114__leaf_clk_evt_regs. The leaf-net step of the post-tree hook moves such registers, but it has not yet run on a built tree, and run cts_e still has 23 such nets, which the leaf-net check (flow/integration/clock_leaves.tcl) reports on its database. Inside the tree, the root buffer drives the trunk (clk_evt_root, about 800 um to clkbuf_0_clk_evt) with 187 ps at typical and 220 ps at slow, against the plan's rule of a repeater every 500 um. The level-2 nets that feed the SRAM branches reach 232 ps at typical and 312 ps at slow. Gate outputs reach 108 ps and leaf buffers 98 ps, and the SRAM branch nets stay at 29 to 42 ps at typical.
     - minor
     - fixed for the trunk: post_cts.tcl puts a second sg13g2_buf_16 at the gap's west mouth (x = 435 um) for the sinks more than 500 um from the pin. The leaf-net step left no register on a net with leaf buffers in runs cts_g and cts_h. The SRAM feeds are as in C2
     - the clocks check (register clock pins at typical, 150 ps); ``make clock-leaf-nets``. Slew inside the tree is held only to Liberty's 2.5 ns by the electrical check.
   * - C6
     - Hold in shift at fast. Chains are stitched by location before the gates are copied, so neighbours sit on different leaf nets, gate copies and branches. Of the 8,997 neighbour pairs on run cts_e, 2,036 share a leaf net and 557 a gate copy (skew within 16 ps). There are 1,035 ungated pairs (up to 0.107 ns), 27 pairs on different copies of one gate (up to 0.109 ns) and 5,342 pairs on different gates (up to 0.196 ns at fast, 0.355 ns at slow). The scan-input paths carry 265 buffers. Their worst hold slack in shift at fast is +0.050 ns, and the worst of all is +0.027 ns (a hit input register), with 47 paths under 0.05 ns.
     - none
     - none needed: the hold repair after the tree and the post-route ECO see the scan paths, because the flow leaves scan_en free
     - timing hold in shift at fast; the scan shift simulation through every chain
   * - C7
     - Scan chains across gate copies. A copy shares the gate's enable and test enable, so scan_mode turns every copy on in shift, and a chain that mixes registers of several copies shifts on every edge. No chain mixes clocks, and the largest neighbour skew (0.355 ns at slow, C6) is far below half the 40 ns shift period.
     - none
     - none needed: no lockup latch, since no chain crosses clocks and hold is repaired per path
     - the scan shift simulation; timing hold and setup in shift
   * - C8
     - Port registers against the mean, with the tree's spread of -0.303 to +0.214 ns around the mean at slow. The table below gives the worst register of each group. Every group stays within the 0.5 ns that the signoff command allows with macros (1.2 ns in shift), so the worst, the hit registers of channel 4 beside the clock pin, have 0.2 ns to spare. The hit and busy registers arrive before the mean, all but one of them (+0.014 ns), which shortens the hit paths by up to 0.30 ns at slow. That is already counted in their slack.
     - none
     - none needed; C1 may move these figures once routed
     - the clocks check (port registers, every mode and corner)

.. list-table::
   :header-rows: 1

   * - Port registers (run cts_e, placement estimates)
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - hit inputs, channels 0 / 3 / 4 / 7
     - -0.227 / -0.056 / -0.303 / -0.191
     - -0.146 / -0.039 / -0.211 / -0.116
     - -0.094 / -0.031 / -0.149 / -0.068
   * - busy outputs, worst channel
     - -0.127 (channel 4)
     - -0.092 (channel 5)
     - -0.068 (channel 5)
   * - link and command ports
     - -0.059 to +0.031
     - -0.040 to +0.022
     - -0.032 to +0.014
   * - scan_in and scan_out (shift)
     - -0.084 to +0.069
     - -0.069 to +0.036
     - -0.054 to +0.032
