Own checks on bad inputs
========================

Each of the project's own sign-off scripts was run on an input made to fail it, and on a good one.
The bad netlists were written by a script in the build folder from a netlist of the routed
database of run route_1 (``make gate-netlist GATE_ODB=...``), and the small layouts by
``tests/cases/gds_cases.py``. Lines below are copied from the checks' output.

Scan shift simulation
---------------------

``make scan-shift`` traces every chain from ``scan_in[k]`` to ``scan_out[k]`` in the netlist and
then shifts a pseudo-random stream and a single one through all eight chains in Icarus. On the
route_1 netlist it found chains of 1,252, 1,252, 1,252, 1,252, 1,252, 1,252, 1,251 and 221
registers, every scan register on a chain, and passed in 125 s.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - chain 3 cut at its 600th register (SCD tied low)
     - ``FAIL chain 3: net ... after 599 registers reaches nothing``
   * - SCD of two registers of chain 5 exchanged
     - ``FAIL 400 scan registers on no chain``
   * - SCE of one register of chain 2 tied low (the trace passes)
     - ``chain 2: 1252 registers, 2505 bits compared, 632 mismatches``
   * - a chain 7 register moved to a clk_evt clock net
     - ``FAIL chain 7: register u_flush_control.link_flush_active ... is clocked from clk_evt``

Unknown outputs after reset
---------------------------

``make reset-xcheck`` starts the netlist with every register unknown, applies both resets at their
minimum length, then each reset alone, and samples every output port between edges except the
event data, which is judged while valid. On the route_1 netlist every control output was known from
the first cycle after each release, but five ``scan_out`` bits stayed unknown, because their chains
ended on registers without a reset and the port followed the register. The testbench also
requires scan_out to be 0 in functional operation, and failed in the gate-level runs of signoff on the route_3 netlist
for the same reason. From run route_5 on, ``flow/scan_stitch.tcl`` puts an AND gate with scan_mode
in front of each scan_out port, so the port is 0 in functional operation. With the reset pin of
``u_registers.ctrl_run`` tied high::

    ERROR 96.70 ns: fe_busy[0] is x, its first unknown sample
    reset-xcheck FAIL, errors=7702 unknown: fe_busy[0] ... fe_busy[7] ...

TopMetal2 and TM2.bR
--------------------

``make gds-topmetal2`` counts every shape on TopMetal2 (layer 134, any datatype) in the GDS, and
measures TM2.bR with a projection spacing check between lines wider than 5 um over runs of more than
50 um. ``make gds-checks-cases`` runs it on generated layouts::

    ok   tm2_wide_pair     expected fail exit 2  TOPMETAL2 FAIL ... tm2_br_violations=1 tm2_br_min_spacing_um=3.000
    ok   tm2_small_shape   expected fail exit 2  TOPMETAL2 FAIL ... shapes=1 ...
    ok   no_tm2            expected pass exit 0  TOPMETAL2 PASS ... shapes=0 ...
    ok   tm2_wide_at_rule  expected fail exit 2  TOPMETAL2 FAIL ... tm2_br_violations=0 tm2_br_min_spacing_um=5.000

The kit's own TM2.bR code, run on ``tm2_wide_pair`` (two 6 um lines 3 um apart over 60 um), gave no
marker, because it measures with shielding on and each line's own edge hides it from the other. The
script measures without shielding and drops only pairs with TopMetal2 between them.

Stricter antenna deck
---------------------

``make gds-antenna`` writes a stricter copy of the kit's antenna deck into the build folder, in which
a diode counts only from the level at which it joins the net, runs it, and fails on any item over a
ratio of 220 or on any item without a ratio::

    ok   antenna_long_m2            expected fail exit 2  ANTENNA FAIL ... worst_ratio=301.95 (Ant.b_Metal2)
    ok   antenna_late_diode         expected fail exit 2  ANTENNA FAIL ... worst_ratio=301.95 (Ant.b_Metal2)
    ok   antenna_allowed_m2         expected pass exit 0  ANTENNA PASS ... standing=6 worst_ratio=208.95 (Ant.b_Metal2)
    ok   antenna_over_allowance_m2  expected fail exit 2  ANTENNA FAIL ... worst_ratio=226.95 (Ant.b_Metal2)

The kit's unedited deck passes ``antenna_late_diode``, whose diode joins the net only through
Metal3.

Scan chain ends in the floorplan check
--------------------------------------

``make flow-floorplan-check`` follows each chain from its scan_in port to its scan_out port through
the port's scan_mode gate. On the placement of run route_3, whose ports followed the last register
directly::

    MISS chain 0 reaches scan_out[0] without its scan_mode gate

