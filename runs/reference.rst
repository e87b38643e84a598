sky130 reference
================

Frozen RTL
----------

The frozen RTL (commit 5f8f32b) was synthesized again on sky130hd at 12.5 ns with the same
settings (``make reference-synth``). ``reference/cell_count.py`` gives 38,052 logic cells, 1,827
buffers, 2 ties, 8,993 flip-flops and 8 SRAMs. OpenSTA on the unplaced netlist, with ideal clocks
and no wires, gives at the slow corner (ss_100C_1v60)::

    worst slow slack -53.896 from u_evt_reset_sync.sync_stage2$_DFF_PN0_/Q to gen_front[0].u_candidate_queue.compare_free[1]$_DFF_PN0_/RESET_B
    worst slow slack -3.731 from u_matcher.decide_absorbed$_DFF_PN0_/Q to u_event_queue.entry[0]$_DFFE_PP_/DE
    hold slow: worst 0.039
    electrical slow: 3953 slew, capacitance and fanout violations, 144 of them at SRAM pins

and +4.094 ns on the same enable path at the typical corner. Both failing paths end on nets of
thousands of pins that no buffer tree drives, the reset after its scan_mode bypass and the event
queue's load enable, since the reference is never placed. Every other register path meets 12.5 ns
at both corners.

``make reference-bench`` with the current bench passed all twelve runs on the sky130 netlist at
12.5 ns, and the IHP netlist of the first timing ECO of run route_5 passed them with the same cycle
counts, word counts and worst latency (17 clk_evt edges) run by run. ``make reference-compare`` ran
test=workload on both netlists at 8.70 ns::

    build/reference/compare/sky130/test=workload.log: 20802 words
    build/reference/compare/ihp/test=workload.log: 20802 words
    0 words arrived at a different time
    PASS 20802 words equal

The sections below record the first comparison, made with the RTL and bench of commit 3f4783c
against the synthesized IHP netlist.

The RTL of commit 3f4783c (unchanged since 04fd1f9), with the wrappers of ``rtl/sky130`` in place of ``rtl/ihp``, was synthesized with the ORFS Yosys flow on sky130hd at 12.5 ns (``make -f reference/reference.mk reference-synth``). The settings are in ``reference/config.mk``: ABC_AREA = 1, an empty ADDER_MAP_FILE and SYNTH_ARGS = -noabc, with sky130_sram_2kbyte_1rw1r_32x512_8 as a black box from its typical Liberty. The netlist is ``build/reference/ceb_sky130.v``. It was never placed.

Cells
-----

``reference/cell_count.py`` counts logic cells as the size check of sign-off does, buffers and tie cells aside. On the synthesized IHP netlist it gives 36,731 logic cells and 8,984 registers, the same figures as ``signoff run signoff/ceb.toml --only size`` on that netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Buffers
     - Ties
     - Flip-flops
     - Clock gates
     - SRAMs
   * - sky130hd, 12.5 ns
     - 38,903
     - 1,834
     - 2
     - 8,988
     - 184
     - 8
   * - IHP SG13G2 (1_2_yosys.v)
     - 36,731
     - 9,267
     - 2
     - 8,984
     - 184
     - 8

The sky130 standard cells take 354,387 um2, and the eight SRAMs 2,276,308 um2.

Timing at 12.5 ns
-----------------

OpenSTA (``reference/timing.tcl``) reads one corner a session, ideal clocks and no wires, with both clocks at 12.5 ns, 65% of the period outside on the front-end ports and 45% on the link ports, and the crossing bounds of the IHP constraints (``reference/ceb_sky130.sdc``). The SRAM has only a typical view (TT, 1.8 V, 25 C), which stands in at the slow corner too, so every path through an SRAM pin is an estimate.

.. list-table::
   :header-rows: 1

   * - Path group, worst setup slack
     - typical (tt_025C_1v80)
     - slow (ss_100C_1v60)
   * - clk_evt (fe_busy[6] to its port)
     - 3.384 ns
     - 2.610 ns
   * - clk_evt, register to register
     - 5.486 ns (SRAM dout1 to capture flop)
     - 4.293 ns (u_command.history_channel to readback_word enable)
   * - clk_link (link_evt_ready to u_link_fifo.read_gray)
     - 5.633 ns
     - 4.509 ns
   * - crossing bounds (link fifo word to link_evt_data)
     - 11.471 ns
     - 10.468 ns
   * - recovery, clk_evt reset
     - -29.491 ns
     - -54.096 ns
   * - hold, worst
     - -0.009 ns (fe_hit_energy[0] at its input flop)
     - 0.039 ns

Every data path meets 12.5 ns at both corners. The SRAM read is launched at the falling edge, as its Liberty gives it::

   0.000    6.250    6.250   clock clk_evt (fall edge)
   0.002    0.402    6.652 v gen_channel[0].u_buffer.u_sram/dout1[0] (sky130_sram_2kbyte_1rw1r_32x512_8)
                     5.486   slack (MET)

The only failing checks are the recovery checks on the clk_evt reset. After the scan_mode bypass mux, that net drives 2,291 pins from one sky130_fd_sc_hd__mux2_2, with a slew of 58 ns at slow::

  2291    7.459   58.390   43.734   44.354 ^ _53227_/X (sky130_fd_sc_hd__mux2_2)
                                   -54.096   slack (VIOLATED)

Its buffer tree would be built in placement, which the reference never has, so the figure says nothing about the logic. The same holds for the 2,704 slew, capacitance and fanout violations at slow, 144 of which are the SRAM address pins over their 0.04 ns limit. None of them is repaired.

Testbench on the netlist
------------------------

