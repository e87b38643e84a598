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
