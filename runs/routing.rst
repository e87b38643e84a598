Global and detailed routing
===========================

Run ``route_1`` continued from the clock tree (runs, Clock tree and the channel buffer clock
branch) to the routed database and GDS. Figures are the flow's own reports at each stage, with the
slow and fast corners loaded in one session.

Global route
------------

Four global routes were started on the same ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - try
     - settings
     - outcome
   * - 1
     - adjustments of the placement (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), no repair
     - stopped in the second round of 30 extra iterations, with 95 to 106 gcells over capacity
   * - 2
     - Metal3 0.3 in ``flow/layers.tcl``
     - the same resources as try 1, because ``FASTROUTE_TCL`` is read only at the floorplan; stopped
   * - 3
     - ``flow/route_layers.tcl`` as ``PRE_GLOBAL_ROUTE_TCL``: Metal3 0.3, Metal5 0.05; no repair
     - no overflow, 5.68 m of wire; setup WNS -5.55 ns, TNS -982 ns, hold -1.33 ns
   * - 4
     - as 3, with repair_design and repair_timing at global route
     - setup repair held at -0.672 ns for over 1,000 passes; stopped
   * - 5
     - as 4, with ``TNS_END_PERCENT`` 5 and ``MAX_REPAIR_TIMING_ITER`` 300
     - no overflow; setup WNS -1.41 ns, TNS -226 ns, hold -0.52 ns

The overflow of tries 1 and 2 sat at the east mouths of the pin channels (x 1080 to 1123 um),
where the capture data leaves the channels eastward on Metal3 and Metal5::

    violation type: Horizontal congestion
        comment: capacity:20 usage:23 overflow:3
        bbox = (1080.0000, 928.8000) - (1087.2000, 936.0000) on Layer -

Try 3 showed why setup at the placement and after the tree was too hopeful. Nets between two pin
channels cannot cross the macros on Metal2 to Metal4, and Metal5 runs across them, so they go
round the end of the column. The placement estimate of ``_26042_`` (a nand4_1 at (651, 1741) to a
buf_1 at (651, 1446)) was 0.051 pF. On global-route wires it is 0.14 pF, with a 2.47 ns slew::

    1    0.14    2.47    2.35   10.96 v _61641_/Y (sg13g2_nand4_1)
                                 -5.55   slack (VIOLATED)

repair_design then found 27 slew and 26 capacitance violations and added 44 buffers, which left
-4.20 ns. repair_timing reached -0.671 ns (TNS -52.1 ns, 129 endpoints), and hold repair left
-0.527 ns on scan inputs in the event queue. The step's final report, after legalization, the
incremental route and 293 antenna diodes, read -1.41 ns:

.. list-table::
   :header-rows: 1

   * - path at global route (try 5)
     - slack (ns)
     - cause
   * - ``u_event_queue.write_pointer[1]`` to ``u_fetcher.gen_channel[4].read_address_pin[7]``
     - -1.41 setup, slow
     - a 0.75 ns hold buffer on the pointer's output and a 0.47 pF net round the column
   * - ``u_event_queue.entry[124]`` to ``u_event_queue.entry[281]/SCD``
     - -0.52 hold, fast
     - the two entries' gated clocks arrive 1.62 and 2.85 ns at fast

The fetcher's read address logic sits in the pin channels of all eight macros, so its nets go round
the column. Keeping that logic east of the column, or giving the read address one register per
channel in its own pin channel, would shorten them.

Detailed route
--------------

Detailed routing started from try 5 so that the block would reach a GDS, although its setup miss
at global route was larger than planned. A hook placed the plain fill cells (no decaps) before the
router::

    [INFO DPL-0001] Placed 111781 filler instances.

The router converged on Metal2 to Metal5 in 26 minutes on 8 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 22,508
     - 4,380
     - 3,932
     - 113
     - 31
     - 21
     - 19
     - 19
     - 0

The antenna check that the flow runs after the router then failed, and the step ended before it
wrote ``5_2_route.odb``, so the routed wiring was lost::

    [INFO GRT-0012] Found 56 antenna violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO DPL-0034] Detailed placement failed on the following 88 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 88 instances are the repair's diodes, which found no free site among the fill cells. The
pre-route fill hook was removed, so that the flow's fill step places the fill cells after routing.

A second detailed route from the same ``5_1_grt.odb``, with that change and with
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` given on the command line to finish in the time left, reached 0
router violations in 24 minutes (22,494 at iteration 0, 4,387 at iteration 1) and wrote
``5_2_route.odb`` and, with fill, ``5_route.odb``. Its antenna check left violations on the wires::

    [INFO ANT-0002] Found 54 net violations.
    [INFO ANT-0001] Found 58 pin violations.

``layout.png`` shows that database (supply nets hidden).

Not run
-------

The finishing step (``6_final.odb``, ``6_final.gds``) was not run, so the full sign-off, the
extracted timing at both corners, DRC, LVS, power and IR drop were not run. The 54 antenna nets need
the flow's repair and another detailed route. ``signoff run --early`` on the global-routed
database passed lock, constrained (19 items), sdc (21) and exceptions (3) over 41,972 timed
endpoints, with ideal clocks and no parasitics.
