Sign-off of run route_5 after the ECO, from make signoff
========================================================

``make signoff`` in a clean clone (runs/route_5.rst, second run, commits 241a403 and a3d92b7) ran the flow
steps, both ECO rounds, ``signoff run signoff/ceb.toml --out build/signoff/ceb -j 8`` on the
files of the flow variant eco2, and then the project's own checks. signoff/pending was empty.
The lines below are copied from that run's build/signoff_all/signoff.log and summary.txt.

Signoff command
---------------

::

    signoff 1.6d: ceb (block, ihp-sg13g2); logs in build/signoff/ceb
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  crossings    7 of 7 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  electrical   19 of 19 items passed, 151 s
    PASS  corners      12 of 12 items passed, 151 s
    PASS  slack        39 of 39 items passed, 151 s
    PASS  routing      6 of 6 items passed, 324 s
    PASS  macros       7 of 7 items passed, 330 s
    PASS  power        4 of 4 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 367 s
    PASS  clocks       16 of 16 items passed, 415 s
    PASS  constrained  19 of 19 items passed, 415 s
    PASS  exceptions   3 of 3 items passed, 415 s
    PASS  sdc          21 of 21 items passed, 415 s
    PASS  rtl          6 of 6 items passed, 419 s
    PASS  ir           2 of 2 items passed, 450 s
    PASS  lvs          10 of 10 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 506 s
    PASS  drc          3 of 3 items passed, 1622 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_kcycle=1000 bench_words_per_kcycle=1000 bench_cycles=41880 synth_cells=49673 die_area_um2=3.7776e+06 core_area_um2=3.6941e+06 cell_area_um2=1.1597e+06 wire_length_um=3.9819e+06 power_mw=56.474 period_ns=8.7 setup_slack_ns=0.018519 hold_slack_ns=0.050221 timed_endpoints=41950 exceptions=16 excepted_endpoints=5086 max_delays_ns=56.7
    SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst path of each mode and corner (report.json of the run)::

    pass setup/func/slow_1p08V_125C: 0.018519 ns (at least 0), gen_front[6].u_candidate_queue.head[0]$_DFF_PN1_/Q to gen_front[6].u_ingress.busy$_DFF_PN1_/D
    pass hold/func/slow_1p08V_125C: 0.068792 ns (at least 0), gen_front[2].u_ingress.buffer_write_data[17]$_DFF_P_/Q to gen_channel[2].u_buffer.u_sram/A_DIN[17]
    pass setup/func/typ_1p20V_25C: 1.4385 ns (at least 0), fe_hit_energy[65] to gen_front[4].u_ingress.input_energy[9]$_DFF_P_/D
    pass hold/func/typ_1p20V_25C: 0.091737 ns (at least 0), gen_front[3].u_ingress.buffer_write_data[1]$_DFF_P_/Q to u_event_queue.entry[392]$_DFFE_PP_/SCD
    pass setup/func/fast_1p32V_m40C: 1.9548 ns (at least 0), fe_hit_energy[65] to gen_front[4].u_ingress.input_energy[9]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C: 0.050239 ns (at least 0), u_framer.link_write_data[30]$_SDFF_PP0_/Q to u_event_queue.entry[466]$_DFFE_PP_/SCD
    pass setup/shift/slow_1p08V_125C: 21.058 ns (at least 0), scan_in[2] to u_matcher.event_descriptor[44]$_DFF_P_/SCD
    pass hold/shift/slow_1p08V_125C: 0.068767 ns (at least 0), gen_front[2].u_ingress.buffer_write_data[17]$_DFF_P_/Q to gen_channel[2].u_buffer.u_sram/A_DIN[17]
    pass setup/shift/typ_1p20V_25C: 22.098 ns (at least 0), scan_in[2] to u_matcher.event_descriptor[44]$_DFF_P_/SCD
    pass hold/shift/typ_1p20V_25C: 0.091717 ns (at least 0), gen_front[3].u_ingress.buffer_write_data[1]$_DFF_P_/Q to u_event_queue.entry[392]$_DFFE_PP_/SCD
    pass setup/shift/fast_1p32V_m40C: 22.673 ns (at least 0), scan_in[2] to u_matcher.event_descriptor[44]$_DFF_P_/SCD
    pass hold/shift/fast_1p32V_m40C: 0.050221 ns (at least 0), u_framer.link_write_data[30]$_SDFF_PP0_/Q to u_event_queue.entry[466]$_DFFE_PP_/SCD

