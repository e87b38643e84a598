Clock tree and the channel buffer clock branch
==============================================

Run ``route_1`` built the clock trees on the ``placement_2`` placement (``flow/config.mk``:
``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100) and then ran ``flow/post_cts.tcl`` in the same
session. Figures are the flow SDC (``constraints/ceb_flow.sdc``) with propagated clocks and
placement parasitics, read in one session with the slow and fast corners loaded.

Tree
----

``flow/cts_prepare.tcl`` takes the 16 SRAM clock pins (A_CLK and B_CLK of each
``gen_channel[K].u_buffer.u_sram``) off the net before the tree builder runs, so that they are not
balanced with the registers::

    [INFO FLW-0921] 16 channel buffer clock pins taken off the tree
    [INFO CTS-0011]  Clock net "clk_evt" for macros has 179 sinks.
    [INFO CTS-0011]  Clock net "clk_evt_regs" for registers has 1416 sinks.
    [INFO CTS-0102]  Path depth 14 - 15
    [INFO CTS-0036]  inserted 172 delay buffers

The 179 clock gates get a tree of their own (depth 10), and the builder balances the registers
behind them against the 1,416 ungated registers with 172 delay buffers. At the slow corner 8,630
of the 9,000 register clock pins arrive between 3.5 and 4.25 ns, with a mean of 3.83 ns. The
clk_link registers arrive between 1.0 and 1.5 ns. No signal or clock net has more than 8 loads.
The reset and scan_en nets keep the buffer trees that repair_design built at placement.

SRAM clock branch
-----------------

``flow/post_cts.tcl`` gives each macro one sg13g2_buf_8 in its pin channel, driving A_CLK and
B_CLK. For each macro it takes the mean slow-corner arrival of its 84 pin registers and capture
flops, less 1.0 ns, as the target, tries the four nearest ungated tree nets with at most 7 loads
that arrive 0.15 to 0.7 ns ahead of it, and keeps the one that brings the pins closest::

    [INFO FLW-0923] gen_channel\[0\].u_buffer.u_sram: clock from clknet_3_0_0_clk_evt, 2.808 ns at the pins, target 2.810 ns over 84 registers
    [INFO FLW-0923] gen_channel\[4\].u_buffer.u_sram: clock from delaynet_28_clk_evt, 2.946 ns at the pins, target 2.907 ns over 84 registers

The lead below is the launching register's clock arrival less the macro's, averaged over the
hold paths into the 54 input pins of each macro.

.. list-table::
   :header-rows: 1

   * - channel
     - lead at slow (ns)
     - lead at fast (ns)
     - worst input hold, slow / fast (ns)
     - read path setup at slow (ns)
   * - 0
     - 1.057
     - 0.429
     - +0.208 / +0.108
     - +2.089
   * - 1
     - 1.065
     - 0.435
     - +0.198 / +0.107
     - +2.129
   * - 2
     - 1.066
     - 0.597
     - +0.058 / +0.204
     - +1.615
   * - 3
     - 1.112
     - 0.620
     - +0.056 / +0.211
     - +1.505
   * - 4
     - 0.970
     - 0.373
     - +0.180 / +0.053
     - +1.548
   * - 5
     - 0.993
     - 0.561
     - +0.091 / +0.220
     - +1.820
   * - 6
     - 0.917
     - 0.340
     - +0.087 / +0.051
     - +2.054
   * - 7
     - 0.913
     - 0.342
     - +0.115 / +0.058
     - +2.166

Setup into the macros has 5.4 ns or more at slow, and hold on the read data 4.7 ns or more.

Repair after the tree
---------------------

The same hook then sources the flow SDC again with ``::clock_tree_built`` set, so that the port
budgets count from the tree's mean arrival, and repairs setup and hold at both corners::

    [INFO RSZ-0094] Found 54 endpoints with setup violations.
        final |       0 |       5 |        2 |      0 |     2 |    +0.0% |    0.016 | ...
    [INFO RSZ-0046] Found 4699 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1859 hold buffers.

Most hold endpoints are scan inputs (SCD), since scan_en is left free in the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at slow (ns)
     - setup WNS at fast (ns)
     - hold WNS slow / fast (ns)
     - area (um2)
   * - after the tree, before repair
     - -0.42
     -
     - -0.78 (worst corner)
     - 2,323,599
   * - after repair and legalization
     - -0.017 / -0.017
     - +1.991
     - +0.054 / +0.021
     - 2,354,177

The remaining setup miss ends at ``u_merge_sorter.gen_node[5].u_node.out_item[5]``. One slew
limit is missed by 0.01 ns at ``gen_channel[7].u_buffer.u_sram/A_ADDR[6]`` (limit 0.60 ns),
because the post-tree hook runs no repair_design.

The tree step took 6 min 22 s, of which the branch search took about 4 min (40 parasitic
estimates) and the repair 41 s. An earlier pass of the same step with an empty post-tree hook gave
the tree on which the branch search was written. The step ran before ``TNS_END_PERCENT`` 5 and
``MAX_REPAIR_TIMING_ITER`` 300 were added for global routing, so its repair covered every failing
endpoint.
