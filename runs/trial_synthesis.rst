Trial synthesis and candidate depth
===================================

The whole RTL was synthesized with the flow's Yosys script on IHP SG13G2 (ABC_AREA = 1, REMOVE_ABC_BUFFERS = 1) at each candidate depth, from commit b104f4a. The cell figure is signoff's ``logic_cells`` of the synthesized netlist (``signoff run --only size``), which leaves out buffers and tie cells. Depth 4 was the flow's own run, and depths 2 and 6 were synthesized with ``VERILOG_DEFINES=-DCEB_CANDIDATE_DEPTH=N`` in separate work folders.

.. list-table::
   :header-rows: 1

   * - CANDIDATE_DEPTH
     - logic_cells
     - flip-flops
     - clock gates
     - all cells in the netlist
   * - 2
     - 36,656
     - 8,984
     - 184
     - 45,798
   * - 4
     - 46,679
     - 10,425
     - 200
     - 91,663
   * - 6
     - 55,582
     - 12,281
     - 216
     - 110,930

Each further entry per channel costs about 4,700 cells, twice the plan's estimate of 2,250, because a candidate entry holds about 100 flops (time, address, state, in-window and claim bits) and its window comparator is wider than estimated. The fetcher with its leaf FIFOs (3,570 cells alone) and the link FIFO (2,450) are also above their estimates.

No depth comes near the planned 31,000 cells. Depth 2 comes nearest, at 18% above it, so CANDIDATE_DEPTH is set to 2 and the planned size in the specification is corrected to about 36,700 logic cells. Nothing was padded or cut. The top-level bench passes at depths 2, 4 and 6 with 1000 decisions and 1000 words per 1000 cycles (``make -f tb/tb.mk bench-all``), so throughput is unchanged across the accepted range.

The tie cells (two in the synthesized netlist, before the flow splits them per load) and the fanout buffers on reset and scan_en come on top of the logic cell figure and are reported with the placed design.
