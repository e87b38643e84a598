Exceptions lost in scan replacement
===================================

The first floorplan runs swapped every register for its scan twin in ``POST_FLOORPLAN_TCL``
(``flow/scan_replace.tcl``) and let the flow write ``2_1_floorplan.sdc`` afterwards, as every stage
does. The timer drops the swapped registers' pins and cells from the exceptions that name them,
and the written file then held them without their register side. Reproduced on the synthesized
netlist of ``placement_2`` with ``scan_replace`` followed by ``write_sdc``::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {clk_evt}] 8.0000
   set_false_path -hold\
       -from [get_clocks {clk_evt}]
   set_max_delay -ignore_clock_latency\
       -from \
       -to [get_clocks {clk_link}] 8.0000

Read again by the next stage, the first two bound or cut every path that starts on clk_evt, which
is a blanket exception the constraints never contained.

Fix
---

``flow/scan_replace.tcl`` now removes every exception that starts or ends on a clock or a reset
port (``sta::unset_path_exceptions``) right after ``scan_replace`` and reads
``constraints/ceb_crossings.sdc`` again. The written ``2_1_floorplan.sdc`` of ``placement_2`` names
the 20 synchronizer first-stage pins and the FIFO word registers again, and ``signoff run --early``
on the placed database passes its exceptions check (17 exceptions, none blanket). Every exception
in ``ceb_crossings.sdc`` must keep a clock or a reset port on one side, so that this clean-up
reaches it.