The worst setup path at the slow corner in func (timing/func/slow_1p08V_125C/setup.rpt, clock
tree lines left out) still carries the two one-size gates that long wires load::

         2   49.0960    0.2638    0.5196    4.0744 v gen_front[6].u_candidate_queue.head[0]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
         4   32.8738    0.1784    0.3205    4.3949 v place23470/X (sg13g2_buf_1)
         8   86.6346    0.2845    0.3184    4.7133 ^ _39878_/Y (sg13g2_inv_2)
         6   38.5536    0.2513    0.3677    5.0810 ^ place22622/X (sg13g2_buf_1)
         7   45.1108    0.1582    0.3140    5.3950 ^ place22621/X (sg13g2_buf_2)
         8   68.3286    0.2253    0.3275    5.7225 ^ place22620/X (sg13g2_buf_2)
         2   21.2136    0.2589    0.3115    6.0340 v _43332_/Y (sg13g2_a22oi_1)
         2   28.9770    0.2211    0.2966    6.3306 ^ _43336_/Y (sg13g2_inv_1)
         2   18.5405    0.1495    0.2064    6.5370 v _43337_/Y (sg13g2_nor2_1)
         1    6.3257    0.2561    0.3102    6.8473 ^ _43340_/Y (sg13g2_nor4_1)
         1    4.6014    0.0893    0.1631    7.0104 v _43341_/Y (sg13g2_nand2_1)
         1   12.7186    0.2969    0.2879    7.2983 ^ _43342_/Y (sg13g2_nor3_1)
         1   66.5292    1.2141    1.1179    8.4162 v _43343_/Y (sg13g2_nand4_1)
         1    2.8845    0.2341    0.3728    8.7890 ^ _43723_/Y (sg13g2_o21ai_1)
         1   18.4254    0.2652    0.2197    9.0087 v _43724_/Y (sg13g2_a221oi_1)
         3   46.1346    0.2051    0.2772    9.2859 ^ _43725_/Y (sg13g2_nand2_2)
         3   37.9213    0.2240    0.2960    9.5819 v _43741_/Y (sg13g2_inv_1)
         2    8.4353    0.0705    0.2708    9.8526 v _44024_/X (sg13g2_a21o_1)
         1   86.2018    1.3064    1.0670   10.9196 ^ _44034_/Y (sg13g2_o21ai_1)
         1   27.7941    0.0929    0.4419   11.3615 ^ place19197/X (sg13g2_buf_8)
         1    4.0518    0.1439    0.1377   11.4993 v _44093_/Y (sg13g2_a221oi_1)
                        0.1439    0.0003   11.4995 v gen_front[6].u_ingress.busy$_DFF_PN1_/D (sg13g2_sdfrbpq_1)
                                           11.4995   data arrival time
                                 -0.2600   11.6326   clock uncertainty
                                  0.2642   11.8967   clock reconvergence pessimism
                                 -0.3787   11.5181   library setup time
                                           11.5181   data required time
    -------------------------------------------------------------------------------------
                                           11.5181   data required time
                                          -11.4995   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0185   slack (MET)

Electrical limits at the slow corner, both modes: 0 pins over; worst slew
gen_channel[1].u_buffer.u_sram/A_ADDR[7] 0.5878 ns (at most 0.5952), worst capacitance
place21038/X 284.7 fF (at most 300), worst fanout 7 (at most 8). Power on the workload's activity
at the typical corner: 56.474 mW (internal 42.391, switching 14.063, leakage 0.020; clock network
31.441). Static drop: 0.104% on VDD and 0.152% on VSS (limit 3%).

Own checks
----------

The same ``make signoff`` then ran the project's own checks on the eco2 files (summary.txt of the
run; the run's exit status was 0)::

    layout_targets            4 s  pass
    clock_slew                0 s  pass
    topmetal2                 4 s  pass
    antenna_strict          631 s  pass
    scan_shift               64 s  pass
    reset_xcheck              8 s  pass
    crossing_check          105 s  pass
    xcheck                    2 s  pass
    reference_synth          58 s  pass
    reference_bench         346 s  pass
    reference_compare         5 s  pass
    handoff                 161 s  pass

Lines from the steps' logs::

    core 1568.64 x 2354.94 um, starting utilization 51.96%
    floorplan check passed
    TOPMETAL2 PASS top=ceb shapes=0 placed=0 cells=0 tm2_br_violations=0 tm2_br_min_spacing_um=none tm2_br_search_um=10
    antenna deck on build/flow/results/ihp-sg13g2/ceb/eco2/6_final.gds, exit 0, 631 s
    ANTENNA PASS top=ceb items=0 misses=0 standing=0 worst_ratio=none
    scan-shift PASS, errors=0 chains=8 longest=1253, chain lengths 1253 1253 1253 1253 1253 1253 1250 221, 64 s
    reset-xcheck PASS, errors=0 unknown: none, 7 s
    12 of 12 runs passed at a clk_evt period of 12.5 ns, with the figures of build/reference/bench/sky130
    0 words arrived at a different time
    PASS 20802 words equal

The layout targets step does not trace scan chains (``scan chains not checked here``); the scan
shift step does. The sky130 reference's synthesized timing is unchanged from runs/reference.rst
(it does not depend on the IHP layout).