``make -f reference/reference.mk reference-bench`` builds the bench with Verilator (--binary --timing, -DFUNCTIONAL -DUNIT_DELAY=) from the kit's sky130_fd_sc_hd models and primitives and the kit's SRAM model, and runs all twelve runs of design.json at a clk_evt period of 12.5 ns. X values, such as the SRAM's read data after T_HOLD, become values drawn at run time (--x-assign unique, +verilator+rand+reset+2, seed 7). The same runs then go through the IHP netlist, whose cells are modelled from the Liberty functions by Yosys and whose clock gate is ``tests/models/sg13g2_slgcp_1.v``. Both were built from the bench of commit 3f4783c (``REFERENCE_BENCH``).

.. list-table::
   :header-rows: 1

   * - Run
     - sky130 netlist
     - clk_evt cycles
     - Words
     - Worst latency (clk_evt edges)
   * - test=workload
     - PASS
     - 41,848
     - 20,795
     - 16
   * - test=directed
     - PASS
     - 21,336
     - 500
     - 16
   * - test=busy
     - PASS
     - 5,138
     - 735
     - 16
   * - test=busy,seed=2
     - PASS
     - 5,003
     - 819
     - 16
   * - test=stall
     - PASS
     - 13,792
     - 841
     - 16
   * - test=history
     - PASS
     - 4,376
     - 955
     - 16
   * - test=reset_evt
     - PASS
     - 4,695
     - 970
     - 16
   * - test=reset_link
     - PASS
     - 6,018
     - 2,135
     - 16
   * - test=reset_min
     - PASS
     - 16,929
     - 3,058
     - 16
   * - test=reset_min,seed=2
     - PASS
     - 17,094
     - 3,112
     - 16
   * - test=restart
     - PASS
     - 8,577
     - 727
     - 16
   * - test=restart,seed=3
     - PASS
     - 8,648
     - 726
     - 16

The IHP netlist passed the same twelve runs with the same cycle counts, word counts and worst latencies, run by run. At the IHP period of 8.70 ns both netlists passed all twelve runs as well, again with equal figures (worst latency 17 edges, 16 in test=directed). The kit's SRAM model printed no warning of a read and a write at one address in one cycle.

The first build failed test=workload at 12.5 ns and at 8.70 ns. With the kit's flop models, it stopped at the first reset::

   BENCH FAIL no restart word after a reset (time 26191350, clk_evt cycle 3010)

In Verilator 5.046 the kit's edge-triggered UDPs behave as blocking logic, so a new flop value passes through the next flop on the same edge. Three sky130_fd_sc_hd__dfxtp_1 in a chain, with D rising, gave after the first three edges::

   a=1 b=1 c=1
   a=1 b=1 c=1
   a=1 b=1 c=1

Icarus gave b=0 after the first edge and c=0 after the second on the same models, and so did Verilator once ``reference/sky130_flop_udps.v`` replaced the three flop UDPs that the netlist uses (udp_dff$P, udp_dff$PR and udp_dff$PS) with nonblocking modules of the same names. The cells, the combinational UDPs and the clock-gate latch remain the kit's. As a cross-check, the sky130 netlist with every cell modelled from the Liberty functions passed test=workload with the same figures.

Word streams
------------

``make -f reference/reference.mk reference-compare`` runs test=workload on both netlists at 8.70 ns with the bench's existing +trace option, which prints every word that the link takes, and ``reference/compare_streams.py`` compares the two streams::

   build/reference/compare/sky130/test=workload.log: 20788 words
   build/reference/compare/ihp/test=workload.log: 20788 words
   0 words arrived at a different time
   PASS 20788 words equal

The IHP netlist was build/flow/results/ihp-sg13g2/ceb/base/1_2_yosys.v (md5 1b5bff16670b789f44f55af989ebb639), the synthesized one. With the 1000th word of the sky130 stream changed in its last digit, the script failed::

   word 999: 33000000560c80af at 191046900 against 33000000560c80ae at 191046900
   FAIL 1 of the first 20788 words differ, and the streams hold 20788 and 20788 words

It also failed on a missing log, a log without words, a word line with a character that is not hexadecimal, and a stream one word short.

Commands
--------

::

   make -f reference/reference.mk reference-synth
   git show HEAD:tb/ceb_tb.sv > build/reference/head/ceb_tb.sv
   make -f reference/reference.mk reference-bench REFERENCE_BENCH=build/reference/head/ceb_tb.sv
   make -f reference/reference.mk reference-compare REFERENCE_BENCH=build/reference/head/ceb_tb.sv
   python3 reference/run_bench.py build/reference/sky130/Vceb_tb build/reference/bench87/sky130 --period-ns 8.70 --jobs 3 --plusargs "+verilator+rand+reset+2 +verilator+seed+7"
   python3 reference/run_bench.py build/reference/ihp/Vceb_tb build/reference/bench87/ihp --period-ns 8.70 --jobs 3 --plusargs "+verilator+rand+reset+2 +verilator+seed+7" --against build/reference/bench87/sky130
   signoff run signoff/ceb.toml --only size --out build/reference/signoff_size_ihp

Not run
-------

* No placement, clock tree or parasitics, so the timing above is synthesized timing with ideal clocks and without reset and fanout buffering. Paths through the SRAM rest on its typical view and are estimates.
* The comparison against the routed IHP netlist (``IHP_NETLIST=.../6_final.v``), which does not exist yet.
* The bench as it stands in the working tree after commit 3f4783c, which is being revised. Built from it at the time of these runs, test=history failed with "no history read met a write to its address in its own or the next cycle" on the sky130 netlist and on the RTL alike.
* Sign-off's own gatesim check, and other random starts than seed 7. The X of the SRAM's read data is one fixed pattern per site in Verilator, not a new value at each access.
