Layout of the mended RTL
========================

Five defects found by verification from the ports were mended in the RTL of both revisions
(design review V1 to V5, commits 769c33f to 0938f50). This record covers the area that the
mends cost, the second form of the age fix that this led to (4798348, f43c457), and the
layout of both revisions from that RTL by ``make signoff`` from a clean clone with an empty
build folder, with two flows of 7 threads.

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
ended in time for a sign-off; final has no routed database from this build.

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
     - stopped in round 5: the first route repair took 598 violations to 0 (76 nets, 42 on new global routes), setup -2.497 ns after it, then -1.242, -1.242, -1.239 and -1.243 ns before rounds 2 to 5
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

Not run: the final revision's repair stage to its end, its hand-off views and its sign-off.

