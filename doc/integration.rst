Integration notes
=================

The block is delivered as a hard macro for the digitizer's top level. It has two asynchronous clock domains, eight front-end channels on its west edge and the readout link on its east edge. The ports, words, command packets and registers are given in the interface document (Interface).

Views
-----

``make`` builds every view from the committed sources, and ``make handoff`` writes the hand-off views into ``build/handoff/views`` from the flow's final routed database, GDS and netlist. A manifest there gives each file's size and origin, and the target fails when any view is missing or empty. Views are never committed.

The timing views are abstract models written one corner per session from the functional constraints without the ports' driving cell, so that the chip's own drivers set the input slews. They carry no on-chip variation derate, and they list VDD and VSS as inputs without timing. The kit has one set of extraction rules, so the three SPEF files carry the same resistances and capacitances. The SDC of each mode is the block's constraints written out whole, with the port budgets referred to the register nearest the mean clock arrival of this layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ceb.gds
     - layout, as streamed by the flow
   * - ceb.lef
     - abstract with the signal pins, the TopMetal1 supply stripes and Metal1 to TopMetal1 blocked over the block
   * - ceb.v
     - final netlist without fill, decap and antenna cells
   * - ceb_powered.v
     - the same netlist with VDD and VSS connections
   * - ceb_slow.lib
     - functional mode, 1.08 V and 125 C
   * - ceb_typ.lib
     - functional mode, 1.20 V and 25 C
   * - ceb_fast.lib
     - functional mode, 1.32 V and -40 C (SRAM at -55 C)
   * - ceb_slow.spef, ceb_typ.spef, ceb_fast.spef
     - extracted parasitics of the final layout
   * - ceb_func.sdc
     - functional mode, scan_en and scan_mode held at 0
   * - ceb_shift.sdc
     - shift mode, both clocks at 40 ns, scan_en and scan_mode held at 1

Placement and supplies
----------------------

The outline is a rectangle 1.5 times taller than wide, sized at RTL freeze for a starting utilization of 52% (Specification, Floorplan). The front-end pins are on the west edge in channel order from south to north, with clk_evt and rst_evt_n between channels 3 and 4. The link pins, the command stream, clk_link and rst_link_n are centred on the east edge, and the scan pins are on the south edge. The block's supply pins are the vertical TopMetal1 stripes of its grid. TopMetal2 belongs to the chip and the block draws nothing on it. The chip's straps on TopMetal2 must keep 5 um from each other where one is wider than 5 um and they run side by side for over 50 um (the kit's rule TM2.bR), which also applies to the power ring and straps over the block.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The block's own share is reported with its power run, and the chip's grid must keep the rest.

Clocks and resets
-----------------

clk_evt comes from the front-end's sample-clock divider at 115 MHz, and clk_link from the link at 125 MHz. The two are asynchronous and only the two FIFOs and the flush handshake cross between them. A port on a divided clock must get that clock, or its phase, at the block boundary. Both resets are asynchronous and active low, are released inside the block through synchronizers, and must be held for at least 2 cycles of their own clock while the other clock runs. After any reset the host must read the restart word and send RESUME with its number before other commands are executed (Interface, Resets and flushes).

Port timing
-----------

The front-end hit bus and busy have 65% of the clk_evt period outside the block (5.65 ns input and output delay), and the link and command ports 45% of the clk_link period (3.6 ns). These budgets count from the mean clock arrival at the block's registers, so the top level must balance its clock to that arrival. Every port is driven and loaded as sg13g2_buf_2 with 10 fF in the constraints.

Test
----

Scan uses 8 chains, 7 on clk_evt and 1 on clk_link, with scan_in and scan_out on the south edge. scan_en and scan_mode are 0 in functional operation. In shift mode both clocks run at 40 ns, scan_mode bypasses the reset synchronizers and opens every clock gate. The SRAMs' BIST ports are tied off.
