Interface
=========

ALCESTER-CEB takes hits from eight channel front-ends on clk_evt and sends built events, read-back words and restart words to the readout link on clk_link. Configuration arrives in-band on the link's command stream. This document gives everything that is visible at the ports: the signals, the output words, the command packets, the registers, and the outcome wherever two requests meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - fe_hit_valid
     - in
     - 8
     - clk_evt
     - a hit is presented on channel k
   * - fe_hit_energy
     - in
     - 112
     - clk_evt
     - channel k's energy is fe_hit_energy[14k+13:14k]
   * - fe_hit_fine
     - in
     - 32
     - clk_evt
     - channel k's fine time is fe_hit_fine[4k+3:4k], in sixteenths of a cycle
   * - fe_busy
     - out
     - 8
     - clk_evt
     - channel k takes no hit while fe_busy[k] is high
   * - link_evt_data
     - out
     - 64
     - clk_link
     - output word
   * - link_evt_valid
     - out
     - 1
     - clk_link
     - link_evt_data holds a word
   * - link_evt_ready
     - in
     - 1
     - clk_link
     - the link takes the word
   * - cmd_data
     - in
     - 32
     - clk_link
     - command word
   * - cmd_valid
     - in
     - 1
     - clk_link
     - cmd_data holds a word
   * - cmd_ready
     - out
     - 1
     - clk_link
     - the block takes the word
   * - clk_evt
     - in
     - 1
     -
     - event clock, 115 MHz
   * - rst_evt_n
     - in
     - 1
     -
     - asynchronous reset of the clk_evt domain, active low
   * - clk_link
     - in
     - 1
     -
     - link clock, 125 MHz, asynchronous to clk_evt
   * - rst_link_n
     - in
     - 1
     -
     - asynchronous reset of the clk_link domain, active low
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - scan_mode
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - scan_in
     - in
     - 8
     - both
     - scan chain inputs, chain 7 on clk_link
   * - scan_out
     - out
     - 8
     - both
     - scan chain outputs, gated by scan_mode, so 0 in functional operation

Both streams use valid/ready. A word is transferred on a rising edge of its clock at which valid and ready are both high. Once link_evt_valid is high it stays high, with link_evt_data unchanged, until the word is transferred, unless rst_link_n is asserted. cmd_valid and cmd_data follow the same rule on the host side.

Hits and busy
-------------

A hit on channel k is taken on a rising edge of clk_evt at which fe_hit_valid[k] is high and fe_busy[k] is low. A hit presented while fe_busy[k] is high is dropped and counted in DROPS[k]. The front-end has no other flow control.

The timebase is a 48-bit count of clk_evt cycles. The clk_evt domain leaves reset at the second rising edge of clk_evt that samples rst_evt_n high, which begins cycle 0. The timebase is 0 in cycle 0 and increases by one every cycle. A hit presented before cycle 0 is neither taken nor counted. A hit taken at the edge that ends cycle n gets the coarse time n. Its time is t = {coarse, fine}, a 52-bit count of sixteenths of a cycle. The record kept in the channel buffer is {coarse[13:0], fine[3:0], energy[13:0]}.

fe_busy[k] is a register output. It is high while any of the following holds:

* the block is not running (CTRL.run is 0, or a start is still pending), or channel k is disabled in the active ENABLE copy;
* the clk_evt domain is in reset or a flush is in progress;
* channel k's candidate queue could not hold another hit beyond those already taken and one more that may be on the pins;
* channel k's buffer could overwrite a record that is still needed (a pending candidate, a queued event's record or the record being read).

Every hit that is taken is decided on. No taken hit is lost or overwritten before its event has been read. The buffer condition holds channel k busy once only 2 free buffer slots would be left before the oldest record still needed, counting the hits in flight.

Coincidence matching
--------------------

Taken hits are candidates. They are decided in time order, one per clk_evt cycle at most. Equal times are ordered by channel number, lower first.

A candidate c's window holds every unclaimed hit e with t_c <= t_e <= t_c + WINDOW, on any channel, c itself included, where WINDOW is in sixteenths of a cycle. The hit mask of the window has bit k set when channel k has a hit in it. The candidate is accepted when all of the following hold:

