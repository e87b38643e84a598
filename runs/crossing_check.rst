Crossing and flush check
========================

``make crossing-check`` runs the flush handshake and both FIFOs (ceb_reset_sync, ceb_flush_control,
ceb_link_fifo, ceb_command_fifo and one ceb_ingress) in Icarus Verilog 13.0. The bench replaces
ceb_sync by a model in which each bit crosses on its own wire with a random delay up to the bound of its
synchronizer. The bound is read from the set_max_delay on the first stage in the crossing constraints
at the run's periods, which gives 4.0 ns (half the shorter period) for every pointer and flush-state
crossing at 8700 / 8000 ps. A bit that changed less than 150 ps before the edge is captured as a random
value. Every flop starts in a random state: the phase, flush, request, confirm, acknowledge, joined and
answering registers of the flush control, both 5-bit flush-state synchronizers, the reset synchronizers, the
pointers with their synchronizers, and the FIFO words. Where ceb_flush_control.sv has the settle
counters of release 1.0, the build defines CROSSING_SETTLE and those take the place of the reset
handshake registers.

Every word carries its sequence number. The bench fails when a word from before a flush appears after
it, when words arrive out of order or are lost without a flush, when a port is open in reset or flush,
when a word held on the link changes or the clk_evt flush ends while it is held, when fe_busy is low in
the cycle after a flush or reset cycle, or when a flush ends later than 28 cycles of the slower clock
after the later release or the transfer of a held link word (``FLUSH_LIMIT`` in the bench, from
Interface, Resets and flushes). A run fails on a non-zero exit, a time-out, any ERROR line, or a missing
or non-zero RESULT line. The command decoder bench is unchanged.

Synchronizer check
------------------

At every capture the model looks back over the source values within the bound and the metastability
window before the edge. Each captured bit must be a value that the bit held in that time. A Gray
pointer must also be a value that the source held as a whole, and so must the phase pair {blocked,
cleared} of a flush-state word. The request, confirm and acknowledge in the same word are independent
levels that the RTL may change at one edge (one side answers the other's request in the cycle in which
it moves its own handshake), so they are checked bit by bit only. Two kinds of never-held value are
accepted and counted:

.. list-table::
   :header-rows: 1

   * - RESULT field
     - Synchronizers
     - Never-held value accepted when the window contains
   * - ``reset_mixes``
     - flush state, phase pair
     - a change made by the assertion of the sending domain's reset, which can move the phase from
       released (01) to blocked (10)
   * - ``clear_mixes``
     - Gray pointers
     - a pointer clear (several bits to zero), while the receiving domain is flushing

Any other never-held value fails. Where a clock edge changed more than one bit the message says so
(``across a clocked change of N bits``). Changes less than a clock period apart and changes of several
bits are no longer left out. The flush state is held to the check from the first reset of the sending
domain and the pointers from the start of the word checks, because the random start leaves both
inconsistent until then, and a window that reaches back to the unknown value before the random start
is checked bit by bit only. The bench tells each flush-state model of its sending domain's reset and
fails the run if either model saw none.

A clock edge and a reset assertion in one time step can make a flop output change twice in zero time.
In the old model each change drew its own wire delay, so the zero-width glitch could arrive alone, and
both changes now take the same delay. Icarus 13.0 returns wrong counts from ``$countones`` of an
expression on unpacked array elements in some contexts (8 and 13 for a 2-bit difference), so the model
copies the operands to a variable first.

The check was run on a copy of rtl/ with the 1.0 flush control in which each domain publishes its phase
as {blocked, cleared ^ blocked} and the other side decodes it. The handshake is unchanged, but the steps
to blocked and to released now change both published bits on one edge. Both runs fail, where the same
runs pass on the unmodified 1.0 copy::

   sweep_evt.1.09evt          FAIL    1 s  RESULT seed=1101 errors=51 out_of_step=51 captures=18384 reset_mixes=11 clear_mixes=46 flushes=79 stretched=0 longest=8.31 held=48 link_words=1246 command_words=638
   ERROR 2060468: u_flush_control.u_link_phase_sync captured 11, which the source did not hold in the last 4152 ps, across a clocked change of 2 bits
     source 01 from 2058978
     source 10 from 2019007
   sweep_both.1.09evt         FAIL    3 s  RESULT seed=1103 errors=74 out_of_step=74 captures=35331 reset_mixes=27 clear_mixes=99 flushes=166 stretched=0 longest=9.50 held=3 link_words=2053 command_words=1338

