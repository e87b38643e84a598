Clock network power of release 1.1
==================================

The clock trees of run release_1_1b (``make signoff`` of commit 6d14740) take 31.79 mW of the
56.91 mW that the signoff command's power check reports at typical on the workload activity
(clock_power_mw and power_mw). This record splits that figure by tree level, by part of the tree, by
clock gate and by RTL unit, and lists the longest clk_evt clock routes with the places where they
pass the SRAM column. Every figure below comes from run release_1_1b. The signoff command was not
run again.

Method
------

``make clock-power INTEGRATION_BUILD=/var/cache/ceb_r13_build INTEGRATION_RUN=release_1_1b
INTEGRATION_WORK=/var/cache/ceb_main/h1_power`` ran flow/integration/clock_power.py on the results
of the run: the final database, the power check's instance power table, its power groups and port
conditions, the workload's pin activity and the typical and slow SPEF. The script starts two
OpenROAD sessions of one thread each with flow/integration/clock_power.tcl. The typical session
reads the typical cell and SRAM Liberty, the final database, the typical SPEF, the port conditions
and the activity. It walks each tree from its port through sg13g2_buf, sg13g2_inv and sg13g2_slgcp
cells and writes the activity, pin capacitance and wire capacitance of every clock net, the Liberty
capacitance of every load pin, the power of every tree cell and the routed wire of every clock net.
The slow session reads the slow cell and SRAM Liberty, the slow SPEF and the functional constraints
with propagated clocks, and writes the clock arrival at every clock pin.

A cell's level is the number of tree cells between the port and its input, so a register behind a
clock gate counts the gate and every buffer above and below it. A row of the level tables holds the
cells of one level and the nets that they drive. The clock pins on those nets are one level deeper.
Internal power is each cell's figure in the instance table, with its leakage (5 uW in all). The
switching power of a net, 0.5 C V^2 times the toggle rate of its driver pin, is split into its wire
capacitance from the SPEF, the clock pins of registers and SRAMs, and the input pins of tree cells
and antenna diodes, both from the Liberty. A dummy load is a cell that the tree builder left without
an output net (the clkload cells).

The script stops with exit status 1 when an input is missing, when a line of an input or of a
session's output can't be read, when a tree cell's power in the session differs from the instance
table by more than 0.1%, or when a net's wire capacitance differs from its D_NET total in the SPEF
by more than 0.1%. None of these occurred on run release_1_1b, and the tree cells are exactly the
4,147 instances of the power check's clock group. The levels and parts sum to the signoff figure,
and the slow session gives the signoff command's mean clock arrival::

   sum over both trees 31.7916 mW, the cells' own figures 31.7916 mW, signoff clock_power_mw 31.7916 mW, difference -0.00 uW
   clk_evt registers at slow: late arrival 3.027 to 4.125 ns, mean of early and late 3.4189 ns, signoff clock_arrival_clk_evt_func_slow_1p08V_125C_ns 3.4189 ns
   clk_link registers at slow: late arrival 1.170 to 1.242 ns, mean of early and late 1.1370 ns, signoff clock_arrival_clk_link_func_slow_1p08V_125C_ns 1.1370 ns

On a copy of the build folder without power/instances.tsv the target stopped before any session
started, and with an incomplete GROUP line in clocks.log it stopped on that line::

   clock power: FAIL instance power table /var/cache/ceb_main/h1_power/bad_build/signoff/ceb/power/instances.tsv is missing or empty
   make: *** [flow/integration.mk:18: clock-power] Error 1
   clock power: FAIL /var/cache/ceb_main/h1_power/bad_build/signoff/ceb/power/clocks.log:6: line can't be read: GROUP clock

Power by level
--------------

