Clock tree of release 1.2
=========================

The tree of release 1.1 came from the tree builder's stock settings with a cluster size of 8 and a
buffer every 100 um. It used sg13g2_buf_16 for every buffer, left the 171 clock gates where the
placer had put them, and drove the wire from the clk_evt pin to the tree's root in the middle of the
column from the port itself (runs, Clock power of release 1.1). Runs cts_a to cts_g rebuilt the
tree on the placement of run release_1_1b (its ``3_place.odb``), each with the committed hooks of
its time and the settings below, through the whole tree step including flow/post_cts.tcl and its
repair. Nothing was routed.

Each result was then read by ``make tree-estimate`` (flow/integration/tree_estimate.tcl) with the
wire values of flow/set_rc.tcl and placement estimates: the mean, earliest and latest clock arrival
at the registers at slow, and the power of every tree cell at typical with the workload activity of
run release_1_1b. Read the same way, the tree of release 1.1 gives 3.801 ns and 32.07 mW, where the
signoff command read 3.42 ns and 31.79 mW on the routed layout, so the arrival estimate is about
11% high and the power estimate within 1%. With a database that does not exist the target stops::

   tree-estimate: FAIL, no 'ARRIVAL clk_evt' line, see /var/cache/ceb_main/te_bad

.. list-table::
   :header-rows: 1

   * - Run
     - Settings beyond the previous run
     - clk_evt mean (min, max) at slow (ns)
     - clk_link mean (ns)
     - Clock power (mW)
     - Register pins on upper nets
   * - release 1.1 tree
     - stock, cluster 8, buffer every 100 um
     - 3.801 (3.317, 4.177)
     - 1.261
     - 32.07
     - 2,595 on 658 nets
   * - cts_a
     - buffers sg13g2_buf_4 at the leaves, sg13g2_buf_8 and 16 above, a buffer every 300 um, gate clusters of 8 within 150 um
     - 2.914 (2.666, 3.159)
     - 1.221
     - 16.63
     - 2,633 on 648 nets
   * - cts_b
     - no dummy loads
     - 2.911 (2.626, 3.165)
     - 1.219
     - 15.14
     - 34 on 28 nets
   * - cts_c
     - as cts_a, a buffer every 500 um, sg13g2_buf_16 on the branch levels
     - 2.851 (2.408, 3.120)
     - 1.176
     - 18.53
     - 2,753 on 672 nets
   * - cts_d
     - cts_c without dummy loads, gates at the centre of their registers and cloned (297 gates)
     - 2.596 (2.304, 2.847)
     - 1.211
     - 18.83
     - 27 on 23 nets
   * - cts_e
     - root buffers at the pins, sg13g2_buf_8 on the branch levels
     - 2.283 (1.965, 2.507)
     - 1.102
     - 18.20
     - 27 on 23 nets
   * - cts_f
     - as cts_e, sg13g2_buf_16 on the branch levels
     - 2.193 (1.947, 2.382)
     - 1.102
     - 18.77
     - 27 on 23 nets
   * - cts_g
     - as cts_e, sg13g2_buf_8 as the root of every tree, leaf nets only
     - 2.407 (2.117, 2.775)
     - 1.114
     - 14.19
     - none
   * - cts_h
     - as cts_e with the leaf-net step, gate registers halved until each group holds at most 64 within 400 um (383 gates), a trunk repeater at the gap's west mouth, and repair_design after the tree
     - 2.258 (1.902, 2.541)
     - 1.047
     - 19.20
     - none

The tree builder ran runs cts_a to cts_d with the platform's wire values, because the variable that
they set (SET_RC_TCL) is not the one that the flow reads (LAYER_PARASITICS_FILE); their trees were
built for slower clock wires than flow/set_rc.tcl gives, and the table reads them with the latter.

What moved the figures:

* The release 1.1 tree spent 21.8 mW in the internal power of 3,350 sg13g2_buf_16. Leaf buffers of
  sg13g2_buf_4 and branch buffers of sg13g2_buf_8 halved the clock power (cts_a), and leaving out
  the dummy loads saved another 1.5 mW (cts_b).
* The gate tree had 10 levels, because the builder clustered the gates in fours up to 1,371 um
  apart. Clusters of 8 within 150 um and a buffer every 300 to 500 um cut it to 4 or 5 levels.
* With each gate at the centre of its registers and cloned where they spread (cts_d), the spread of
  arrivals fell from 0.71 to 0.54 ns.
* The port drove 780 um of wire to the tree's root (0.78 ns at slow in cts_c). A root buffer at the
  pin cut the mean by 0.31 ns (cts_e).
* In cts_e, 27 registers on 23 nets shared a net with leaf buffers (clusters of one or two that the
  builder left on the branch above). flow/post_cts.tcl now moves them to a leaf net below, and
  cts_g, the first run with that step, reported::

     [INFO FLW-0925] 27 register clock pins moved to leaf nets, 1 leaf buffers added

The review of the plan (Design review, Release 1.2: clock tree) found on cts_e gate copies over
the plan's 64 registers or 400 um (three with 74 to 99 registers, whose branch roots then drove 16
loads), unbuffered enable nets shared by the copies, and an 800 um trunk without a repeater. Run
cts_h has the fixes: no clock net drives more than 8 loads, and repair_design buffered 59 nets
(43 fanout and 9 capacitance violations). The committed settings are those of cts_h
(flow/config.mk, CTS_ARGS, and the two hooks). cts_g would
save another 4 mW, with 0.12 ns more insertion delay, 0.66 ns of spread against 0.54 ns, and a
setup miss of 0.13 ns left after the tree step's repair, where cts_e closed.

Read with flow/set_rc.tcl at slow, setup after the tree step's repair was +0.00 ns in cts_e and
-0.13 ns in cts_g. The repair inserted 286 hold buffers in cts_e, 302 in cts_f and 349 in cts_g, against 1,055 in
the tree step of run release_1_1b.

Not checked here: routed timing, clock slew, signoff's clocks check and the SRAM hold at the fast
corner. The release run's record gives those for the committed settings.
