Layout of the mended RTL
========================

Five defects found by verification from the ports were mended in the RTL of both revisions
(design review V1 to V5, commits 769c33f to 0938f50). This record covers the area that the
mends cost, the second form of the age fix that this led to (4798348, f43c457), and the
layout of both revisions from that RTL by ``make signoff`` from a clean clone with an empty
build folder, with two flows of 7 threads, and the ECO's chain and sizing stages that closed
base's timing in that build folder.

Area of the mends
-----------------

CI at fee4b94, the first form of the mends, failed one check, the floorplan check of the
placed final revision::

    FAIL  cells and macros over the L between 0 and 55%: 55.1% (61610 cells, 10 macros, L 2.7648 mm2)

At ca750c4 the same check read 54.2% (59,687 cells), and base read 51.3%. The placed cell
area of final rose from 913,570 to 937,820 um2. The synthesized top level is not a good gauge
of a small change, because its mapping moves by up to 4% between RTL versions with the same
function (1,745,587 um2 at ca750c4, 1,751,789 to 1,822,153 for four partial sets of the
mends). Each changed module was therefore synthesized alone (Yosys ``synth``, ``abc`` on the
slow Liberty):

.. list-table::
   :header-rows: 1

   * - Module
     - ca750c4 (um2)
     - First form (um2)
     - Second form (um2)
   * - ``entry_manager``, final
     - 209,988
     - 219,535
     - 212,588
   * - ``entry_manager``, base
     - 167,684
     - 168,026
     - 168,026
   * - ``ring_bridge``
     - 39,493
     - 41,640
     - 41,172
   * - ``update_port``, final
     - 32,516
     - 31,097
     - 31,097
   * - ``scrubber``
     - 6,443
     - 6,523
     - 6,523

The first form of the age fix wrote two words of the age array, each read through its own
64-way multiplexer, which cost 9,500 um2 in the final revision. The second form (4798348)
touches each set's age in place from its own flops. The lost-set lookup costs 340 um2. The ring
bridge now shares one settings compare between the settings send and the arm send (f43c457).

A second form of the lost-set lookup was synthesized and not taken: a 64-way multiplexer on
each port's set number, meant to keep the lookup off the decoded set lines of the free-way
choice, gave 218,250 um2 (final) and 171,544 um2 (base) for the entry manager.

Layout from a clean clone
-------------------------

The build started at 13:35 from a clean clone of f43c457 with an empty build folder
(``SIGNOFF_CORES=7 SIGNOFF_JOBS=7 make signoff``). An earlier build at the first form was
stopped in detailed routing when the area was found. Setup is at slow_1p08V_125C, from the
flow's repair tables up to global route and from the ECO's own extraction after routing.
Router violations are the flow's counts.