* the number of set bits in the hit mask is at least MAJORITY;
* every channel of REQUIRED is in the hit mask;
* no channel of VETO is in the hit mask.

An accepted candidate claims every hit in its window, and those hits form one event. A claimed hit is never a candidate and never joins another event. A rejected candidate stays available to later windows until it is claimed or too old for any of them. A candidate is decided only when its window has closed, that is, in a cycle whose coarse time exceeds the coarse part of t_c + WINDOW, so no later hit can fall inside it. Window comparisons are exact modulo 2^52.

A candidate is decided at most 6 cycles after the later of two cycles: the one in which its window closes, and the one in which it becomes the oldest undecided candidate while the matcher is not stalled. The matcher stalls while the event queue (8 events) is full. The first record of an accepted event enters the link FIFO at most 12 cycles after the accept when the output path is idle.

Output words
------------

Every output word is 64 bits. Bits 63:60 give its type. Fields not listed are 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Type
     - Fields
   * - header 0
     - 0x1
     - [55:48] hit mask, [45:40] number of records, [31:0] event number
   * - header 1
     - 0x2
     - [58:56] candidate channel, [51:0] candidate time t_c (coarse in [51:4], fine in [3:0])
   * - record
     - 0x3
     - [58:56] channel, [31:0] buffer record {coarse[13:0], fine[3:0], energy[13:0]}
   * - register read-back
     - 0x4
     - [55:48] tag, [47:32] register address, [31:0] data
   * - history read-back
     - 0x5
     - [55:48] tag, [47:32] argument of the command, [31:0] buffer record
   * - restart
     - 0xF
     - [15:0] restart number

An event is header 0, header 1 and then its records in time order. Records of equal time are ordered by channel. Record times are compared as the signed 18-bit difference of {coarse[13:0], fine[3:0]}, which is exact because an event spans less than 2^17 sixteenths, so an event across a wrap of coarse[13:0] keeps its order. Events leave in the order of their candidates. The event number counts accepted events from 0 after rst_evt_n and wraps at 2^32.

Read-back words never fall inside an event. A read-back word follows the event being framed and goes ahead of every later event, and read-back words leave in the order of their commands.

Command packets
---------------

A packet is a header word followed by at most one data word. Bit 31 of a header is 1 (the start flag) and bit 31 of a data word is 0.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 31
     - start flag, 1
   * - 30:28
     - opcode
   * - 27:20
     - tag, returned in the read-back word
   * - 19:16
     - 0
   * - 15:0
     - argument: register address, or {channel[2:0], buffer address[8:0]} in bits 11:0 for HISTORY

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Data word
     - Action
   * - 1
     - WRITE
     - [15:0] value
     - writes the register at the argument
   * - 2
     - READ
     - none
     - returns a register read-back word
   * - 3
     - HISTORY
     - none
     - reads the buffer of the channel at the address and returns a history read-back word
   * - 4
     - SNAPSHOT
     - none
     - copies every counter and the timebase into the snapshot registers in one cycle
   * - 5
     - RESUME
     - [15:0] restart number
     - ends the discard state that follows a flush, when the number equals the latest restart number

Other opcodes are ignored, and so are bits 30:16 of a data word. A header that arrives where a data word is expected ends the unfinished packet, which is dropped, and starts a new one. A data word that arrives where a header is expected is dropped. Packets are executed in order, one at a time. A READ or HISTORY waits until its read-back word can be written into the link FIFO, so a stalled link stops the command stream. The waiting READ or HISTORY is held in the decoder, and the command FIFO takes 4 more words behind it before cmd_ready falls.

Registers
---------