A first copy, in which the clk_evt side steps from released (01) straight to blocked (10) when the
clk_link side blocks again, passed ``sweep_both.1.09evt``, ``sweep_flush.1.09evt``, ``random.1.09evt`` and
``random.1``. That step happens only when a flush starts before the clk_evt side has returned to idle,
and those runs gave it no mixed capture, so the check is weak on it.

Runs
----

The target runs 123 simulations on ``CHECK_THREADS`` (8) threads. Each of 13 period pairs gets eight
runs, and 15 more vary the clock periods (section Varying clock periods). All resets are at their
minimum length of 2 cycles of their own clock unless noted:

.. list-table::
   :header-rows: 1

   * - Run
     - Resets
   * - ``sweep_evt``, ``sweep_link``
     - rst_evt_n or rst_link_n alone, asserted in 100 ps steps across a period of the other clock
   * - ``sweep_evt_skew``, ``sweep_link_skew``
     - as above, with ``+skew=1`` (flush-state bits on the longest wire, pointer bits on the shortest)
   * - ``sweep_both``
     - both, the first in 100 ps steps across a period of the other clock, the second within 2 cycles
       of the first's clock, rst_evt_n first and then rst_link_n first
   * - ``sweep_flush``
     - one reset, then the other in steps of a tenth of the slower period plus 37 ps, from the first
       one's assertion to 24 slower cycles after it, with ``+skew=1``
   * - ``random``, ``skew``
     - 3 ms, alone and together, 2 to 8 cycles, at random times, just after a flush and just after one
       side has left its flush, ``skew`` with ``+skew=1``

Between two swept resets the bench waits for the flush to end and then for 10 to 40 slower cycles of
traffic. The pairs keep clk_evt at or below 115 MHz and clk_link at or below 125 MHz:

.. list-table::
   :header-rows: 1

   * - Pair
     - clk_evt / clk_link (ps)
     - Pair
     - clk_evt / clk_link (ps)
   * - ``1``
     - 8700 / 8700
     -
     -
   * - ``1.09evt``
     - 8700 / 8000
     - ``1.09link``
     - 8700 / 9461
   * - ``1.33evt``
     - 10640 / 8000
     - ``1.33link``
     - 8700 / 11571
   * - ``1.5evt``
     - 12000 / 8000
     - ``1.5link``
     - 8700 / 13050
   * - ``1.59evt``
     - 12720 / 8000
     - ``1.59link``
     - 8700 / 13833
   * - ``2evt``
     - 16000 / 8000
     - ``2link``
     - 8700 / 17400
   * - ``4evt``
     - 32000 / 8000
     - ``4link``
     - 8700 / 34800

Four runs stay as before: ``command``, ``stall_1`` (8700 / 8000) and ``stall_2`` (8700 / 9461, which
was 8000 / 8700 with clk_evt above its frequency) of 0.7 ms with the link stalled through about half of
the resets, and ``review`` of 0.7 ms with the wire delays of bits 0 and 1 fixed.

Results on the new handshake
----------------------------

The RTL is that of commit 699192d (Interface, Resets and flushes): the reset handshake with request,
confirm and active-low acknowledge, in which the answering side stays blocked until it sees confirm
without the request, and a flush bound of 28 cycles of the slower clock. ``make -f tests/tests.mk
crossing-check CHECK_THREADS=5`` passes all 108 runs in 351 s::

   sweep_flush.1              PASS    5 s  RESULT seed=1008 ...
   crossing-check PASS, 108 of 108 runs finished, 351 s