The build was stopped at 17:16, with base in the ECO's closing rounds and final in its antenna
stage, and resumed at 17:27 by the same command in the same clone and build folder. make took
each stage up again from the last one whose stamp had been written, so base's closing rounds
and final's antenna stage ran again from their start; base's first two closing rounds repeated
the figures of the stopped run exactly. Final's repair stage was stopped at 20:22, in its fifth
round, because its setup had stayed at -1.24 ns for three rounds and the stage could not have
ended in time for a sign-off. It was run again whole the next day by ``make eco`` at 7ff8a90 in
the same build folder, from the closing rounds' database, and ended after its twelve rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Final
   * - Placement, floorplan check
     - 51.4% (54,143 cells)
     - 54.8% (61,140 cells)
   * - After the tree
     - -0.431 ns
     - -1.043 ns
   * - Global route after repair
     - -1.096 ns, overflow 0, hold -0.074 ns
     - -2.340 ns, overflow 0, hold -0.274 ns
   * - Detailed route (1 h 04 min base, 1 h 06 min final)
     - 21 violations, setup -1.676 ns (1,470 endpoints), hold -0.165 ns
     - 55 violations, setup -2.776 ns (2,983 endpoints), hold -0.041 ns
   * - ECO timing rounds
     - three rounds, -1.222 ns (641 endpoints) before round 3, hold +0.049 ns, 460 violations after round 3
     - three rounds, -1.784 ns (1,536 endpoints) before round 3, hold +0.011 ns, 360 violations after round 3
   * - ECO antenna stage
     - 209 antenna nets to 0, 155 violations
     - 295 antenna nets to 0 in three rounds (28 min), 381 violations
   * - ECO closing rounds (four)
     - -1.138 ns (591 endpoints) before round 1, -0.726 ns (380) before round 4, hold +0.051 ns; 764 violations after round 4, all in one 100 um square at bank 3's north-west corner
     - -1.785 ns (1,053) before round 1, -1.237 ns (869) before round 4, hold +0.017 ns; 598 violations after round 4
   * - ECO repair stage
     - 12 rounds (2 h 15 min): the first route repair took 764 violations to 0 (90 nets, 54 on new global routes), setup -0.725 ns after it, -0.392 ns before round 5 and between -0.322 and -0.439 ns before rounds 5 to 12; after the stage -0.337 ns (124 endpoints), hold +0.050 ns, 0 violations, 0 antenna nets
     - stopped in round 5, then run again whole by make eco at 7ff8a90 from the closing rounds' database (7 threads, 2 h 55 min): the first route repair took 598 violations to 0 (76 nets, 42 on new global routes), setup -2.497 ns after it, then -1.242, -1.242, -1.239 and -1.243 ns before rounds 2 to 5 in both runs, -1.240 to -1.271 ns before rounds 6 to 10, -1.399 and -1.464 ns before rounds 11 and 12; after the stage -1.576 ns (850 endpoints), hold +0.039 ns, 0 violations, 0 antenna nets, 2 slew or capacitance pins
   * - Global route, first form (stopped build)
     - -0.415 ns, overflow 0
     - -2.227 ns, overflow 0

Base's two builds differ in the RTL only by the shared settings compare, yet base read
-0.415 ns at global route in the first and -1.096 ns in the second. A timing report on each
build's global-route database with the placement estimate (openroad, the flow's wire model and
the tree stage's SDC) gives -0.884 ns in the second, with 247 failing endpoints at the entry
manager's valid flops, fed from the ports' decoded set lines through the free-way choice and
the arbiter's grant, and -0.129 ns in the first, with one such endpoint. Since the shared
compare is the only change between them, the difference points to how synthesis and placement
fell, not to the logic of the mends. Both builds miss the rule of global route within 5% of the
period, as the eighth pass did (-0.391 ns base, -2.894 ns final), and the build went on to
detailed routing so that the mended RTL has routed figures. The worst path into
``u_entries.valid[153]`` has 43 stages in both; its cells lie on 2.3 mm of wire in the second
build and 1.7 mm in the first (cell to cell, Manhattan).

Paths left after the repair stage
---------------------------------

A timing report on base's database of the repair stage's ninth round, on the ECO's own slow
extraction with the functional SDC, read 170 failing endpoints, 138 of them the entry
manager's valid flops (worst -0.40 ns, from ``g_port[0].u_port.head_high[5]``). The closing
rounds leave these registers' clocks as they are, since their outputs feed the same allocation
paths and have no slack to give. On the worst path, the last 1.2 ns is the buffer tree of the
write enable to the valid flops, and in it ``rebuffer37408``, ``rebuffer37405`` and
``rebuffer37353``, three ``sg13g2_buf_16`` within 20 um of each other, each driving only the
next, took 0.34 ns. Setup repair's rebuffering had strung them; the ECO's own setup repair only
sizes cells and swaps pins, so it never removes a buffer.

Final's report on its repair stage's fifth round read -1.243 ns with 500 endpoints reported:
the allocation of set-pressure cleaning (``u_entries.clean_way``, ``releasing``,
``clean_pending``, 305), the ports' response index and code (40), the valid flops (31) and the
ports' head registers (47).

Chains of buffers
-----------------

A fifth ECO stage (``flow/eco_chains.tcl``) removes each ``rebuffer*`` cell on the paths of the
400 worst failing endpoints whose input net is driven by a buffer and has no other load, routes
the changed nets, and follows each round with a closing round. It was run outside make, on a
copy of base's build folder, with the stage's script as committed:

- a trial from the repair stage's database after its eighth round (-0.439 ns, 212 endpoints):
  six buffers removed, -0.302 ns (130 endpoints) after their route, -0.205 ns (46 endpoints)
  after the closing round, no chain found in rounds 2 and 3, -0.220 ns before the third
  closing round, when it was stopped to free its threads;
