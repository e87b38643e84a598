Parasitics correlation on the release 1.1 layout
================================================

The flow estimated wires with the platform's setRC.tcl, and its final report read one extraction at
every corner. On the routed database of run release_1_1b before the ECO (flow variant base,
``6_final.odb``, SHA-256 d8430276...), the final report read -0.117 ns of setup slack where the
flow constraints on the signoff command's parasitics read -0.818 ns. This run measured both against
the signoff command's parasitics of that database and replaced the wire values.

Causes
------

The flow's ``6_final.spef`` equals the signoff command's typical SPEF line for line except the
date, and the signoff command's slow and fast files are the same text with ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``. The whole 0.70 ns difference in the final report therefore came from reading
typical capacitance at the slow corner. The via resistances did not enter it. The platform's
``set_layer_rc -via`` writes 2 ohm into the database's cut layers, but an extraction of the same
database with the cut layers at 200 ohm gave the identical SPEF, because OpenRCX takes each via's
resistance from the LEF via definitions (20 ohm). The explanation in run route_5 that the final
report used the LEF's via resistances is corrected by this.

The estimates were compared net by net with the extracted totals of all 60,025 nets. Per-layer
lengths and via counts of the global-route estimate were taken from ``estimate_parasitics
-global_routing -spef_file`` on ``5_1_grt.odb`` with one layer or via at a time set to 1 and the rest
near zero, Steiner lengths from ``-placement`` on ``6_final.odb`` the same way, and routed lengths
from ``6_final.def``. A free least-squares fit on the routed wires gave 0.437 to 0.441 ohm/um on
Metal2 to Metal5 and 20.1 to 20.2 ohm a via, which is the rules' 0.44 ohm/um at minimum width and
the LEF's vias, and 0.159, 0.165, 0.180 and 0.198 fF/um on Metal2 to Metal5 for nets without a
non-default rule. The 497 clock nets with the tree's rule carry 0.11 to 0.14 fF/um. The
global-route estimate counts 1.91 m of Metal2 against 1.21 m routed and 369,075 Via1 cuts against
193,785, because it puts two Via1 cuts and some Metal2 at every pin (six cuts on a three-pin net
routed with three).

Fix
---

``flow/set_rc.tcl``, named as LAYER_PARASITICS_FILE in ``flow/config.mk``, is the file that ORFS
sources in every stage (its SET_RC_TCL variable is read by no script). It sets the signoff
command's cut resistances, 0.44 ohm/um on Metal2 to Metal5 (Metal1 0.6875, from the rules), layer
capacitance from a least-squares fit of the global-route estimate to the extracted totals of the
58,573 signal nets, and ``set_wire_rc`` for placement estimates from a least-squares fit to the
Steiner length of nets over 100 um (8,728 signal and 702 clock nets). The slow and fast corners get
capacitance 1.12 and 0.88 times typical through ``-corner``, resistance unchanged. A session with a
capacitance changed at one corner only moved that corner's slack, so ``-corner`` takes effect with
CORNERS = slow fast. ``flow/place_repair.tcl`` sources the file again, because the ORFS detailed
placement step reads the platform's values after loading the design, and ``flow/eco.tcl`` and
``flow/check_flow.tcl`` source it in place of the platform's.

``flow/final_corners.tcl`` (POST_FINAL_REPORT_TCL) scales the final extraction with ``adjust_rc``,
writes ``6_final_slow.spef`` and ``6_final_fast.spef``, reads each at its corner and reports the
final metrics again. ``adjust_rc`` scales from the extraction as it came from the rules, not from
the last scaled copy. The final report's extraction already saw the signoff command's cut
resistances, since the stage sources ``flow/set_rc.tcl`` before it.

Net totals, typical corner, estimate over extracted (sum over the nets, and the median ratio over
the half of the nets with the most capacitance):

.. list-table::
   :header-rows: 1

   * - estimate
     - platform values
     - flow values
   * - global route, capacitance
     - 1.129, median 1.248
     - 1.060, median 1.053
   * - global route, resistance
     - 0.874, median 0.788
     - 1.225, median 1.191 (1.061 on nets over 200 um)
   * - placement, signal capacitance
     - 0.965, median 0.981
     - 1.052, median 1.069
   * - placement, clock capacitance
     - 0.879, median 0.882
     - 1.094, median 1.098

Timing
------