Addresses are word addresses. Writes to read-only and unused addresses are ignored, and reads of unused addresses return 0. The matching registers are double-buffered: a write changes the staged copy, and the matcher uses the active copy, which is loaded from the staged one when the block starts.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] run
   * - 0x001
     - STATUS
     - RO
     - 1
     - [0] idle, [1] running
   * - 0x002
     - WINDOW
     - RW staged
     - 0x0040
     - [15:0] window in sixteenths of a cycle
   * - 0x003
     - MAJORITY
     - RW staged
     - 2
     - [3:0] least number of channels in the hit mask
   * - 0x004
     - REQUIRED
     - RW staged
     - 0
     - [7:0] channels that must be in the hit mask
   * - 0x005
     - VETO
     - RW staged
     - 0
     - [7:0] channels that must not be in the hit mask
   * - 0x006
     - ENABLE
     - RW staged
     - 0xFF
     - [7:0] channels that take hits
   * - 0x007
     - RESTART
     - RO
     - 0
     - [15:0] latest restart number
   * - 0x012 to 0x016
     - ACTIVE_WINDOW to ACTIVE_ENABLE
     - RO
     - as staged
     - active copies of 0x002 to 0x006
   * - 0x020 + k
     - HITS[k]
     - RO
     - 0
     - hits taken on channel k
   * - 0x028 + k
     - DROPS[k]
     - RO
     - 0
     - hits dropped on channel k
   * - 0x030
     - ACCEPTS
     - RO
     - 0
     - accepted candidates
   * - 0x031
     - REJECTS
     - RO
     - 0
     - rejected candidates
   * - 0x032
     - WORDS
     - RO
     - 0
     - words written into the link FIFO, of every type
   * - 0x033
     - TIME_LOW
     - RO
     -
     - timebase [31:0]
   * - 0x034
     - TIME_HIGH
     - RO
     -
     - timebase [47:32]
   * - 0x040 to 0x054
     - SNAP_*
     - RO
     - 0
     - snapshot copies of 0x020 to 0x034

Bits outside a register's field are ignored on write and read as 0. Counters are 32 bits wide and wrap. A READ of WORDS returns the count in the cycle in which the decoder executes it, which leaves out its own read-back word. A claimed candidate is neither accepted nor rejected. The snapshot takes every counter and the timebase from one and the same cycle s, the value that SNAP_TIME_LOW and SNAP_TIME_HIGH then hold. HITS and DROPS count a hit two cycles after it is presented, and ACCEPTS and REJECTS count a decision two cycles after the cycle in which it is made, so the snapshot holds the hits taken and dropped and the decisions made in cycles up to s - 2. The decoder executes the packet after a SNAPSHOT two cycles after the snapshot cycle at the earliest, and the fetcher holds a history request for one cycle before it reads. A HISTORY that follows a SNAPSHOT directly therefore reads the buffer in cycle s + 3, or later while its channel's read port is busy, and returns every record written up to and including that cycle. The record of a hit taken at the edge that ends cycle n counts as written in cycle n + 1.

Run and stop
------------

After rst_evt_n the block is stopped and idle. It starts in the first cycle in which CTRL.run is 1 and STATUS.idle is 1: the active matching registers are then loaded from the staged ones and fe_busy falls on the enabled channels. Clearing CTRL.run stops the block: every fe_busy rises in the next cycle, the pending candidates are decided as their windows close, and the queued events are completed. STATUS.running is 1 from the cycle after the start up to and including the cycle in which the decoder executes the write that clears CTRL.run. STATUS.idle is 0 while the block is running and is 1 only while it is stopped and nothing is left. fe_busy rises one cycle after the decoder executes the write that clears CTRL.run, and falls one cycle later than that after the write that starts an idle block, which first loads the active copies. A run bit set again before the block is idle takes effect only once the block is idle, so a decision never mixes two configurations, however soon writes follow a stop.

Resets and flushes
------------------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock. Either reset starts a flush of both FIFOs. The FIFO pointers are not cleared by the resets. Each domain freezes its pointers while it waits and clears them synchronously only after the other domain has acknowledged that its own side of both FIFOs is blocked, so a domain never sees the other's pointers move while it is active.

.. list-table::
   :header-rows: 1

   * - Event
     - clk_evt domain
     - clk_link domain
   * - rst_evt_n alone
     - every register returns to its reset value, configuration, counters and each channel's buffer write address included; fe_busy high; the buffers keep their contents except the records of hits taken at the last two clk_evt edges before the assertion, which are lost
     - the word on the link is held until taken, then link_evt_valid stays low and cmd_ready low until the flush ends; registers keep their values
   * - rst_link_n alone
     - configuration, counters and queues are kept; fe_busy high and hits dropped until the flush ends; the event being framed is abandoned
     - link_evt_valid and cmd_ready low at once, and until the flush ends
   * - both
     - as for rst_evt_n
     - as for rst_link_n

