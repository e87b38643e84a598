Global route of run route_2
===========================

Run ``route_2`` took the RTL with the fetcher change (engines loaded in a cycle of their own, history
requests held for one cycle) from synthesis through the clock tree to global route, and was stopped
during the hold repair at global route. Figures are the flow's own logs, with the slow and fast
corners loaded in one session, and the global-routed database read again at the fast corner alone.

Clock tree
----------

The post-tree repair in ``flow/post_cts.tcl`` ran on placement parasitics. The fetcher's read
address path, which set the route_1 miss, no longer leads the list::

       0* |  ... |   -0.193 |  -19.5 | ... | u_fetcher.gen_channel\[1\].next_address\[4\]$_DFFE_PN0P_/D
    final |  ... |    0.002 |  -19.3 | ... | u_command.readback_word\[0\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1378 hold buffers.

Global route
------------

``flow/macro_antennas.tcl`` placed 704 sg13g2_antennanp diodes beside the channel buffers' pins
before the router ran. Global routing took 3 minutes and left no overflow (Metal2 51.9%, Metal3
38.1%, Metal4 36.1% and Metal5 13.3% of their derated resources). The timing on global-route
parasitics was far from that after the tree:

.. list-table::
   :header-rows: 1

   * - check
     - before repair
     - after repair
   * - setup, slow
     - -2.849 ns, 536 endpoints
     - -0.255 ns after 466 passes on the worst 5% (26 endpoints), 157 endpoints left
   * - hold, fast
     - -2.760 ns, 3,595 endpoints, TNS -1,318 ns
     - -2.19 ns and TNS -695 ns after 670 passes; stopped

A separate global route of the same ``4_cts.odb`` without the diodes (``-congestion_iterations 30``,
1 minute 50 seconds, no overflow) was read at the fast corner alone. Of the 2,022 failing hold
endpoints, 951 were event queue entries, down to -3.05 ns, and the rest were no worse than
-0.95 ns. The clock nets of the event queue's gated branches were routed many times longer than
their pins' spread, because the entries' bits sit near the eight read engines along the buffer
column, and the nets between pin channels go round the macros::

    clknet_5_1_0_u_event_queue.gen_entry\[6\].store_clk    hpwl  868.1 um   guides 7279.2 um   pins 6
    clknet_1_0_1_u_event_queue.gen_entry\[3\].store_clk    hpwl  214.7 um   guides 4521.6 um   pins 2

One such net (0.576 pF) took 1.36 ns at the fast corner, and entry 3's registers were clocked about
2.7 ns after the matcher's registers that load them. Guide length is the sum of the global-route
boxes' longer sides, so it overstates the wire, but 63 of 3,981 clock nets had guides over three
times their spread plus 200 um.

Change for the next run
-----------------------

The event queue's entries now load through an enable and sit on the ungated tree, and the repair at
global route works on the worst half of the failing endpoints (``TNS_END_PERCENT`` 50) rather than
5%, since 157 setup endpoints were left untouched.