- a run from the repair stage's result (-0.337 ns, 124 endpoints): five buffers removed in
  round 1 (``rebuffer35978``, ``rebuffer35979``, ``rebuffer37353``, ``rebuffer37405``,
  ``rebuffer37409``), -0.207 ns (48 endpoints) after their route, then no chain found in
  rounds 2 to 4, whose closing rounds read -0.208, -0.212 and -0.171 ns before them; after
  the stage -0.193 ns (19 endpoints, TNS -0.7 ns), hold +0.052 ns, 0 router violations, 0
  antenna nets (43 minutes at 7 threads).

The worst path left after the stage, into ``u_entries.valid[180]``, still holds a chain that the
rule leaves alone: ``place25723`` (``sg13g2_buf_4``), ``rebuffer37087`` and ``place25722``
(both ``sg13g2_buf_1``), 0.50 ns together, where the first drives other loads as well and the
last is not a ``rebuffer*`` cell. Its ``sg13g2_nand3b_1`` (``_107747_``) takes 0.40 ns driving
127 um. Widening the rule to every buffer would also take the closing rounds' delay cells and
the hold repair's buffers unless they are named out; that was not tried.

Sign-off of base
----------------

Base's database from the repair stage (the build above, without the chain stage) had its
hand-off views written by the same build, copied into views/ (9f5ff1b), and its whole sign-off
run with ``--record`` at 9f5ff1b in the build's clone (7 threads, 30 minutes)::

    SIGNOFF FAIL mirror_buffer-base (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.33637 ns (at least 0), g_port[0].u_port.head_high[7]$_SDFFCE_PN0P_/Q to u_entries.valid[153]$_DFF_PN0_/D; 124 of 11971 endpoints miss, by 12.61 ns in all

Every other check passed: routing (0 violations, 0 shorts, 0 opens), the kit's DRC deck, LVS
(175,037 instances), antenna, electrical, hold (+0.052 ns at fast_1p32V_m40C), clock slew
(worst 139.75 ps at typ_1p20V_25C), the port registers' clock arrival (0.380 ns in func and
0.797 ns in shift at slow_1p08V_125C), IR drop (0.119%, 1.43 mV on VDD), power (67.7 mW),
the bench, coverage, mutants, equivalence and gate-level simulation. Sign-off's setup figure
is within 1 ps of the ECO's own. ``make scan-sim four-state VARIANT=base STAGE=final`` on the
same database: 5,635 flops on eight chains shift, and 1,000 cycles after reset leave no
control output unknown. The floorplan check on its 6_final.odb reads 54.4% of the L (46 to 55%
band; 53.6% on the eighth pass).