.. csv-table:: clk_evt clock network power by level, run release_1_1b
   :header: "Level", "Buffers", "Gates", "Dummy loads", "Clock pins driven", "Buffer internal (mW)", "Gate internal (mW)", "Wire (mW)", "Register and SRAM pins (mW)", "Cell inputs and diodes (mW)", "Total (mW)"

   "0", "2", "0", "0", "0", "0.034", "0.000", "0.003", "0.000", "0.009", "0.046"
   "1", "3", "0", "0", "0", "0.050", "0.000", "0.011", "0.000", "0.009", "0.069"
   "2", "3", "0", "0", "0", "0.050", "0.000", "0.009", "0.000", "0.009", "0.068"
   "3", "3", "0", "0", "0", "0.050", "0.000", "0.004", "0.000", "0.011", "0.066"
   "4", "4", "0", "0", "0", "0.067", "0.000", "0.010", "0.000", "0.011", "0.088"
   "5", "4", "0", "0", "0", "0.067", "0.000", "0.007", "0.000", "0.011", "0.085"
   "6", "4", "0", "0", "0", "0.067", "0.000", "0.011", "0.000", "0.014", "0.092"
   "7", "5", "0", "0", "0", "0.084", "0.000", "0.027", "0.000", "0.014", "0.125"
   "8", "5", "0", "0", "0", "0.084", "0.000", "0.038", "0.000", "0.020", "0.142"
   "9", "7", "0", "0", "0", "0.117", "0.000", "0.018", "0.000", "0.021", "0.156"
   "10", "7", "1", "0", "0", "0.118", "0.004", "0.060", "0.000", "0.032", "0.214"
   "11", "12", "0", "0", "2", "0.186", "0.000", "0.070", "0.001", "0.045", "0.302"
   "12", "15", "6", "0", "2", "0.231", "0.014", "0.114", "0.001", "0.035", "0.396"
   "13", "18", "2", "0", "0", "0.194", "0.005", "0.077", "0.000", "0.048", "0.324"
   "14", "31", "3", "0", "2", "0.265", "0.007", "0.052", "0.001", "0.070", "0.395"
   "15", "43", "6", "1", "0", "0.373", "0.013", "0.172", "0.000", "0.100", "0.658"
   "16", "110", "2", "0", "98", "0.576", "0.005", "0.215", "0.011", "0.218", "1.026"
   "17", "213", "5", "14", "756", "1.204", "0.013", "0.271", "0.131", "0.139", "1.758"
   "18", "96", "17", "53", "183", "0.601", "0.039", "0.193", "0.005", "0.106", "0.945"
   "19", "96", "25", "9", "0", "0.498", "0.054", "0.101", "0.000", "0.156", "0.809"
   "20", "201", "21", "0", "252", "0.804", "0.046", "0.164", "0.004", "0.192", "1.209"
   "21", "267", "58", "4", "547", "0.834", "0.149", "0.156", "0.040", "0.202", "1.382"
   "22", "457", "16", "35", "999", "1.090", "0.046", "0.221", "0.037", "0.310", "1.704"
   "23", "678", "9", "77", "1860", "1.755", "0.027", "0.319", "0.060", "0.422", "2.583"
   "24", "435", "0", "84", "1171", "2.494", "0.000", "0.868", "0.051", "1.426", "4.838"
   "25", "527", "0", "80", "2920", "7.885", "0.000", "0.854", "1.316", "0.356", "10.411"
   "26", "0", "0", "295", "0", "0.980", "0.000", "0.000", "0.000", "0.000", "0.980"
   "all", "3246", "171", "652", "8792", "20.759", "0.421", "4.046", "1.659", "3.987", "30.872"