Each domain publishes five levels to the other, each through a two-stage synchronizer that its own reset clears: a flush phase of two bits and the three levels of a reset handshake, a request, a confirm and an active-low acknowledge. A synchronizer in reset therefore reads the other side's acknowledge as asserted. The phase steps through idle (00), blocked (10), cleared (11) and released (01), one bit per clocked step. Blocked means that the domain's ports and its side of both FIFOs are closed, cleared that its FIFO pointers have been cleared since it blocked.

A reset sets its domain's phase to blocked, clears its request and confirm and deasserts its acknowledge. After the release the domain runs the reset handshake, in steps on the other's acknowledge as its synchronizer gives it:

.. list-table::
   :header-rows: 1

   * - Step
     - Waits for the other's acknowledge to be
     - Then
   * - after the release
     - deasserted
     - raises the request
   * - request raised
     - asserted
     - sets confirm, and lowers the request one cycle later
   * - confirm set, request low
     - deasserted
     - joins the phase handshake; confirm stays set until the next reset

A domain that sees the other's request starts answering it and answers until it sees the other's confirm without the request. While it answers it closes its ports and steps its phase back to blocked, released going through idle and cleared going straight to blocked (the clk_link side takes its step from idle once its ports are closed and no word is presented), and takes no other phase step. Its own reset handshake goes on meanwhile. Its acknowledge is a register that is asserted when it sees the request while it answers and its phase is blocked, and deasserted when it does not see the request. A domain that is reset while it answers stops answering, and answers again if it sees the request after its release.

A domain takes steps on the other's phase only while it has joined, does not answer, does not see the other's request and has its acknowledge deasserted. It then takes these steps, each on the value that its synchronizer gives:

.. list-table::
   :header-rows: 1

   * - Own phase
     - Condition
     - Step
   * - idle
     - the other's blocked bit is 1, or the own flush is pending
     - close the ports and mark the flush pending; go to blocked in the same cycle (clk_evt) or once the ports are closed and no word is presented (clk_link)
   * - blocked
     - the other's blocked bit is 1
     - clear the own FIFO pointers and go to cleared
   * - cleared
     - the other's cleared bit is 1
     - go to released and open the ports
   * - released
     - the other's phase is not 11
     - go to idle; the flush is pending if the other's blocked bit is 1, and the ports then stay closed

A reset clears the request and confirm, so a request cut short by a second reset leaves the other side answering until it sees the confirm of a later handshake, and that confirm is set only after the last reset. An acknowledge that answered a request cut short by a reset can end the new request early, but the other side then goes on answering, blocked and with its phase at blocked, until it sees the new confirm. A reset asserted just after the requesting side sets confirm can be captured with the request already low and confirm still high, so that the other side stops answering early. It can then clear its pointers, but not release, because the reset side's phase stays blocked until that side has joined, and it answers the next request. Every phase that either side takes a step on, from the time it sees the other's request, was therefore published after both sides stood at blocked, whatever the clock ratio and wherever the reset falls in the other side's handshake.

Before a domain sees the other's request it goes on taking steps on the other's phase, which the other's reset set to blocked, so it closes its ports at the latest 4 ns and 4 of its own cycles after the other reset is asserted (one cycle of that for a mixed capture, below). Within that time a domain that waits in cleared can still take the cleared phase that the other side published before its reset, and open its ports for up to 2 of its cycles. Transfers in that time belong to the time before the flush.

Each FIFO side publishes its pointer one cycle after it moves and not at all once its ports are closed, so a write cut short by a reset is never seen by the other side. The step to cleared sets the pointer, its Gray copy and the published copy to 0 on the same edge. No word is read from a FIFO or loaded onto the link on the edge at which the ports open.