.. list-table::
   :header-rows: 1

   * - Pair
     - Passing
     - Longest flush (slower cycles)
     - reset_mixes
     - clear_mixes
   * - ``1``
     - 8 of 8
     - 25.47
     - 81
     - 1278
   * - ``1.09evt``, ``1.09link``
     - 16 of 16
     - 22.91
     - 167
     - 2226
   * - ``1.33evt``, ``1.33link``
     - 16 of 16
     - 21.39
     - 132
     - 1904
   * - ``1.5evt``, ``1.5link``
     - 16 of 16
     - 20.31
     - 137
     - 1906
   * - ``1.59evt``, ``1.59link``
     - 16 of 16
     - 19.77
     - 173
     - 1093
   * - ``2evt``, ``2link``
     - 16 of 16
     - 18.69
     - 165
     - 2368
   * - ``4evt``, ``4link``
     - 16 of 16
     - 15.97
     - 168
     - 2441
   * - ``stall_1``, ``stall_2``, ``review``
     - 3 of 3
     - 22.70
     - 25
     - 679
   * - ``command``
     - 1 of 1
     -
     -
     -

The longest flush, 25.47 slower cycles at 1:1, stays within the derivation of 26.5 (Specification,
Resets) and the stated 28. No word, port, busy or length check failed, and no capture outside the two
accepted kinds was seen.

Varying clock periods
---------------------

With ``+jitter=PERCENT`` the bench lengthens each half period of both clocks by a random amount of up to
PERCENT of the nominal half period, drawn anew for every half period. Every period then lies between the
pair's period and PERCENT above it. The pairs already run each clock at up to its specified frequency,
so the periods only grow and no cycle is shorter than specified. A band of 10% either way would run
clk_evt at 7.83 ns and clk_link at 7.2 ns at the pair ``1.09evt``. The crossing bounds stay those of
the pair's periods, half the shorter nominal period, which is also the shortest period of the run. In a
scratch copy of the bench that logs every clk_evt period, the settings of ``random_jitter.1`` over
0.3 ms gave periods of 8704 to 9569 ps and at most 1.089 times the previous period.

The bench converts cycles to time with the longest period of each clock (nominal plus PERCENT): reset
lengths, the sweeps across a period of the other clock, the gaps between swept resets, the steps of
``sweep_flush``, the time-out and ``FLUSH_LIMIT``. A reset of 2 such periods therefore spans 2 cycles of
its clock at any period in the band. The longest flush in ``RESULT`` is in longest periods of the slower
clock, and a second line gives it in nominal periods. Without ``+jitter`` the bench draws the same
random numbers as before: ``sweep_flush.1`` and ``sweep_both.4evt`` print the same ``RESULT`` lines on
the bench before and after the change, and the longest flush of every pair in the full run below equals
the table above. The runs without ``+jitter`` keep the earlier jitter of up to 20 ps either way on the low half period, so
their periods can be up to 20 ps shorter than the pair's (8680 ps at ``1`` in the scratch copy).

``CROSSING_JITTER`` (10) sets the percentage of the runs ``sweep_both_jitter``, ``sweep_flush_jitter``
and ``random_jitter``, which are made at the pairs ``1``, ``1.5evt``, ``1.5link``, ``4evt`` and
``4link``. ``make crossing-check CHECK_THREADS=4``, with ``CHECK_BUILD`` outside the checkout, passed
all 123 runs::

   sweep_flush_jitter.1       PASS    4 s  RESULT seed=3008 errors=0 out_of_step=0 captures=84135 reset_mixes=0 clear_mixes=9 flushes=238 stretched=0 longest=22.36 held=65 link_words=3349 command_words=2141
   random_jitter.1            PASS   77 s  RESULT seed=3006 errors=0 out_of_step=0 captures=1901772 reset_mixes=77 clear_mixes=783 flushes=2570 stretched=7 longest=22.26 held=463 link_words=105432 command_words=82985
   random_jitter.4link        PASS   57 s  RESULT seed=3406 errors=0 out_of_step=0 captures=1174908 reset_mixes=75 clear_mixes=562 flushes=1973 stretched=2 longest=14.45 held=136 link_words=23538 command_words=20616
   crossing-check PASS, 123 of 123 runs finished, 581 s