.. csv-table:: clk_link clock network power by level, run release_1_1b
   :header: "Level", "Buffers", "Gates", "Dummy loads", "Clock pins driven", "Buffer internal (mW)", "Gate internal (mW)", "Wire (mW)", "Register and SRAM pins (mW)", "Cell inputs and diodes (mW)", "Total (mW)"

   "0", "2", "0", "0", "0", "0.036", "0.000", "0.003", "0.000", "0.009", "0.048"
   "1", "3", "0", "0", "0", "0.054", "0.000", "0.008", "0.000", "0.011", "0.074"
   "2", "3", "1", "1", "0", "0.055", "0.003", "0.004", "0.000", "0.011", "0.072"
   "3", "4", "0", "0", "0", "0.063", "0.000", "0.008", "0.000", "0.010", "0.080"
   "4", "3", "4", "0", "0", "0.035", "0.008", "0.003", "0.000", "0.009", "0.054"
   "5", "9", "0", "0", "0", "0.052", "0.000", "0.008", "0.000", "0.026", "0.085"
   "6", "33", "0", "0", "175", "0.151", "0.000", "0.027", "0.015", "0.013", "0.206"
   "7", "4", "0", "1", "0", "0.073", "0.000", "0.006", "0.000", "0.025", "0.104"
   "8", "8", "0", "0", "54", "0.145", "0.000", "0.019", "0.029", "0.001", "0.195"
   "9", "0", "0", "2", "0", "0.001", "0.000", "0.000", "0.000", "0.000", "0.001"
   "all", "69", "5", "4", "229", "0.664", "0.011", "0.086", "0.044", "0.115", "0.919"

The internal power of the buffers is two thirds of the clock power (21.42 mW of 31.79 mW). Wire
takes 4.13 mW, the register and SRAM clock pins 1.70 mW and the input pins of the tree cells
4.10 mW. Every buffer that drives a net is an sg13g2_buf_16, except the eight SRAM clock buffers
(sg13g2_buf_8), and the input pins of the tree cells take more switching power than all register
and SRAM clock pins together. The last two buffer levels of clk_evt (24 and 25), which drive 4,091
of its 8,792 clock pins, take 15.25 mW. The 656 dummy loads take 1.25 mW of internal power and
0.50 mW on their input pins. The port nets (0.035 mW) have no driving instance and are not part of
the signoff figure.

Parts of the tree
-----------------

The clk_evt port drives two separate trees. clkbuf_0_clk_evt, in the SRAM column's channel 3/4 at
x 857 um, feeds the 171 clock gates and the clock buffers of SRAMs 5 to 7. A chain of nine delay
buffers from delaybuf_105_clk_evt at the west edge, along y 1,200 to 1,211 um, feeds the ungated
registers (clkbuf_regs_0_clk_evt and the clk_evt_regs nets) and the clock buffers of SRAMs 0 to 4.
In the table, the shared trunk is the part of either tree that feeds an SRAM branch together with
gates or registers.

.. csv-table:: Clock power by part of the tree, run release_1_1b
   :header: "Clock", "Part", "Cells", "Clock pins", "Wire (mm)", "Internal (mW)", "Switching (mW)", "of which register and SRAM pins (mW)", "Total (mW)"

   "clk_evt", "tree to ungated registers", "1025", "2677", "84.0", "13.451", "6.099", "1.320", "19.551"
   "clk_evt", "behind the clock gates", "2830", "6099", "294.1", "4.224", "1.712", "0.329", "5.936"
   "clk_evt", "tree to the clock gates", "162", "0", "26.0", "2.695", "1.304", "0.000", "3.999"
   "clk_evt", "shared trunk", "44", "0", "12.8", "0.743", "0.551", "0.000", "1.294"
   "clk_evt", "SRAM clock branch", "8", "16", "0.4", "0.067", "0.025", "0.010", "0.092"
   "clk_link", "tree to ungated registers", "21", "54", "1.3", "0.345", "0.118", "0.029", "0.463"
   "clk_link", "behind the clock gates", "49", "175", "5.8", "0.202", "0.082", "0.015", "0.284"
   "clk_link", "tree to the clock gates", "8", "0", "0.8", "0.127", "0.045", "0.000", "0.172"

The 2,677 ungated clk_evt registers take 19.55 mW, 61% of the clock power, through a tree of 1,025
cells that run at the full clock rate, about 7.3 uW per register. All but 45 of them hang at depth
26, as deep as the deepest registers behind the gates, because the tree builder balances both trees
to one insertion delay. The 6,099 registers behind the clk_evt gates take 5.94 mW in the gated
branches and 4.00 mW in the tree to the gates, about 1.6 uW per register.

