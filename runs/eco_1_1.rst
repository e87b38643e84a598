Run eco_1_1: ECO rounds for the misses of run release_1_1
=========================================================

Run release_1_1 missed hold at the fast corner by 3 ps, slew at one capture clock gate's enable, the
64 fF limit of two SRAM read-data pins and the 150 ps clock slew at typical on one pin (runs, Run
release_1_1). Run eco_1_1 reran both ECO rounds of flow/eco.tcl, as changed in commit 6b02dc4, on the
routed database of release_1_1 (flow variant base, which the unchanged RTL and flow settings rebuild
exactly), each round on the parasitics that the signoff command extracted from the round before, at
FLOW_CORES=8. ``signoff run signoff/ceb.toml --only slack,electrical,clocks`` then judged the result.

Causes
------

The slew item was the enable of channel 1's capture clock gate, driven over 533 um by an sg13g2_o21ai_1,
and the capacitance items were SRAM B_DOUT pins. The library has no stronger o21ai, and an SRAM pin
cannot be resized, so resizing left them alone. The clock slew item was a register clock pin that the
tree builder had left on an upper-level net of the clk_evt tree, 749 um from its buffer (the base
layout has further pins of that kind, up to 620 um, none over the limit).

The hold item was a front-end input (fe_hit_valid[3] to ingress 3 input_valid). The second round's
session read it at -0.007 ns, as the signoff command later did, and repair_timing then reported it
repaired without changing its path. A diagnostic copy of the round showed why: after the repair the
port's net read 0.088 ns instead of 0.040 ns, because the repair's trial moves leave the nets that they
restore on placement estimates in place of the extracted values::

   before the repair   0.0403    1.4416 v fe_hit_valid[3] (in)
   after the repair    0.0884    1.4897 v fe_hit_valid[3] (in)     slack 0.0559 (MET), no cell added

Fixes
-----

* A driver whose pin stays over its limit after the two resizing steps, and that has no stronger size,
  gets a buffer beside its pin (sg13g2_buf_8, or sg13g2_buf_4 at an SRAM pin) that takes over the net,
  so the driver sees only the stub. At an SRAM the buffer goes just outside the macro edge that the pin
  lies on. The first version put it below the macro for every pin, which left an upper-edge pin of
  SRAM 4 at 97.42 fF.
* A register clock pin whose clock slew at the slow corner (higher than at typical) is over 150 ps
  moves to the nearest leaf net of the same tree that has room under the fanout limit of 8.
* Before the repair, each endpoint under 0.02 ns of hold on the extracted parasitics whose setup slack
  is at least 0.5 ns gets an sg13g2_dlygate4sd1_1 ahead of its pin (insert_buffer -load_pins), so that
  such a fix does not depend on the repair's estimates. The cell adds 0.088 ns at the fast corner.
* The constraints are read again on the round's own layout, so that the port budgets count from its
  mean clock arrival, as the signoff command's do.

Rerunning the extracted parasitics after each hold pass was tried first and dropped: the reread read
setup 0.42 ns worse than the next round's extraction did, and hold stayed at -0.004 ns over three
passes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_1
     - eco_1_1
   * - setup at slow, func
     - +0.226 ns
     - +0.063 ns (candidate queue 5 head to ingress 7 busy)
   * - hold at fast, func and shift
     - -0.003 ns, 2 endpoints
     - +0.050 ns
   * - hold at slow
     - +0.050 ns
     - +0.081 ns
   * - slew at slow
     - 4 pins over, worst 4.364 ns
     - 0 pins over, worst 0.570 ns against 0.595 ns (an SRAM address pin)
   * - capacitance at slow
     - 2 SRAM pins over, 69.55 fF
     - 0 pins over, worst 62.86 fF against 64 fF (an SRAM read-data pin)
   * - clock slew at typical
     - 160.3 ps
     - 96.9 ps

The rounds read::

   [INFO FLW-0963] _69607_/Y drives u_fetcher.gen_channel\[1\].u_capture_gate.enable through eco_buffer__69607__Y
   [INFO FLW-0962] u_fetcher.gen_channel[0].engine_busy$_DFFE_PN0P_/CLK: clock slew 0.195 ns on clknet_7_42_0_clk_evt_regs, moved to clknet_leaf_421_clk_evt_regs (86 um from its buffer)
   [INFO FLW-0967] 68 delay cells at hold misses
   [INFO FLW-0954] extracted parasitics         setup 0.058 ns (TNS 0.00 ns), hold 0.009 ns
   [INFO FLW-0963] gen_channel\[4\].u_buffer.u_sram/B_DOUT[3] drives gen_channel\[4\].u_buffer.read_data\[3\] through eco_buffer_gen_channel_4_u_buffer_u_sram_B_DOUT_3
   [INFO FLW-0967] 1 delay cells at hold misses

The third line is the first round, the fourth the second round's reading of the first round's layout.
The second round's setup repair reported +0.302 ns and the signoff command read +0.063 ns, so that round
gained little setup. Only the slack, electrical and clocks groups were run on this layout. The full
sign-off of these changes is the clean run that follows them.