The chain stage's database (the run from the repair stage's result, above) then went through
the flow's final report and GDS and the hand-off views in the same copy of the build folder
(views at daebe9e), and its whole sign-off with ``--record`` at daebe9e (8 threads, 31
minutes)::

    SIGNOFF FAIL mirror_buffer-base (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.19298 ns (at least 0), g_port[0].u_port.head_high[7]$_SDFFCE_PN0P_/Q to u_entries.valid[180]$_DFF_PN0_/D; 19 of 11971 endpoints miss, by 0.7021 ns in all

Hold (+0.052 ns), clock slew (139.75 ps), the port registers' arrival (0.380 and 0.797 ns),
IR drop (0.119%) and power (67.7 mW) read as at 9f5ff1b, and every other check passed. Scan
shift (5,635 flops) and the four-state run pass on its netlist, and the floorplan check reads
54.4%. In that copy the stage had run outside make, so the final report, the GDS and the views
were run there by their own targets (the flow's do-6_final.sdc, do-6_report and do-gds, then
make handoff) rather than by make final, whose dates would have rebuilt the copy from
synthesis, since its checkout was newer than its results.

Chain stage, second form, and sizing stage
------------------------------------------

The paths left after the first form of the chain stage (daebe9e) were read on its database with
the ECO's slow extraction. Three kinds of slow stage were left that the closing rounds, which
only size cells and swap pins, cannot shorten:

- the chain ``place25723`` (``sg13g2_buf_4``), ``rebuffer37087`` and ``place25722`` (both
  ``sg13g2_buf_1``) on the worst path into ``u_entries.valid[180]`` (0.50 ns), which the rule
  of ``rebuffer*`` cells alone had left;
- long wires on the snoop's path from ``u_data.captured_data[119]`` to
  ``u_snoop.line_data[231]`` (-0.182 ns): 0.81 ns from ``place31680`` north of bank 3 to the
  syndrome gates west of bank 2, on a global route that detours through the west arm, and
  0.57 ns after them;
- the valid flops' clocks, which the closing rounds left because their outputs had 0.48 to
  0.63 ns of slack, under the 1.0 ns that the stage asks for.

The stage now removes every placement, fanout, wire and repair buffer (``place*``,
``fanout*``, ``wire*``, ``rebuffer*``) on the failing paths that a buffer drives alone, gives a
load behind a long wire (over 0.1 ns and 100 um) a buffer half way along the net's global route,
together with the net's other loads within 100 um of it, buffers a gate that exists in one size
only when it takes over 0.3 ns, and lets its closing rounds delay a register clock with 0.45 ns
of output slack (a26ffba). The nets of a removed buffer keep both their old global routes.

Two trials on a copy of base's build folder came first, each stopped in its first rounds. In the
first, a long wire's buffer at the straight midpoint of its pins was legalized between banks 2
and 3, and its bridge to the old route crossed bank 3: 23 Metal4 shorts of ``net31679`` to the
macro's supply pins, 46 after the closing round, while setup read -0.162 ns on wires that ran
through the macro. In the second, with the buffer on the route, the buffer took only the path's
load, so the net still ran the whole detour to two loads beside it, and setup read -0.811 ns
(373 endpoints) after round 1's route.

The stage as committed then ran by make in the build folder of the clean clone, from the repair
stage's result (4 threads, 71 minutes):

.. list-table::
   :header-rows: 1

   * - Round
     - Removed, buffered
     - Setup after the edits' route
     - Setup after the closing round
   * - 1
     - 14 buffers removed, 10 long wires buffered
     - -0.180 ns, 65 endpoints, 0 violations
     - -0.077 ns, 2 endpoints (18 clock nets delayed)
   * - 2
     - 2 long wires buffered
     - -0.077 ns, 2 endpoints
     - -0.086 ns, 1 endpoint
   * - 3
     - none
     - -
     - -0.118 ns, 2 endpoints
   * - 4
     - none
     - -
     - -0.096 ns, 1 endpoint (one clock net delayed)

The stage ended with 0 router violations and 0 antenna nets, and hold at +0.051 ns.

Its last misses were ``g_port[0].u_port.head_bank[0]``, a port register whose clock is held at
the arrival bar, behind the input buffer ``input5437`` (``sg13g2_buf_1``, 0.42 ns into three
loads 280 um away) and a ``sg13g2_nand2_2`` that took 0.33 ns into 250 um, and in round 2 a slot's
clock gate enable behind three placement buffers of 0.26 to 0.36 ns. The closing rounds hold the
port buffers during setup repair, and their sizing had left the placement buffers. A sixth ECO
stage (``flow/eco_sizing.tcl``, 9235506) gives each buffer on the failing paths slower than
0.25 ns the next size, port buffers included, and each gate there as slow at its largest size a
buffer beside it. A trial on the chain stage's state after round 2 went from -0.077 ns (2
endpoints) to +0.009 ns. By make on the chain stage's result it resized ``input5437`` and
``place25411`` and buffered ``_158395_``: +0.010 ns with no failing endpoint, hold +0.051 ns,
0 router violations (16 minutes).

Sign-off of base after the sizing stage
---------------------------------------

The sizing stage's database went through the flow's final report and GDS and the hand-off views
by ``make final handoff`` in the same build folder (views at a6f2266). Its whole sign-off with
``--record`` at a6f2266 read no failing setup endpoint, and failed only because the pending row
for base's setup no longer had anything to hold; that run was stopped in its DRC step once the
row was found. With the row removed, the whole sign-off with ``--record`` at fe259c3 (8
threads, 30 minutes)::

    SIGNOFF PASS mirror_buffer-base: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.010 ns at slow_1p08V_125C (``u_data.captured_check[49]`` to
``u_buffer.g_group[3].g_slot[1].data_q[42]``), hold +0.051 ns at fast_1p32V_m40C, clock slew
139.75 ps at typ_1p20V_25C, the port registers' clock arrival 0.379 ns in func and 0.796 ns
in shift at slow_1p08V_125C, IR drop 0.119% (1.43 mV on VDD), power 67.96 mW, 0 router
violations, 0 DRC, LVS on 175,039 instances, cell area 919,039 um2, wire 5.15 m. ``make
scan-sim four-state VARIANT=base STAGE=final`` on the same database: 5,635 flops on eight chains
shift, and 1,000 cycles after reset leave no control output unknown. The floorplan check reads
54.4% of the L after routing.