.. csv-table:: Clock tree cells by kind, run release_1_1b
   :header: "Clock", "Kind", "Master", "Cells", "Internal (mW)", "Output net switching (mW)", "Total (mW)"

   "clk_evt", "clkbuf", "sg13g2_buf_16", "3,124", "17.535", "8.806", "26.340"
   "clk_evt", "delaybuf", "sg13g2_buf_16", "114", "1.906", "0.810", "2.717"
   "clk_link", "clkbuf", "sg13g2_buf_16", "60", "0.500", "0.208", "0.708"
   "clk_evt", "clkload", "sg13g2_buf_16", "43", "0.657", "0.000", "0.657"
   "clk_evt", "clock gate", "sg13g2_slgcp_1", "171", "0.421", "0.051", "0.472"
   "clk_evt", "clkload", "sg13g2_buf_8", "49", "0.401", "0.000", "0.401"
   "clk_link", "delaybuf", "sg13g2_buf_16", "9", "0.163", "0.035", "0.197"
   "clk_evt", "clkload", "sg13g2_inv_4", "107", "0.110", "0.000", "0.110"
   "clk_evt", "sram_clock_buffer", "sg13g2_buf_8", "8", "0.067", "0.025", "0.092"
   "clk_evt", "clkload", "sg13g2_inv_2", "61", "0.034", "0.000", "0.034"
   "clk_evt", "clkload", "sg13g2_inv_1", "385", "0.030", "0.000", "0.030"
   "clk_link", "clock gate", "sg13g2_slgcp_1", "5", "0.011", "0.002", "0.012"
   "clk_evt", "clkload", "sg13g2_inv_8", "5", "0.011", "0.000", "0.011"
   "clk_evt", "clkload", "sg13g2_inv_16", "2", "0.009", "0.000", "0.009"
   "clk_link", "clkload", "sg13g2_inv_1", "3", "0.001", "0.000", "0.001"
   "clk_link", "clkload", "sg13g2_inv_2", "1", "0.001", "0.000", "0.001"

Clock gates
-----------

The enabled fraction is the toggle rate of a gate's GCLK over that of its clock, so the share of
cycles in which the gate passes an edge. It equals the duty of GATE on the workload within 0.0005 for
every gate. A branch is the gate and every cell and net behind it. The share of the tree above
divides the power of each cell that feeds only gates equally among the gates below it.

