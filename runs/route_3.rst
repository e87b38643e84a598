Global route of runs route_3 and route_4
========================================

Run ``route_3`` is the first run of the frozen RTL (commit 5f8f32b): the event queue's entries on
the ungated tree, and antenna diodes beside the macro pins before global route. Run ``route_4``
restarted from its ``4_cts.odb`` with other global-route layer adjustments. Figures marked "flow"
are the flow's own metrics with the slow and fast corners in one session; "one corner" figures
are the global-routed database read again with only that corner's Liberty loaded
(``estimate_parasitics -global_routing``).

Clock tree
----------

After the tree and ``flow/post_cts.tcl``, setup was -0.001 ns and hold +0.050 ns on placement
parasitics, with 1,287 hold buffers. The eight SRAM clock branches came within 0.17 ns of their
targets, 1 ns ahead of the mean arrival at each macro's pin registers and capture flops.

route_3
-------

Global routing left no overflow. Repair at global route brought setup from -2.568 ns (254
endpoints) to +0.002 ns and hold from -0.476 ns (1,107 endpoints) to -0.067 ns. The antenna repair
that follows then inserted 103 jumpers on 96 nets and 342 diodes, and rerouted those nets. The
step's final metrics read setup -4.424 ns (TNS -127.8 ns), and the same with the slow corner alone::

    u_fetcher.gen_channel[1].remaining[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.81   16.23   -4.42 (VIOLATED)
         9    0.857    2.402    1.119    6.995 ^ place22546/X (sg13g2_buf_2)
         7    0.033    0.266    2.977    9.972 ^ place22520/X (sg13g2_buf_1)

The net of ``place22546`` joins cells at x 303 to 378 um in the west strip, 1,004 um apart in y.
Its global route ran out to x 1,519 um in the east strip and back to x 36 um near the west edge.
A fresh global route of the same database gave -1.44 ns with other paths (ingress busy, matcher
order gates), so the result depended on which nets found vertical room. With Metal2 at 0.65 and
Metal4 at 0.15, the strips beside the column had too few vertical tracks for the traffic that runs
along the column.

route_4
-------

``flow/route_layers.tcl`` now sets Metal2 0.45, Metal3 0.3, Metal4 0.05 and Metal5 0.05 before
global route. From the same ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - route_3
     - route_4
   * - wire length
     - 5.66 m
     - 5.04 m
   * - setup before repair (flow)
     - -2.568 ns, 254 endpoints
     - -0.685 ns, 78 endpoints
   * - hold before repair (flow)
     - -0.476 ns, 1,107 endpoints
     - 663 endpoints
   * - antenna repair
     - 103 jumpers, 342 diodes
     - 97 jumpers, 168 diodes
   * - setup after the step (flow)
     - -4.424 ns
     - +0.014 ns
   * - hold after the step (flow)
     - -0.067 ns
     - -0.025 ns, 8 endpoints
   * - setup, slow corner alone
     - -4.424 ns
     - +0.014 ns
   * - hold, slow / fast corner alone
     - +0.050 / -0.067 ns
     - -0.025 / -0.012 ns

Detailed routing of route_3 went on to give a database for trying the sign-off steps, and route_4
is the run carried to sign-off.