.. list-table::
   :header-rows: 1

   * - Pair, +jitter=10
     - Passing
     - Longest flush (longest slower periods)
     - Longest flush (nominal slower periods)
     - reset_mixes
     - clear_mixes
   * - ``1``
     - 3 of 3
     - 22.36
     - 24.60
     - 77
     - 890
   * - ``1.5evt``, ``1.5link``
     - 6 of 6
     - 19.41
     - 21.35
     - 142
     - 1413
   * - ``4evt``, ``4link``
     - 6 of 6
     - 15.15
     - 16.66
     - 149
     - 1715

The flush stays within 28 slower cycles in either count. The same 15 runs with ``CROSSING_JITTER=300``,
periods from 1 to 4 times the nominal, also passed 15 of 15 on rtl/ (longest flush 62.43 nominal
periods at ``1``, 15.61 longest periods) and 15 of 15 on the copy with the 1.0 flush control, whose
settle count limits the ratio to 1.33. The check therefore does not find the traces of the proof that
need a period change of a factor of 3 to 4, and a pass at a wider band says nothing. The band of 10% is
the one that was run, not a measured limit.

The jitter runs were seen to fail on a copy of the crossing constraints that bounds every pointer and
flush-state crossing at half the longest period of a 300% band, twice the shorter nominal period
(17400 ps at ``1``), with ``CROSSING_JITTER=300``::

   sweep_both_jitter.1.5evt   FAIL   16 s  RESULT seed=3103 errors=20 out_of_step=3 ...
   ERROR 720049583: u_link_fifo.u_read_pointer_sync captured 10111, which the source did not hold in the last 16152 ps
   ERROR 773488583: link word 11806 from before the flush appeared
   random_jitter.4link        FAIL   19 s  RESULT seed=3406 errors=9 out_of_step=0 ...
   ERROR 1135471849: command word 1622 from before the flush appeared
   random_jitter.1            FAIL   32 s  RESULT seed=3006 errors=25 out_of_step=25 ...
   crossing-check FAIL, 4 of 4 runs finished, 32 s

``sweep_flush_jitter.1`` passed there. With ``CROSSING_JITTER=0`` the same four runs all fail on that
copy, so the failure comes from the bound. It shows that the jitter runs report a fault, not that the
varying periods find one that fixed periods miss.

Earlier revisions
-----------------

The handshake went through three revisions in this change, each after a review found a failing case
(Design review, rows F1 to F9). On the second revision (commit 28b4302), the first version of this
check failed 56 of 108 runs, all on request and acknowledge changes at one edge, which the
check then took as never-held values of the whole four-bit word::

   sweep_both.1               FAIL    3 s  RESULT seed=1003 errors=8 out_of_step=8 ...
   ERROR 107642: u_flush_control.u_evt_phase_sync captured 1001, which the source did not hold in the last 4502 ps, across a clocked change of 2 bits

Those levels are independent, and the check now takes only the phase pair as a whole. On the first
revision (commit af818b5), 15 runs also failed with ``evt flush ended while a word was held on the
link``: when the clk_link side saw the request while idle with its ports open, it raised
link_flush_active and stepped to blocked on the same edge, while the link FIFO loaded a word on that
edge. The clk_link side now steps to blocked only once link_flush_active was already high.

The check was shown to fail on a bad input: a copy of rtl/ with the 1.0 flush control in which each
domain publishes its phase as {blocked, cleared ^ blocked}, so that the steps to blocked and to
released change both phase bits on one edge. ``sweep_evt.1.09evt`` and ``sweep_both.1.09evt`` fail on it
and pass on the unmodified 1.0 copy::

   sweep_evt.1.09evt          FAIL    1 s  RESULT seed=1101 errors=51 out_of_step=51 ...
   ERROR 2060468: u_flush_control.u_link_phase_sync captured 11, which the source did not hold in the last 4152 ps, across a clocked change of 2 bits

A copy in which the clk_evt side steps from released (01) straight to blocked (10) passed four runs,
because that step happens only when a flush starts before the clk_evt side has returned to idle and
those runs gave it no mixed capture, so the check is weak on it.

Release 1.0
-----------