.. csv-table:: Clock gates by RTL unit, run release_1_1b
   :header: "Gates", "Count", "Registers", "Enabled cycles", "Farthest register (um)", "Largest bounding box (um)", "Branch (mW)", "Share of the tree above (mW)"

   "u_matcher.u_window_gate", "1", "416", "0.599", "681", "365 x 1126", "1.691", "0.007"
   "gen_front[*].u_candidate_queue.gen_entry[*].u_store_gate", "16", "976", "0.050 to 0.051", "701", "367 x 1036", "0.595", "0.389"
   "gen_front[*].u_ingress.u_drop_gate", "8", "256", "0.240 to 0.247", "237", "228 x 253", "0.501", "0.150"
   "u_matcher.gen_first[*].gen_second[*].u_order_gate", "28", "112", "0.191 to 0.193", "25", "22 x 34", "0.427", "0.674"
   "u_merge_sorter.gen_node[*].u_node.u_head_gate", "7", "242", "0.167 to 0.403", "200", "36 x 370", "0.420", "0.171"
   "u_link_fifo.gen_word[*].u_word_gate", "16", "1,008", "0.031", "526", "163 x 896", "0.392", "0.210"
   "u_framer.u_word_gate", "1", "63", "0.496", "439", "69 x 794", "0.337", "0.014"
   "gen_front[*].u_ingress.u_write_gate", "8", "328", "0.100 to 0.101", "635", "1009 x 178", "0.329", "0.208"
   "u_fetcher.gen_channel[*].gen_leaf_word[*].u_word_gate", "32", "1,056", "0.032", "272", "199 x 284", "0.320", "0.839"
   "u_link_fifo.u_output_gate", "1", "63", "0.456", "327", "68 x 585", "0.276", "0.021"
   "gen_front[*].u_ingress.u_hit_gate", "8", "256", "0.100 to 0.101", "240", "288 x 242", "0.265", "0.143"
   "u_merge_sorter.gen_node[*].u_node.u_tail_gate", "7", "242", "0.089 to 0.133", "196", "48 x 367", "0.227", "0.171"
   "u_fetcher.gen_channel[*].u_capture_gate", "8", "256", "0.039 to 0.040", "326", "636 x 34", "0.116", "0.311"
   "u_framer.u_word_count_gate", "1", "32", "0.496", "155", "156 x 208", "0.112", "0.018"
   "u_matcher.u_reject_gate", "1", "32", "0.491", "154", "166 x 159", "0.107", "0.023"
   "u_framer.u_event_number_gate", "1", "32", "0.089", "244", "73 x 412", "0.026", "0.066"
   "u_matcher.u_accept_gate", "1", "32", "0.089", "165", "164 x 159", "0.022", "0.038"
   "u_registers.gen_channel_snapshot[*].u_hits_gate", "8", "256", "0.000", "229", "280 x 204", "0.014", "0.148"
   "u_registers.gen_channel_snapshot[*].u_drops_gate", "8", "256", "0.000", "227", "224 x 227", "0.014", "0.165"
   "u_command_fifo.gen_word[*].u_word_gate", "4", "112", "0.001", "133", "84 x 181", "0.008", "0.151"
   "u_registers.u_time_gate", "1", "48", "0.000", "198", "231 x 215", "0.002", "0.014"
   "u_registers.u_words_gate", "1", "32", "0.000", "166", "174 x 204", "0.002", "0.018"
   "u_registers.u_accepts_gate", "1", "32", "0.000", "184", "168 x 177", "0.002", "0.018"
   "u_registers.u_rejects_gate", "1", "32", "0.000", "147", "171 x 162", "0.002", "0.018"
   "u_registers.u_active_gate", "1", "44", "0.000", "129", "116 x 186", "0.002", "0.023"
   "u_registers.u_window_gate", "1", "16", "0.000", "80", "84 x 83", "0.002", "0.018"
   "u_framer.u_restart_gate", "1", "16", "0.000", "47", "41 x 60", "0.002", "0.041"
   "u_registers.u_majority_gate", "1", "4", "0.000", "26", "14 x 11", "0.002", "0.055"
   "u_registers.u_required_gate", "1", "8", "0.000", "66", "28 x 94", "0.002", "0.018"
   "u_registers.u_veto_gate", "1", "8", "0.000", "49", "40 x 68", "0.002", "0.018"
   "u_registers.u_enable_gate", "1", "8", "0.000", "67", "26 x 86", "0.002", "0.018"

.. csv-table:: Clock gates by enabled fraction of cycles, run release_1_1b
   :header: "Enabled cycles", "Gates", "Registers", "Branches (mW)", "Share of the tree above (mW)"

   "0 to 0.01", "31", "872", "0.056", "0.721"
   "0.01 to 0.06", "72", "3,296", "1.424", "1.747"
   "0.06 to 0.3", "67", "1,464", "2.110", "1.587"
   "0.3 to 1", "6", "642", "2.631", "0.115"

The matcher's window gate is the largest branch: 416 registers up to 681 um from the gate, over a
box of 365 x 1,126 um, enabled in 60% of the cycles, 1.69 mW. The candidate-queue store gates reach
registers up to 701 um away, because an entry's registers spread over up to 1,036 um of height. Of
the 176 gates, 46 have a register more than 300 um away, and the median of the farthest distances
is 190 um. The 31 gates that pass fewer than 1% of the cycles cost 0.06 mW behind them and 0.72 mW in
the tree above them.

