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
