Four-state check
================

``make xcheck`` simulates the whole block in Icarus Verilog 13.0 with the kit's SRAM model
(RM_IHPSG13_2P_512x32_c2_bm_bist with FUNCTIONAL and its ideal behavioural core) and the clock-gate model
in tests/models. clk_evt runs at 8.7 ns and clk_link at 8.0 ns. Both resets are asserted at power-up
before the first clock edge and released after 2 cycles of their own clock. Once cmd_ready shows that
the flush has ended, fe_busy and scan_out are sampled at every falling edge of clk_evt, and
link_evt_valid and cmd_ready at every falling edge of clk_link. None of them may be X or Z, and
link_evt_data may not be X or Z while link_evt_valid is 1. The bench then sends RESUME, reads STATUS,
sets CTRL.run, presents one hit on channels 0 to 2 in the same cycle, and applies rst_link_n alone and
then rst_evt_n alone at their minimum length, with checking going on. It fails on an unknown, on a flush
that has not ended 20 cycles of clk_evt after the release, on a time-out, on a failed build, and when
fewer than 3 restart words, no read-back word or no event header left the link, so that the outputs are
seen in use.

Icarus Verilog stops on the RTL's writes at a variable index into multi-dimensional packed arrays::

   rtl/ceb_matcher.sv:134: error: A reference to a net or variable (`row') is not allowed in a constant expression.
   rtl/ceb_matcher.sv:134: error: Array index expressions must be constant here.
   rtl/ceb_event_queue.sv:98: error: A reference to a net or variable (`channel') is not allowed in a constant expression.

The target therefore elaborates the RTL with Yosys 0.69 and its slang front end into one Verilog
module, runs only proc on it, and simulates that module with the models. Most of the logic becomes
multiplexers, which pass an unknown select on as X wherever their inputs differ, while an RTL if takes
its else branch. Eleven wide selections become casez functions, which take their default on an
unknown select, as an RTL case statement does.
The RTL's immediate assertions are kept and fail the check too.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Samples
     - Restart, read-back and header words
     - Wall time
   * - rtl/
     - PASS
     - 896
     - 3, 1, 1
     - 2 s
   * - scratch copy, clk_evt flush phase without reset
     - FAIL
     - 3286
     - 0, 0, 0
     - 2 s
   * - scratch copy, busy of every channel without reset
     - PASS
     - 896
     - 3, 1, 1
     - 3 s

The first copy removes the reset branch of the clk_evt flush phase (evt_blocked, evt_cleared,
evt_flush_active), so that the phase keeps its power-up X. With
``make xcheck XCHECK_RTL=build/checks/bad_rtl_phase`` the check fails::

   ERROR 192000: cmd_ready is x 20 slow cycles after the release
   ERROR 195000: link_evt_valid is x
   ERROR 195000: cmd_ready is x
   RESULT errors=3417 samples=3286 restart_words=0 readback_words=0 header_words=0
   xcheck FAIL, 2 s

fe_busy stays known on that copy (0 unknown in 1574 samples, counted with a probe outside the
target) because the block is not running, which sets busy whatever the flush state is.

The second copy removes the reset of the ingress busy flop. The check passes on it, and rightly, since
busy is loaded from busy_next at every clk_evt edge and busy_next depends only on registers that are
reset. fe_busy is known from the first clk_evt edge after the reset, long before the flush ends.

Not checked
-----------

The RTL itself was not simulated in four states, only its elaboration by Yosys, and no netlist was
simulated. The inputs are held at known values throughout, scan_en and scan_mode are 0, and only the
clock periods above were run.