``make flow-parasitics-correlation`` (``scripts/parasitics_correlation.py``, 4 threads) with
CORRELATION_ROUTED and CORRELATION_GLOBAL at release_1_1b's ``base/6_final.odb`` and
``base/5_1_grt.odb`` and CORRELATION_PARASITICS at the signoff command's parasitics of that
``6_final.odb``, with ``constraints/ceb_flow.sdc`` read after the tree, as in the ECO session. The
signoff row equals the ECO log's first line on that database (``setup -0.818 ns (TNS -6.40 ns)``).

.. list-table:: setup and TNS at slow, hold at fast (ns)
   :header-rows: 1

   * - parasitics
     - database
     - setup
     - TNS
     - setup less signoff
     - hold
   * - global-route estimate, platform values
     - 5_1_grt
     - -0.037
     - -0.18
     - +0.781
     - -0.071
   * - global-route estimate, flow values
     - 5_1_grt
     - -0.256
     - -1.02
     - +0.562
     - -0.023
   * - placement estimate, platform values
     - 6_final
     - +0.213
     - 0.00
     - +1.031
     - -0.003
   * - placement estimate, flow values
     - 6_final
     - -0.379
     - -3.17
     - +0.439
     - +0.010
   * - final report, one extraction at every corner
     - 6_final
     - -0.117
     - -0.15
     - +0.701
     - -0.019
   * - final report, extraction scaled per corner
     - 6_final
     - -0.818
     - -6.40
     - 0.000
     - -0.033
   * - signoff command's SPEF per corner
     - 6_final
     - -0.818
     - -6.40
     -
     - -0.033

In separate sessions with the same settings, over the 1,000 endpoints with the least slack on the
signoff command's parasitics, the global-route estimate read them on average 0.185 ns more hopeful
with the platform's values and 0.035 ns with the flow's (standard deviation 0.43 and 0.29 ns), and
the placement estimate 0.545 ns and -0.026 ns (0.38 and 0.33 ns).

The ORFS final report stage (``do-6_report``, 4 threads, 285 s of which 96 s in the new hook) was
run on a copy of base's ``6_1_fill.odb`` with the new settings. Its metrics changed from
``finish__timing__setup__ws -0.117339``, ``tns -0.147851`` and ``hold__ws -0.0192146`` to
``-0.817902``, ``-6.40134`` and ``-0.0333293``, and its slow and fast SPEF files equal the signoff
command's to 0.001 fF on every net. The detailed placement step, run again from base's
``3_4_place_resized.odb``, now finds the path that the signoff command reports near the top::

    [INFO RSZ-0094] Found 109 endpoints with setup violations.
         0* | ... |   -0.742 |  -20.5 |  -33.6 |  109 | gen_front\[7\].u_ingress.busy$_DFF_PN1_/D
      final | ... |   -0.312 |  -16.1 |   -0.4 |    2 | gen_front\[7\].u_ingress.busy$_DFF_PN1_/D

where the platform's values had given ``RSZ-0098 No setup violations found``. ``flow/check_flow.tcl``
passed on base's ``3_3_place_gp.odb`` in the functional mode. The floorplan and global placement
stages, run from base's ``1_synth.odb`` with the new settings (3 min on 4 threads), sourced the file
in every step, and ``scripts/check_floorplan.py`` passed on their placement.

Open
----

* The global-route estimate still reads the worst endpoint 0.56 ns more hopeful than the extracted
  wires. The worst path runs long nets whose extracted capacitance per um is well above the layer
  average (net ``_31442_``, 967 um on Metal2 and Metal3, 0.21 fF/um against 0.16), which layer
  values cannot follow.
* The estimate's extra Via1 cuts make short nets' resistance about 20% high. Clock nets with the
  tree's rule carry a quarter to a third less capacitance per um than the layer values give them
  in the global-route estimate, which has no separate clock values.
* The placement resistance (1.16 ohm/um) follows the longest nets and is about half the extracted
  value on a median net over 100 um, whose resistance is mostly its vias.
* ``set_layer_rc`` without ``-corner`` writes the database's layer resistance, which the flow's own
  IR drop analysis reads (0.088 ohm a square on Metal5 now, 0.137 with the platform's values, 0.103
  in the kit). The signoff command's IR drop uses the kit's values.
* The file names the corners slow and fast, so a session with other corner names stops at it.
* Not run: synthesis, the clock tree, global route and detailed route stages, the ECO and the
  signoff command with these settings. Every stage now sees more capacitance at the slow corner,
  so repair is expected to do more work, and a rebuild will not reproduce the release 1.1
  database.
