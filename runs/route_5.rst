Run route_5 to GDS and the timing ECO
=====================================

Run ``route_5`` started from the placement of the frozen RTL with scan_out gated by scan_mode
(``flow/scan_stitch.tcl``) and the global-route layer adjustments of route_4, and was taken to GDS
with the fill cleared from the buffers' corners (``flow/macro_clearance.tcl``). The routed
database was then signed off, and ``flow/eco.tcl`` repaired it as the flow variant ``eco`` on the
signoff command's own parasitics.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - global placement, resize, detailed placement
     - 5 min
     - 8 chains of 1,253, 1,253, 1,253, 1,253, 1,253, 1,253, 1,250 and 221 registers
   * - clock tree and ``post_cts.tcl``
     - 6 min
     - setup +0.041 ns, hold +0.050 ns on placement parasitics; 1,325 hold buffers
   * - global route and repair
     - 5 min
     - no overflow, 5.03 m of wire; setup -0.805 ns before repair; after repair and antenna repair -0.076 ns setup, +0.012 ns hold
   * - detailed route
     - 56 min
     - 26,494 violations at the first pass, 0 after the ninth; then five rounds of antenna repair (76, 3, 1, 1 and 1 diodes), each followed by a detailed route
   * - final report
     - 3 min
     - 11 fill cells removed beside the buffers; setup -0.342 ns and hold -0.119 ns in the flow's own report

Sign-off of the routed database
-------------------------------

The signoff command on the route_5 files (``build/signoff/ceb`` before the ECO) passed the bench,
gate-level runs on the final netlist, coverage, mutants, equivalence, the RTL comparison, crossings,
structure, placement, macros, grid, routing, antennas, power, IR drop and LVS. It failed on timing
and electrical limits::

    fail setup/func/slow_1p08V_125C: -0.87647 ns (at least 0), gen_front[6].u_candidate_queue.head[0]$_DFF_PN1_/Q
         to gen_front[6].u_ingress.busy$_DFF_PN1_/D; 64 of 18584 endpoints miss, by 13.54 ns in all
    fail hold/func/slow_1p08V_125C: -0.12465 ns (at least 0), ... 21 of 18562 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.10907 ns (at least 0), ... 49 of 18562 endpoints miss
    fail slew/func/slow_1p08V_125C: 53 pins over; worst place21037/A 3.043 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_fetcher.gen_channel[5].capture_word[8]$_DFF_P_/Q 449.2 fF (at most 300)
    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], ...

The flow's own final report read -0.342 ns, because its extraction takes the via resistances of
the technology LEF, while the signoff command sets 20 ohm a cut on Via1 to Via4.

Timing ECO
----------

``make flow-eco`` reads the routed database with the signoff command's slow and fast SPEF files,
which gave exactly its figures (-0.876 ns setup, -0.125 ns hold). It then:

* gave the 16 ports that met logic directly (8 scan_in, 7 scan_out and the tie-driven
  ``link_evt_data[59]``) a buffer beside the pin,
* repaired slew, capacitance and fanout with 20% margins (41, 90 and 21 violations; 69 buffers,
  22 cells resized),
* repaired setup to -0.122 ns on one endpoint (``gen_front[6].u_ingress.busy``) and hold with
  94 buffers,
* legalized only new and resized cells and routed the 537 touched nets again.

The signoff command on the first ECO's layout (``build/signoff/eco_run``, stopped before drc)
passed gate-level simulation, power, IR drop, LVS, routing, placement, macros, grid, clocks,
crossings and parasitics, and failed on:

.. list-table::
   :header-rows: 1

   * - item
     - routed layout
     - after the first ECO
   * - setup, slow corner
     - -0.876 ns, 64 endpoints
     - -0.331 ns, 22 endpoints (``gen_front[6].u_ingress.busy``)
   * - hold, fast corner
     - -0.109 ns, 49 endpoints
     - -0.046 ns, 1 endpoint
   * - slew over, slow corner
     - 53 pins
     - 20 pins (worst an SRAM A_DIN pin, 0.742 ns against 0.595 ns)
   * - capacitance over, slow corner
     - 22 pins
     - 7 pins (worst 415.7 fF against 300 fF)
   * - antenna
     - 0 nets
     - 2 nets (ratios 329.6 and 211.2)
   * - ports meeting logic
     - 15
     - 0

The first ECO also introduced a fault: the buffer for the tie-driven output ``link_evt_data[59]``
moved the port to a new net and left the old net, which carried the port's name, on the tie. The
netlist writer then joined the port to that net, so equiv, rtl and structure found a loop and two
drivers on ``link_evt_data[59]``. ``flow/eco.tcl`` now moves the cells to the new net and leaves
the port on its own, and gives a port its net name back where an earlier round had moved it. The
repair_design step estimates its own wires, so the second round also makes the drivers of the pins
that are over their slew or capacitance limit on the extracted parasitics one size stronger, and
repeats antenna repair and detailed routing up to four times.