``make crossing-check-1.0`` copies rtl/ into ``$(CHECK_BUILD)/rtl_1.0``, replaces ceb_flush_control.sv by
``git show 95a4fa8:rtl/ceb_flush_control.sv``, and runs the 32 runs at 1.5 and 1.59 under the crossing
constraints with which the fault was recorded (``git show bba86dd:constraints/ceb_crossings.sdc``, a
bound of one destination period). It succeeds only if the check fails::

   sweep_flush.1.5link        FAIL ...
   ERROR 25538794: link word 1361 from before the flush appeared
   skew.1.5link               FAIL ...
   ERROR 2576026629: link word 99559 from before the flush appeared
   ERROR 2576052732: link word 99558 after 99559
   skew.1.59evt               FAIL ...
   ERROR 329591869: command word 10313 from before the flush appeared
   skew.1.59link              FAIL ...
   ERROR 227072143: link word 8986 from before the flush appeared
   crossing-check FAIL, 32 of 32 runs finished, 114 s
   crossing-check-1.0 PASS, the check fails on the 1.0 handshake as expected, failing runs: random.1.59evt random.1.59link random.1.5evt random.1.5link skew.1.59evt ...

21 of the 32 runs fail. Five fail on words from before a flush (``sweep_flush.1.5link``,
``skew.1.5link``, ``sweep_flush.1.59link``, ``skew.1.59evt``, ``skew.1.59link``), two of them also on
``evt flush ended while a word was held on the link``, and the rest on captures out of step, which the
old bound allows. The mechanism is the one the earlier record gave: each side ignored the other's phase
for 3 of its own cycles after its reset, so an answer that the other side gave to the old phase could
arrive after that and be taken for the acknowledge of the new flush.

With the committed bound of half the shorter period, a run of the whole list on the 1.0 copy failed only
``random.4link`` and ``skew.4link``, on ``evt flush ended while a word was held on the link``, and passed
all 32 runs at 1.5 and 1.59. The shorter wires leave the 1.0 settle count more margin there, but its
ratio limit remains, and the failures at 4:1 were not traced.

Gray pointer bound
------------------

A Gray pointer or flush phase that is bounded at the destination period can show a value that the
source never held, because bit 0 may take 8.6 ns and bit 1 only 0.5 ns while the source steps every
8.0 ns. The constraints bound every pointer and flush-state crossing at ``0.5 * min(evt_period,
link_period)`` instead (Specification, Clocks), and the model draws each delay up to that bound. The
``review`` run fixes bit 0 at 8.6 ns and bit 1 at 0.5 ns, each capped at the bound. With the old bound
(``git show bba86dd:constraints/ceb_crossings.sdc``) the earlier record saw 116 captures out of step in
``review``. It passes on rtl/ and on the 1.0 copy with the present bound.

Word held through rst_evt_n
---------------------------

From the first rst_link_n on, once link_evt_valid is high it must stay high with link_evt_data unchanged
until a clk_link edge with link_evt_ready high, unless rst_link_n is asserted. The clk_evt side must stay
in its flush while the clk_link side is flushing with a word presented, and the ingress must keep busy
high in every clk_evt cycle after a cycle of flush or reset. ``stall_1`` and ``stall_2`` hold
link_evt_ready low through about half of the resets, which are then rst_evt_n alone, and fail when no
word was held through rst_evt_n (``held``) or no flush was stretched beyond 28 slower cycles
(``stretched``). Both pass on rtl/.

Not checked
-----------

The bench does not run the RTL's own ceb_sync. The model gives no launch clock skew, and the FIFO words
reach the read side without delay, so the word bounds rest on their derivation. The restart word, the
RESUME protocol and the resets of the whole block are left to the top-level testbench, which was not
run for this record, and nothing was run on a netlist. The mixed flush-state captures that a reset
makes are accepted by rule here, and the word checks of these runs pass with them. The proof of the
handshake (runs, Crossing proof) lets each first stage take either value of a changing bit. The
flush-length check was seen to fail with the earlier bound of 20 cycles in a scratch copy of the bench
(``sweep_flush.1``: ``ERROR 788372: flush ended 20.89 slow cycles after the later release``), and no run
reached 28.
