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
Router violations are the flow's counts. The build was still running at 16:57, when
this record was written, and it has no sign-off.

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
     - 295 antenna nets before the diodes, running at 16:57
   * - ECO closing rounds
     - -1.138 ns before closing round 1, -0.921 ns (447 endpoints) before closing round 2, hold +0.038 ns, 278 violations after closing round 1, running at 16:57
     - not reached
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
detailed routing so that the mended RTL has routed figures.

Not run: the repair stage, sign-off, the hand-off views, and the scan shift and four-state
runs of this build, which it had not reached when this record was written.