Second ECO round
----------------

``make flow-eco ECO_FROM=eco ECO_VARIANT=eco2`` started from the first round's layout and the
signoff command's parasitics of it (setup -0.331 ns, hold -0.046 ns). It renamed the net of
``link_evt_data[59]``, made 3 of the 5 drivers that it found over a limit stronger, repaired setup
and hold (3 buffers), rerouted 59 nets, and needed four rounds of antenna repair (8, 3, 1 and 0
nets) with a detailed route after each. It took 29 minutes on 6 threads.

The signoff command on that layout (``signoff/ceb.toml``, run with ``--record``) passed structure,
equivalence, the RTL comparison, gate-level simulation of every bench run, crossings, placement,
macros, grid, routing, antennas, power, IR drop (0.10% on VDD, 0.15% on VSS), LVS, hold at every
corner and slew. It failed on::

    fail setup/func/slow_1p08V_125C: -0.91873 ns (at least 0), u_matcher.gen_window_copy[0].start_copy[31]$_DFF_P_/Q
         to gen_front[1].u_candidate_queue.free[1]$_DFFE_PN0P_/D; 71 of 18584 endpoints miss, by 29.85 ns in all
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_registers.active_config[42]$_DFF_PN0_/Q 341.9 fF (at most 300)

The worst path runs from a matcher window copy through three sg13g2_buf_1 fanout buffers with
118 to 207 fF each (1.09, 0.87 and 1.22 ns) that repair_design put in during the ECO::

     2  176.6474    1.1176    1.0912    5.2438 ^ fanout23669/X (sg13g2_buf_1)
     3  117.6826    0.7466    0.8692    6.1130 ^ fanout27248/X (sg13g2_buf_1)
     8  207.1343    1.2972    1.2248    7.3378 ^ fanout27384/X (sg13g2_buf_1)