runs/clock_gates_1_1.csv holds one row per gate: its GCLK net, level, place, GATE and GCLK activity,
register count, register centroid and bounding box, farthest register, branch power and share of
the tree above. It is generated by flow/integration/clock_power.py from run release_1_1b, as its
first line says.

Ungated registers
-----------------

The 2,731 registers without a clock gate are 2,677 on clk_evt and 54 on clk_link, and the 16 SRAM
clock pins have none either. The share column divides the power of each cell of the ungated trees
equally among the clock pins below it. The shared trunk of clk_evt (1.29 mW) is not divided.

.. csv-table:: Ungated clock pins by RTL unit, run release_1_1b
   :header: "Clock", "Unit", "Clock pins", "Pin switching (mW)", "Share of their own tree (mW)"

   "clk_evt", "u_event_queue", "1344", "0.663", "9.265"
   "clk_evt", "u_fetcher", "321", "0.158", "2.612"
   "clk_evt", "u_matcher", "277", "0.137", "2.049"
   "clk_evt", "gen_front[*].u_ingress", "248", "0.122", "2.041"
   "clk_evt", "gen_front[*].u_candidate_queue", "184", "0.091", "1.394"
   "clk_evt", "u_command", "130", "0.064", "0.851"
   "clk_evt", "u_timebase", "96", "0.047", "0.733"
   "clk_evt", "u_merge_sorter.gen_node[*].u_node", "14", "0.007", "0.104"
   "clk_evt", "u_link_fifo", "14", "0.007", "0.102"
   "clk_evt", "SRAM macros (A_CLK, B_CLK)", "16", "0.010", "0.092"
   "clk_evt", "u_flush_control", "8", "0.004", "0.089"
   "clk_link", "u_link_fifo.u_write_pointer_sync", "10", "0.005", "0.087"
   "clk_evt", "u_link_fifo.u_read_pointer_sync", "10", "0.005", "0.087"
   "clk_link", "u_flush_control.u_evt_phase_sync", "10", "0.005", "0.085"
   "clk_link", "u_link_fifo", "10", "0.005", "0.084"
   "clk_evt", "u_flush_control.u_link_phase_sync", "10", "0.005", "0.078"
   "clk_link", "u_command_fifo", "8", "0.004", "0.070"
   "clk_link", "u_flush_control", "8", "0.004", "0.068"
   "clk_link", "u_command_fifo.u_read_pointer_sync", "6", "0.003", "0.053"
   "clk_evt", "u_command_fifo", "5", "0.002", "0.042"
   "clk_evt", "u_framer", "6", "0.003", "0.038"
   "clk_evt", "u_command_fifo.u_write_pointer_sync", "6", "0.003", "0.034"
   "clk_evt", "u_evt_reset_sync", "2", "0.001", "0.020"
   "clk_link", "u_link_reset_sync", "2", "0.001", "0.017"
   "clk_evt", "u_registers", "2", "0.001", "0.013"
   "both", "all", "2,747", "1.359", "20.106"

The event queue's 1,344 entry registers, which load through an enable (Specification, Clocks), take
9.27 mW, 29% of the clock power. The fetcher, matcher, ingress and candidate-queue registers without
a gate take another 8.10 mW together.

Longest clk_evt routes
----------------------

The routed length of a clock pin is the length along the routed wire of each net from its driver pin
to the next pin on the way, summed from the port. The eight SRAMs stand in one column from x 451.76
to 1,137.25 um. The channels between them are at y 310.5 to 393.1 um (0/1), 612.9 to 653.9 (1/2),
873.7 to 956.3 (2/3), 1,176.1 to 1,217.2 (3/4), 1,436.9 to 1,519.6 (4/5), 1,739.3 to 1,780.4 (5/6)
and 2,000.2 to 2,082.8 (6/7).

