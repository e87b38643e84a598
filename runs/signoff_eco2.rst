Sign-off of run route_5 after the second ECO round
==================================================

``signoff run signoff/ceb.toml --out build/signoff/ceb -j 8 --record`` on the files of the flow
variant eco2, with signoff/pending empty, gave the summary lines below, in the order the checks
finished. The run took about 40 minutes, 1,758 s of it in drc. It reported 56.519 mW on the
workload's activity and a hold slack of +0.034 ns, and wrote runs/signoff.csv. The two failures
are the rows of signoff/pending. The project's own checks were then run one by one with the same
commands as ``scripts/signoff_all.sh`` on the same files.

Signoff command
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  crossings    7 of 7 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 173 s
    FAIL  electrical   15 of 19 items passed, 174 s
    PASS  corners      12 of 12 items passed, 174 s
    FAIL  slack        38 of 39 items passed, 175 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  bench        16 of 16 items passed, 272 s
    PASS  macros       7 of 7 items passed, 278 s
    PASS  routing      6 of 6 items passed, 330 s
    PASS  clocks       16 of 16 items passed, 380 s
    PASS  constrained  19 of 19 items passed, 380 s
    PASS  sdc          21 of 21 items passed, 380 s
    PASS  exceptions   3 of 3 items passed, 380 s
    PASS  power        4 of 4 items passed, 399 s
    PASS  coverage     3 of 3 items passed, 402 s
    PASS  gatesim      24 of 24 items passed, 419 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  rtl          6 of 6 items passed, 522 s
    PASS  lvs          10 of 10 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 576 s
    PASS  drc          3 of 3 items passed, 1758 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ceb (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - layout_targets
     - 4 s
     - pass
   * - clock_slew
     - 0 s
     - pass
   * - topmetal2
     - 2 s
     - pass
   * - scan_shift
     - 112 s
     - pass
   * - reset_xcheck
     - 8 s
     - pass
   * - layout_picture
     - 3 s
     - pass
   * - reference_bench
     - 207 s
     - pass
   * - reference_compare
     - 5 s
     - pass
   * - crossing_check
     - 106 s
     - pass
   * - xcheck
     - 3 s
     - pass
   * - handoff
     - 189 s
     - pass
   * - antenna_strict
     - 703 s
     - pass