A reset changes up to four published levels at once (from released, the phase moves from 01 to 10, and the request, confirm and acknowledge return to their reset values), so the other side can capture a mix of old and new bits for one cycle. Each phase step depends on one level, or in the released phase on both phase bits being 1, and a domain in reset is blocked with frozen pointers. A mixed value therefore leads to the step that the old or the new value would give, or to one more cycle of waiting. In clocked steps the two phase bits never change together, and the request, confirm and acknowledge are independent levels that may change in the same cycle.

The minimum length of rst_evt_n is 2 cycles of clk_evt and that of rst_link_n 2 cycles of clk_link. Neither is counted in cycles of the other clock, but both clocks must run through either reset and until the flush ends. A domain whose clock stops while the other side is in reset keeps the other side's levels from before that reset in its synchronizer, and on restarting can end its own handshake on them and clear its pointers while the other side is open (runs, Crossing proof). The handshake holds with either clock at or below its specified frequency and the ratio of the periods anywhere from 1:4 to 4:1. Each clock's period may change from one cycle to the next within a band from its nominal period to 10% above it, where the nominal periods keep to these limits, so no cycle is shorter than specified. The crossing check passes its runs sweep_both_jitter, sweep_flush_jitter and random_jitter with periods in this band at the ratios 1:1, 1.5 and 4, each clock in turn the slower (runs, Crossing check, section Varying clock periods). A larger change is outside the interface. The proof of the handshake covers the FIFO words and the flush bound at fixed periods only. With periods that may change by a factor of 3 to 4 within a trace, it finds words from before a flush read after it, words out of order and flushes longer than the bound (runs, Crossing proof).

The flush ends at most 28 cycles of the slower clock after the later release, counted from the rst_evt_n or rst_link_n pin (Specification, Resets). When rst_evt_n is asserted alone while a word is presented on the link, the flush waits until that word is transferred. No further word is presented once the flush has started, so the flush waits for one word at most. While link_evt_ready stays low the flush lasts as long as the stall, without a limit of its own, and it ends at most 28 cycles of the slower clock after the later of the release and the clk_link edge at which the held word is transferred. While the flush waits for the word, fe_busy is high and cmd_ready is low. No port accepts a transfer while the logic behind it is in reset or flushing: fe_busy is high and cmd_ready is low.

After every flush the first word that the block writes into the link FIFO is a restart word. Its restart number counts the flushes of the clk_evt domain and rises by one as each ends, and rst_evt_n sets it to 0. Resets that fall within one flush count as one flush, so a flush that includes rst_evt_n ends with the number 1. The exception is a rst_link_n asserted so close to the end of the clk_evt domain's flush that this domain still takes the cleared phase published before that reset and opens its ports for up to 2 cycles (above). That reset then starts a second flush, which counts again. The restart word is presented on the link at most 4 ns, 4 clk_evt cycles and 3 clk_link cycles after both domains have ended the flush, which is at most 28 cycles of the slower clock plus that time after the later of the release and the transfer of a held word. Words in the link FIFO and an event partly written are lost. The next word after the restart word is a header 0, a read-back word or another restart word, never part of an abandoned event. Command words in the command FIFO and a packet partly decoded are lost, and the decoder then discards every packet until a RESUME whose data word equals the latest restart number. The host sends it once it has read that restart word, and then sends again the commands that were not confirmed. A command that the host sent before it saw the restart word is therefore never executed out of order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - hits of equal time on several channels
     - the lower channel is the older candidate, and its record leaves first
   * - a fetch and a history read on one channel's buffer read port
     - the fetch goes first, and the history read waits for a cycle without one
   * - a history read at the address that the same channel writes in that cycle
     - the read waits one cycle and returns the new record
   * - a history read of an address never written since power-up
     - the data is undefined
   * - a register write followed by a read of it
     - the read returns the new value
   * - a write to a staged register while running
     - the active copy is unchanged until the next start
   * - CTRL.run cleared in the cycle that a hit is taken
     - the hit is taken and decided
   * - commands on the command stream during a flush
     - cmd_ready is low; words taken before the flush are lost and the decoder waits for RESUME
   * - a counter increment in the cycle of a SNAPSHOT
     - the snapshot holds the values from before that cycle's increments, for every counter alike