repair_design sizes them on its own wire estimate, and the nets that the repair creates carry no
extracted parasitics in the session, so neither it nor repair_timing saw these delays. Setup got
worse from round to round (-0.876, -0.331 at the first round's end, -0.919 ns), so the ECO in
its present form does not converge. The next change is to estimate the new nets' parasitics in
the session after each edit, and to leave fanout repair out of the ECO. The flow's own final
report on this layout read -0.316 ns.

The first round was made with the ``flow/eco.tcl`` of commit ed32563, which had the port net fault
described above; the second round's rename repaired it, and the committed script no longer makes
it, so ``make signoff`` from a clean checkout would not repeat the first round exactly.

ECO with estimated new nets
---------------------------

``flow/eco.tcl`` was then changed so that the session keeps the extracted parasitics where they
still hold and estimates the rest:

* ``estimate_parasitics -placement`` runs first and the signoff command's SPEF files are read over
  it, so every net that exists keeps its extracted parasitics, and every net that the repair
  creates or changes gets a placement estimate (before, such nets carried no wire at all). A
  session that read the SPEF alone, then the estimate, then the SPEF again, gave -0.876 ns both
  times, and -0.017 ns on the estimate alone; a hold repair pass after that left the setup figure
  at -0.876 ns, so the resizer did not estimate the untouched nets again.
* Edits made through odb (port buffers, resized drivers) leave nets marked for a new estimate, and
  repair_timing then stops with EST-0104; the estimate and the SPEF are read again after them.
* The drivers of pins over their slew or capacitance limit are found through the timer: the
  earlier script looked the timer's names up in odb, where escaped brackets found no instance, so
  it had made only the drivers without brackets in their names stronger (14 of 29 in the first
  test, 3 of 5 in the second round above).
* repair_design is left out: it counts antenna diodes as fanout, which the signoff command does
  not, and its fanout buffers were the ones on the -0.919 ns path.
* repair_timing runs without buffer removal, since merging nets stopped the incremental global
  router with GRT-0703, and a round after the first sizes and swaps pins only, since buffering on
  the first round's reroutes stopped with RSZ-0074 (their guides no longer reach every pin).
* In the last form (commit 241a403) the drivers are chosen with limits 5% tighter (0.285 pF, a
  capacitance counting only above 95% of 0.3 pF times the cell's drive strength, and 2.38 ns),
  the setup margin is 0.3 ns, and the variant's SDC is the input's, so the session's own limits
  stay out of it.

Each result below is the signoff command's, run with ``--only parasitics,slack,electrical`` on
the variant's files unless a full run is named.

.. list-table::
   :header-rows: 1

   * - layout
     - eco.tcl
     - session's own setup figure
     - setup, slow corner
     - hold
     - electrical
   * - routed layout (base)
     -
     -
     - -0.876 ns, 64 endpoints
     - -0.125 ns
     - 76 slew and capacitance pins over
   * - round 1 from base (``eco``)
     - 39d064b
     - -0.033 ns, margin 0.1 ns not reached; 29 drivers stronger, 15 buffers, 35 cells resized, 43 hold buffers, 504 nets rerouted
     - -0.161 ns, 2 endpoints
     - +0.043 ns
     - 1 pin at 300.1 fF (limit 300 fF)
   * - round 2 from round 1 (``eco2``)
     - e349f1c
     - +0.111 ns; 10 cells resized, 7 pin swaps, 1 hold buffer, 25 nets rerouted
     - -0.069 ns, 1 endpoint (``gen_front[6].u_ingress.busy``)
     - +0.051 ns
     - the same pin at 300.1 fF
   * - round 2 from round 1 (``eco3``)
     - 241a403
     - +0.147 ns; 9 drivers stronger, 33 cells resized, 13 pin swaps, 1 hold buffer, 118 nets rerouted
     - +0.037 ns
     - +0.048 ns
     - pass

The ``eco2`` row was also signed off in full by ``make signoff`` in a clean clone (below), with the
same figures. The worst path of that row still ran through two gates that have only one size in
the library, a nand4_1 and an o21ai_1 driving 64 and 86 fF of wire (1.09 and 1.06 ns at the slow
corner); the ``eco3`` round recovered the rest by sizing the gates around them.

make signoff from a clean clone
-------------------------------

``make signoff`` (``scripts/signoff_all.sh``, 8 threads) was started at 16:33 UTC in a fresh clone
of commit cdf2bc8 under /var/cache, with an empty HOME and no build folder. Its flow step built
the routed layout from synthesis in 4,734 s, and its routed database equals the route_5 layout
above: placement gave the same legalized wirelength, and the first ECO round's session read the
same figures (-0.876 ns setup, 76 pins over, 504 nets rerouted).

* First run. The clone took commit 39d064b (``flow/eco.tcl`` only) while its flow was in detailed
  routing, and commit e349f1c (``flow/eco.tcl`` only) between the two ECO rounds. Its signoff
  step reported ``SIGNOFF FAIL ceb (not signed off): 26 passed; failed: record; open: slack,
  electrical``: setup -0.069226 ns on one endpoint and the pin at 300.1 fF, as in the ``eco2`` row
  above, and the record item failed against the figures of the earlier layout (-0.91873 ns). The
  run was stopped in the stricter antenna deck, after the layout targets, clock-slew guard and
  TopMetal2 steps had passed, to take the ECO's last form.
* Second run. The clone took commit 241a403 (``flow/eco.tcl``), and ``make signoff`` was started
  again at 18:58 UTC. No flow input changed since cdf2bc8 (``git diff --stat cdf2bc8 241a403``
  lists ``flow/eco.tcl`` alone), so make found the flow step up to date (11 s) and every later
  step ran again. During its first ECO round the clone took commit a3d92b7 (signoff/pending
  emptied, runs/signoff.csv from the ``eco3`` test layout, a record), which changes neither
  ``scripts/signoff_all.sh`` nor ``flow/eco.tcl``; the signoff step read those two files later. The lock item's reference copy was made reachable from the clone's location for this
  run, so the lock item compared the project's copies (it had nothing to compare, N/A, in the
  first run).

.. list-table:: second run (commits 241a403 and a3d92b7), build/signoff_all/summary.txt of the clone
   :header-rows: 1

   * - step
     - time
     - result
   * - flow
     - 11 s
     - up to date
   * - signoff command, --only parasitics on the routed layout
     - 66 s
     - pass
   * - ECO round 1 (variant eco)
     - 996 s
     - session: 43 drivers stronger, setup +0.148 ns after 19 buffers, 59 cells resized, 20 pin
       swaps; 43 hold buffers; 615 nets rerouted
   * - signoff command, --only parasitics on round 1
     - 69 s
     - pass; round 2 read setup -0.061 ns and hold +0.046 ns on them
   * - ECO round 2 (variant eco2)
     - 905 s
     - session: setup +0.220 ns after 25 cells resized and 18 pin swaps, 3 hold buffers, 74 nets
       rerouted
   * - signoff command, full
     - 1,627 s
     - ``SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults``

The run passed every own check (runs/signoff_eco2.rst) and exited with status 0. Its record item
compared the figures with those of the ``eco3`` test layout and passed; runs/signoff.csv was then
renewed from the final layout by ``signoff run signoff/ceb.toml --only
parasitics,slack,electrical,power,placement,routing,size,bench,exceptions,constrained --record``
in the clone (setup +0.018519 ns, hold +0.050221 ns, 56.474 mW).

Pictures
--------

runs/layout.png is the routed layout of the eco2 variant from that run (``make
flow-layout-picture``, run by ``make signoff``). runs/congestion.png is the routing congestion map
of the same variant's final report, written by ``make flow-congestion-picture`` from the clone's
build: routing use is highest in the logic beside the SRAM column, most on its left half-way up,
and the eight SRAMs show as blocked.