.. list-table::
   :header-rows: 1

   * - Base, mended RTL
     - Setup at sign-off
     - Endpoints
     - Hold
   * - Repair stage (9f5ff1b)
     - -0.336 ns
     - 124
     - +0.052 ns
   * - Chain stage, first form (daebe9e)
     - -0.193 ns
     - 19
     - +0.052 ns
   * - Chain stage, second form, and sizing stage (fe259c3)
     - +0.010 ns
     - 0
     - +0.051 ns

No make from an empty build folder has run the chain and sizing stages after the repair stage in
one go: here they ran by make in the clean clone's build folder, from the repair stage's result
of the day before, whose stamps make found current once the checkout's files were dated before
that build's results.

Final after the repair stage
----------------------------

Final's repair stage, run again whole by ``make eco`` at 7ff8a90 (7 threads, 23:16 to 02:12),
repeated the stopped run's first five rounds to the picosecond, and its later rounds wandered
between -1.240 and -1.464 ns; it ended at -1.576 ns (850 endpoints), hold +0.039 ns, 0 router
violations and 2 slew or capacitance pins. Its chain and sizing stages were not run by make,
because they could not have ended in time for a sign-off. The flow's own targets
(do-6_final.sdc, do-6_report, do-gds) and ``make handoff VARIANT=final`` made its final report,
GDS and views from the repair stage's database (views at cbb0070), and its whole sign-off with
``--record`` at cbb0070 (8 threads, 36 minutes) read::

    SIGNOFF FAIL mirror_buffer-final (not signed off): 28 passed; failed: clocks, electrical; open: slack; not applicable: levels, faults, record
    fail setup/func/slow_1p08V_125C: -1.5764 ns (at least 0), u_buffer.g_group[1].slot_valid[0]$_DFFE_PN0P_/Q to u_data.g_bank[2].u_data.macro/A_DIN[59]; 880 of 12951 endpoints miss, by 307 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_load47323/A 3.608 ns (at most 2.507), eco_load47324/A 3.052 ns (at most 2.507)
    fail pending/*: nothing fails under the pending row mirror_buffer-final:clocks: remove the row

Clock slew (worst 101.3 ps) and hold (+0.032 ns at fast_1p32V_m40C), which failed on the
eighth pass, now pass, so the pending row for final's clocks is removed and one for its two slew
pins added. The port registers' clock arrival reads 0.369 ns in func and 1.068 ns in shift,
IR drop 0.18% (2.12 mV), power 83.7 mW, cell area 1,053,134 um2, wire 6.26 m; routing, DRC,
LVS (178,908 instances), antenna and the ``[frozen]`` check against base's routed database
pass. Scan shift (6,125 flops on eight chains) and the four-state run pass on its netlist, and
the floorplan check reads 59.3% of the L after routing, against 55%.

A timing report on final's database with the ECO's slow extraction counts the failing endpoints
by family: the valid flops 231, ``u_entries.releasing`` 225, ``clean_way`` 128,
``clean_pending`` 64, the ports' ``rsp_index`` and ``rsp_code`` 40, ``u_snoop.line_data`` 31,
and fewer than 20 in each other family.

The chain and sizing stages were also started on a copy of final's build folder from the same
database (4 threads, from 02:14). The chain stage's first round removed buffers and buffered
long wires, -1.576 to -1.194 ns after their route, and its closing round took it to -1.157 ns
(786 endpoints); the second round's edits read -1.239 ns (753 endpoints), its closing round
-1.138 ns (765 endpoints), and the third round's edits (21 long wires buffered) left that
unchanged. The run had not ended at this commit.

With final's pending rows changed (the clocks row removed, a row for the two slew pins),
``signoff run --only electrical,clocks,slack`` on the same database, without ``--record``,
reads clocks passing and electrical and slack open under their rows.