Clock-path slew
---------------

No SDC of the block sets ``set_max_transition -clock_path``, so ``make signoff`` has no clock-path
slew to measure. Its step ``clock_slew`` fails if an SDC sets one, because no measurement of it is
written. With a copy of the constraints that adds such a line::

    build/slew_bad/ceb_clocks.sdc:13:set_max_transition 0.5 -clock_path [all_clocks]
    an SDC sets set_max_transition -clock_path, and no measurement of it is written

Hand-off views
--------------

``make handoff`` stops on a missing or empty database, GDS or netlist, on a netlist without
``module ceb``, on a corner given the wrong Liberty files, and when the run-time constraints still
hold a driving cell. It built every view but the GDS from route_1's routed database in 198 s; that
database has no GDS.

Clock tree targets
------------------

``make clock-insertion`` and ``make clock-leaf-nets`` read the final database and the slow SPEF
that the signoff command wrote in ``build/signoff/ceb`` (``CLOCK_CHECK_BUILD`` names another build
folder), and ``make signoff`` runs them after the command has finished. Their limits are in
``signoff/clock_tree.tcl``.

The insertion delay check averages the clock arrival at the slow corner, in functional mode with
propagated clocks, over the same pins as the signoff command's clock arrival figures: every clock
pin that ``all_registers`` returns, except those of the SRAMs and of registers whose output is a
clock, each taken midway between its early and late arrival. It also fails when its mean differs
by more than 1 ps from ``mean_clock_arrival`` of the constraints. The leaf net check fails on every
net that reaches a flip-flop clock pin and also a cell that passes the clock on (an output of the
cell drives a load), and on an SRAM whose clock pins are not alone on net ``sram_clock_K`` from
buffer ``sram_clock_buffer_K``. Dummy load inverters of the tree builder and antenna diodes drive
nothing, so they are allowed on a leaf net.

Run release_1_1b was the bad input for both, with its build folder as ``CLOCK_CHECK_BUILD``::

    clk_evt  registers  8776  minimum 2.883  mean 3.419  maximum 3.928 ns  limit 2.40 ns  over
    clk_link registers   229  minimum 1.114  mean 1.137  maximum 1.183 ns  limit 1.14 ns  within
    clock-insertion FAIL: 1 of 2 clocks over their mean insertion delay limit

    net clknet_7_99_0_clk_evt_regs: 3 register clock pins, also drives 1: clkbuf_leaf_358_clk_evt_regs (sg13g2_buf_16)
    9005 register clock pins on 2032 nets, 8 SRAM macros
    clock-leaf-nets FAIL: 45 nets drive register clock pins and cells that pass the clock on, 0 SRAM branch faults

The 45 nets are upper levels of the tree: 39 of the clk_evt register tree with 45 register clock
pins, and 6 below the clock gate of ``u_matcher.u_window_gate`` with 8, each also driving one to
four leaf buffers (sg13g2_buf_16). The SRAM branches of that run pass, so they were checked on a
copy of its database, written in the build folder, in which one register's clock pin was moved
onto ``sram_clock_5`` and ``B_CLK`` of the channel 2 SRAM onto the leaf net
``clknet_leaf_87_clk_evt_regs``.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - run release_1_1b
     - ``clock-insertion FAIL: 1 of 2 clocks over their mean insertion delay limit``
   * - run release_1_1b
     - ``clock-leaf-nets FAIL: 45 nets drive register clock pins and cells that pass the clock on, 0 SRAM branch faults``
   * - release_1_1b database with the two SRAM branch faults
     - ``SRAM branch: gen_channel\[2\].u_buffer.u_sram/B_CLK is on net clknet_leaf_87_clk_evt_regs, not on sram_clock_2``,
       ``SRAM branch: sram_clock_5 also drives gen_front\[0\].u_candidate_queue.compare_free\[0\]$_DFF_PN1_ (sg13g2_sdfrbpq_1)/CLK``,
       ``clock-leaf-nets FAIL: 47 nets drive register clock pins and cells that pass the clock on, 2 SRAM branch faults``
   * - release_1_1b database without the slow SPEF
     - ``clock-insertion FAIL: openroad exit 1 before the verdict``, after
       ``register_latency: .../parasitics/slow_1p08V_125C.spef does not exist``
   * - no final database
     - ``clock-leaf-nets FAIL: openroad exit 1 before the verdict``

Neither check has passed on a layout yet, because no run has been built with the release 1.2
clock tree. The shared part of ``flow/integration/clock_latency.tcl`` moved into
``flow/integration/register_latency.tcl``, and on run release_1_1b at the slow corner the script
wrote the same latency file as before the move.