.. csv-table:: Longest clk_evt clock routes by routed length, run release_1_1b
   :header: "Clock pin", "Depth", "Routed length (um)", "Late arrival at slow (ns)", "Pin x, y (um)"

   "u_fetcher.gen_channel[0].capture_word[31]$_DFF_P_/CLK", "24", "5996", "4.121", "1142, 327"
   "u_fetcher.gen_channel[0].capture_word[1]$_DFF_P_/CLK", "24", "5975", "4.121", "506, 327"
   "u_fetcher.gen_channel[0].capture_word[30]$_DFF_P_/CLK", "24", "5972", "4.122", "1128, 323"
   "u_fetcher.gen_channel[1].capture_word[31]$_DFF_P_/CLK", "24", "5972", "4.123", "1145, 383"
   "u_fetcher.gen_channel[0].capture_word[0]$_DFF_P_/CLK", "24", "5970", "4.121", "506, 323"
   "u_fetcher.gen_channel[0].capture_word[29]$_DFF_P_/CLK", "24", "5955", "4.122", "1111, 323"
   "u_fetcher.gen_channel[1].capture_word[30]$_DFF_P_/CLK", "24", "5953", "4.121", "1127, 373"
   "u_fetcher.gen_channel[0].capture_word[3]$_DFF_P_/CLK", "24", "5948", "4.120", "528, 323"
   "u_fetcher.gen_channel[0].capture_word[2]$_DFF_P_/CLK", "24", "5947", "4.122", "514, 330"
   "u_fetcher.gen_channel[0].capture_word[28]$_DFF_P_/CLK", "24", "5946", "4.120", "1094, 323"

The ten latest arrivals at slow are capture registers of the same two channels, up to 4.125 ns at
u_fetcher.gen_channel[1].capture_word[0] (5,934 um). All of them follow the route of the longest
one, which passes through the column six times. The registers inside channel 0/1 end in pass 6.

.. list-table:: Passes of the longest route through the SRAM column, run release_1_1b
   :header-rows: 1

   * - Pass
     - From and to
     - In at y (um)
     - Out at y (um)
     - Channel
   * - 1
     - west to east
     - 1,191.5 (Metal3)
     - 1,180.2 (Metal3)
     - 3/4
   * - 2
     - east to west
     - 947.5 (Metal3)
     - 881.6 (Metal3)
     - 2/3
   * - 3
     - west and back
     - 648.9 (Metal3)
     - 649.3 (Metal3)
     - 1/2
   * - 4
     - west and back
     - 383.5 (Metal5)
     - 382.6 (Metal3)
     - 0/1
   * - 5
     - west and back
     - 617.8 (Metal3)
     - 617.0 (Metal3)
     - 1/2
   * - 6
     - west to east
     - 375.9 (Metal5)
     - 323.8 (Metal3)
     - 0/1

The route runs from the port along channel 3/4 on Metal3 to clkbuf_0_clk_evt and its first
delay and level-1 buffers in the same channel, leaves the column at its east end, and comes back
through channel 2/3 to the west side. From there it turns into channel 1/2 for clkbuf_3_0_1_clk_evt
and two delay buffers, into channel 0/1 for clkbuf_leaf_41_clk_evt and delaybuf_88_clk_evt, back into
channel 1/2 for delaybuf_89_clk_evt, and into channel 0/1 again for delaybuf_87_clk_evt, the capture
gate and the capture registers beside the DOUT pins of SRAMs 0 and 1. delaybuf_89 stands about
240 um above delaybuf_88 and delaybuf_87, so the two nets through it add 1,813 um of route, and the
port net adds 876 um. Pass 6 goes on to registers just east of the column.

