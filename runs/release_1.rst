Run release_1: release 1.0 from a clean checkout
================================================

Run release_1 is ``make signoff`` of commit 95a4fa8 in a fresh clone, with an empty HOME, THREADS=8
and build/ a link to a new empty folder, followed by ``signoff run signoff/ceb.toml --release --out
build/signoff/release -j 8`` on its results. No commit was taken while it ran.

Inputs changed since run route_5
--------------------------------

The RTL is the frozen RTL of commit 5f8f32b. Three changes reached the flow's inputs:

* The outline is set as numbers in ``flow/config.mk`` (CORE_AREA and DIE_AREA) and no longer derived
  from each synthesis. They are the figures that the derivation gave at RTL freeze, so the floorplan is
  the same.
* The Gray pointer and flush-phase crossings are bounded at half the shorter period, 4.0 ns, in place
  of the destination period (runs/crossing_check.rst, Gray pointer bound).
* Each ECO round is kept while the content of its inputs is unchanged.

A development run at THREADS=8 on the same flow settings, with the two pointer bounds written as the
number 4.0 (the committed constraints derive the same 4.0 from the periods in functional mode and in
the flow), gave the same database as route_5 at every flow stage that ORFS reports with a checksum, except the global
route's (the log of that step differs only in run times), and the extracted SPEF of the routed
database and of the first ECO round equalled route_5's line for line, the date line aside. The new
bounds leave the pointer paths of about 0.4 ns and the word paths of at most 1.95 ns (slow corner)
far inside them.

The same development clone then ran ``scripts/signoff_all.sh`` again on its unchanged build. Both ECO
rounds were kept, and the signoff step was stopped by hand at its start::

   flow                     11 s  pass
   parasitics_base          66 s  pass
   eco                       1 s  pass
   parasitics_eco           67 s  pass
   eco2                      1 s  pass
   flow-eco: eco kept, its inputs are unchanged (key 12d1c4bb650b4c12a4d2c4e59a29a7da2c6c5faba238d8f5f9f1fc95d51eab23)
   flow-eco: eco2 kept, its inputs are unchanged (key f6a659d6046327daf791f7415b4337974e20722e0e527ea09796390354b6c683)

Before the run, the signoff command ran with ``--record`` on the route_5 eco2 files under the
constraints and bench of commit 07847ee (SIGNOFF PASS, 29 passed). Only max_delays_ns moved, from 56.7
to 80.7, and runs/signoff.csv took it in commit 95a4fa8.

A first start of run release_1 at 22:21 UTC was ended at 23:07, during detailed routing, by a
``pkill -f signoff_all.sh`` meant for the development clone's driver script, which matched this run's
as well. Run release_1 was started again at 23:10 from a new clone and a new empty build folder.
Nothing of the first start was used.

make signoff
------------

The run started at 23:10 UTC and its last step ended at 01:54. Its summary (build/signoff_all/summary.txt)::

   flow                   4248 s  pass
   parasitics_base          75 s  pass
   eco                    1045 s  pass
   parasitics_eco           76 s  pass
   eco2                    986 s  pass
   layout_picture            4 s  pass
   signoff                1738 s  pass
   SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   layout_targets            4 s  pass
   clock_slew                0 s  pass
   topmetal2                 3 s  pass
   antenna_strict          691 s  pass
   scan_shift              105 s  pass
   reset_xcheck              9 s  pass
   crossing_check          172 s  pass
   xcheck                    2 s  pass
   reference_synth          59 s  pass
   reference_bench         420 s  pass
   reference_compare         5 s  pass
   handoff                 169 s  pass

Every step passed, so scripts/signoff_all.sh ends with status 0. The status itself was not captured,
because the wrapper that waited for it was stopped at 01:27 so that the release check could start
beside the own checks. The flow's routed database and the first ECO round's extraction equalled those
of the development run and of route_5 (SPEF compared without the date line), and every figure of the
signoff command equals route_5's (runs/signoff_eco2.rst).

The clone's only change against commit 95a4fa8 after the run was runs/layout.png, which the
layout_picture step writes. The hand-off manifest therefore reads ``built from commit
95a4fa8ba6385656bbf4c8d8bb4a21df85423cc4 with uncommitted changes``. The picture is committed with
this record.

Signoff command
---------------

From build/signoff_all/signoff.log (notes left out)::

   signoff 1.6d: ceb (block, ihp-sg13g2); logs in /var/cache/ceb-release-build/signoff/ceb
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 189 s
   PASS  drc          3 of 3 items passed, 1733 s
   PASS  lvs          10 of 10 items passed, 609 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_decisions_per_kcycle=1000 bench_words_per_kcycle=1000 bench_cycles=41880 synth_cells=49673 die_area_um2=3.7776e+06 core_area_um2=3.6941e+06 cell_area_um2=1.1597e+06 wire_length_um=3.9819e+06 power_mw=56.474 period_ns=8.7 setup_slack_ns=0.018519 hold_slack_ns=0.050221 timed_endpoints=41950 exceptions=16 excepted_endpoints=5086 max_delays_ns=80.7
   SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals now hold the outline, die_area_um2 3.7776e+06 against at most 3,778,000. The worst slew is
gen_channel[1].u_buffer.u_sram/A_ADDR[7] at 0.588 ns (limit 0.595 ns) and the worst capacitance
place21038/X at 284.7 fF (limit 300 fF). The static drop is 0.10% on VDD and 0.15% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_5 (make signoff, 241a403 and a3d92b7)
     - release_1 (make signoff, 95a4fa8)
   * - setup, slow corner
     - +0.018519 ns
     - +0.018519 ns
   * - hold, fast corner
     - +0.050221 ns
     - +0.050221 ns
   * - power, typical
     - 56.474 mW
     - 56.474 mW
   * - wire length
     - 3.9819e+06 um
     - 3.9819e+06 um
   * - max_delays_ns
     - 56.7
     - 80.7 (new crossing bounds, recorded before the run)
   * - DRC run time
     - 1,622 s
     - 1,733 s

Release check
-------------

``signoff run signoff/ceb.toml --release --out build/signoff/release -j 8`` ran in the same clone
with the same empty HOME, from 01:27 to 01:37 beside the own checks, and exited with status 0::

   signoff 1.6d: ceb (block, ihp-sg13g2); logs in /var/cache/ceb-release-build/signoff/release
   N/A   frozen       the configuration freezes nothing
   ...
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_decisions_per_kcycle=1000 bench_words_per_kcycle=1000 bench_cycles=41880 synth_cells=49673 die_area_um2=3.7776e+06 core_area_um2=3.6941e+06 cell_area_um2=1.1597e+06 wire_length_um=3.9819e+06 power_mw=56.474 period_ns=8.7 setup_slack_ns=0.018519 hold_slack_ns=0.050221 timed_endpoints=41950 exceptions=16 excepted_endpoints=5086 max_delays_ns=80.7
   SIGNOFF PASS ceb: 30 passed; not applicable: frozen, rebuilt, levels, faults


Not checked
-----------

The signoff command and the own checks ran in full. The hand-off SPEF files were not compared with
the signoff command's extraction. The insertion delays and other tables of the integration notes
were generated from this run's build folder by ``make integration-figures`` after the run.
