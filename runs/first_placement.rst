First placements of the whole design
====================================

Two runs took the RTL through the flow to a legal placement on IHP SG13G2: ``placement_1`` with
candidate depth 4, before the event queue and fetcher were pipelined further, and
``placement_2`` with depth 2 (commit 09b91b6 onwards). Timing is the functional mode's
(``constraints/ceb_func.sdc``) at the slow corner with 5% derates, ideal clocks and placement
parasitics, read by ``flow/check_flow.tcl``. ``runs.csv`` holds the figures.

Design and core
---------------

``placement_2`` synthesized to 46,008 cells, of which 12,838 are ABC's buffers and inverters
that the floorplan removes, with 8,984 registers and 184 clock gates. The logic cells cover
696,160 um2, so ``flow/core.tcl`` made the core (696,160 + 8 x 150,650) / 0.52 at a height of
1.5 times the width: 1561.44 by 2343.60 um, at a starting utilization of 51.96%. Scan
replacement and the tie cells for registers without reset and for the SRAMs' constant pins raise
the cell count to 50,087 at global placement (8,715 tie cells) and 51,979 after sizing and
repair. The stitch made seven clk_evt chains of 1,251 or 1,252 registers and one clk_link chain
of 221.

Timing
------

.. list-table::
   :header-rows: 1

   * - run and stage
     - clk_evt WNS / TNS (ns)
     - clk_link WNS (ns)
   * - placement_1, global placement
     - -1.787 / -184.6
     - +1.12
   * - placement_1, detailed placement, then setup repair
     - -1.835, then -0.030 / -0.048
     - +2.13
   * - placement_2, global placement (CI)
     - -0.763 / -6.385
     - +1.910
   * - placement_2, detailed placement with setup repair
     - -0.010 / -0.011
     - +1.616

The target of -0.43 ns after placement is met in ``placement_2`` once the setup repair on the
legal placement (``flow/place_repair.tcl``) has run. Hold at the slow corner is -0.668 ns on the
SRAMs' A_DIN pins (library hold 0.91 ns against 0.31 ns of clock to output), as the plan expects
before the SRAM clock branch leads the pin registers.

Long paths for the RTL
----------------------

In ``placement_1`` 263 endpoints failed: ``u_event_queue.fetch_pointer`` to
``u_fetcher.gen_channel[k].read_address_pin`` (84 endpoints, -1.75 ns) and to
``u_command.readback_word`` (60, -1.84 ns), ``u_registers.active_config`` to
``u_matcher.decide_record_count`` (-1.36 ns), ``gen_front[k].u_candidate_queue.head`` to another
channel's ``u_ingress.busy`` (-1.19 ns) and to ``u_candidate_queue.entry_hold`` (72, -0.99 ns).
The later RTL removed all but two groups. In ``placement_2`` the worst path runs from
``gen_front[6].u_candidate_queue.head_present`` to ``u_matcher.gen_window_copy[3].flip_copy[51]``
(22 endpoints, -0.763 ns at global placement): the selection is followed by a 52-bit ripple carry
of eight NAND and NOR levels (about 2.4 ns). Adding WINDOW to each head one cycle ahead would leave
only the selection in S0. ``u_event_queue.fetch_pointer`` to ``read_address_pin`` still misses by
0.098 ns at global placement, and the setup repair closes it.

Congestion
----------

Global placement's weighted routing congestion was 1.14. A global route trial on the
``placement_2`` placement (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15 adjustment) left no
overflow, with 49% of Metal2, 39% of Metal3, 31% of Metal4 and 10% of Metal5 used and 4.72 m of
wire. In ``placement_1`` it left 76 overflows at the east ends of the pin channels (x 1116 to
1160 um, y 900 to 980 um and near 1520 um), on the capture data nets leaving the channels.

``placement.png`` shows the ``placement_2`` placement: ingress and candidate queues fill the west
strip, the fetcher, merge tree, framer and FIFOs the east strip, and the pin registers the four
80 um channels. The 40 um gaps and the column's ends stay empty under their soft blockages.

CI time
-------

``scripts/ci_flow.sh`` took 5 min 6 s from an empty build on 8 threads: synthesis 34 s,
floorplan to pin placement 32 s, global placement 2 min 33 s, make overhead 15 s, the three
mode checks 13 s each, ``signoff run --early`` 30 s and the floorplan check 2 s. An earlier run
took 10 min, until ``flow/config.mk`` read ``design.json`` once per make instead of once per use
of the file list (7.4 s to 0.9 s a make).

Not run: clock tree, hold repair, routing, power and IR drop.