.. csv-table:: Longest clk_evt clock route of each RTL unit, run release_1_1b
   :header: "Unit", "Clock pin", "Depth", "Routed length (um)", "Late arrival at slow (ns)"

   "u_fetcher", "u_fetcher.gen_channel[0].capture_word[31]$_DFF_P_/CLK", "24", "5996", "4.121"
   "gen_front[*].u_ingress", "gen_front[3].u_ingress.buffer_write_data[28]$_DFF_P_/CLK", "23", "5944", "4.033"
   "gen_front[*].u_candidate_queue", "gen_front[0].u_candidate_queue.gen_entry[1].stored_address[4]$_DFF_P_/CLK", "22", "4430", "3.464"
   "u_link_fifo", "u_link_fifo.gen_word[10].word_data[28]$_DFF_P_/CLK", "21", "4000", "3.576"
   "u_matcher", "u_matcher.gen_window_copy[0].start_copy[5]$_DFF_P_/CLK", "18", "3958", "3.200"
   "u_event_queue", "u_event_queue.entry[101]$_DFFE_PP_/CLK", "26", "3917", "3.753"
   "SRAM macros", "gen_channel[5].u_buffer.u_sram/B_CLK", "13", "3866", "2.708"
   "u_framer", "u_framer.link_write_data[14]$_DFF_P_/CLK", "22", "3717", "3.592"
   "u_registers", "u_registers.staged_window[6]$_DFF_PN1_/CLK", "22", "3665", "3.636"
   "u_merge_sorter.gen_node[*].u_node", "u_merge_sorter.gen_node[0].u_node.tail_item[16]$_DFF_P_/CLK", "22", "3543", "3.581"
   "u_flush_control", "u_flush_control.evt_reset_request$_DFFE_PN0N_/CLK", "26", "3297", "3.725"
   "u_command_fifo", "u_command_fifo.read_gray[1]$_SDFFE_PP0P_/CLK", "26", "3296", "3.724"
   "u_flush_control.u_link_phase_sync", "u_flush_control.u_link_phase_sync.sync_stage1[3]$_DFF_PN0_/CLK", "26", "3289", "3.723"
   "u_command_fifo.u_write_pointer_sync", "u_command_fifo.u_write_pointer_sync.sync_stage1[2]$_DFF_PN0_/CLK", "26", "3267", "3.724"
   "u_link_fifo.u_read_pointer_sync", "u_link_fifo.u_read_pointer_sync.sync_stage1[2]$_DFF_PN0_/CLK", "26", "3233", "3.704"
   "u_timebase", "u_timebase.sample_time[36]$_DFF_PN1_/CLK", "26", "3179", "3.741"
   "u_command", "u_command.history_address[1]$_DFFE_PN0P_/CLK", "26", "3169", "3.725"
   "u_evt_reset_sync", "u_evt_reset_sync.sync_stage1$_DFF_PN0_/CLK", "26", "3032", "3.736"

The event queue's longest route (entry[101], depth 26, 3,917 um) follows the chain of delay buffers
from delaybuf_105_clk_evt into channel 3/4 from the west and back out (y 1,211.7), crosses channel
4/5 from west to east (in at y 1,446.1 on Metal3, out at y 1,509.1 on Metal5) and comes back west
through channel 5/6 (y 1,744.3 to 1,753.1).

Not covered
-----------

* The registers' own internal power on their clock pins stays in the signoff command's sequential
  figure (19.51 mW) and is not part of this split.
* The activity comes from a simulation without cell delays, so glitch power is left out, as in the
  signoff figure.
* The SRAM clock pin capacitance rests on the kit's typical SRAM Liberty, so the SRAM clock pin
  figures (0.010 mW) are estimates.
* The routed length counts no length inside pin shapes and vias. A crossing's y is that of the first
  and last wire node inside the column's x range.
* On one net (clknet_4_7_0_gen_front[0].u_candidate_queue.gen_entry[1].store_clk) the Liberty pin
  capacitances sum to 12.97 fF against 12.90 fF in the timing session's net figure. The split uses the
  Liberty values, and the sum still matches the signoff figure to 0.01 uW.
* The arrival is the late arrival of the rising edge with the 5% on-chip variation derate of the
  functional constraints, at the slow corner only.
