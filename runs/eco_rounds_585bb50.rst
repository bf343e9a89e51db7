Timing ECO in rounds on base B
==============================

The fifth routed pass left base B (placement to detailed routing by the flow of a95cf94, the
held data moved onto their drivers) at -0.776 ns routed (282 endpoints), and its ECO with
setup repair took it to -3.136 ns. This record follows the ECO on that same routed database
(``5_route.odb``) through seven trials. Trials 1 to 6 each ran on a copy in a build folder of its own, with
``make -f mk/flow.mk eco VARIANT=base FLOW_WORK=...``, and trial 7 continued trial 6's database.
The last databases were timed by sign-off's slack, clocks and electrical groups.

Why rerouted nets grew
----------------------

The routed database's worst paths run through weak gates that drive long wires: an
``sg13g2_a22oi_1`` into bank 3's check write data (0.144 pF, 1.50 ns), ``sg13g2_xnor2_1``
stages of the syndrome tree (0.066 to 0.085 pF, 0.76 to 0.94 ns), and bank capture flops
driving 0.16 to 0.18 pF. Many of these gates exist only in the smallest size in the kit's
library (``nand4``, ``a22oi``, ``o21ai``, ``xnor2``, ``nand3``).

Trial 1 repaired setup by sizing and pin swaps only (170 cells resized), added 122 hold
delay cells and rerouted the 865 changed nets from new global routes. The route was clean, but
setup went to -3.707 ns. Comparing the extracted capacitance of every net before and after
(SPEF, slow corner) showed 174 nets grown by more than 20 fF, 27 pF in all; bank 2's capture
flops' outputs ``u_data.captured_data[129..159]`` gained about 0.4 pF each::

   0.4454 0.1090 0.5543 u_data\.captured_data\[130\]
   0.4403 0.1892 0.6296 u_data\.captured_data\[138\]
   0.4078 0.3123 0.7201 u_data\.captured_data\[154\]

A net rerouted afresh has only the tracks that the wires left in place do not use, and in the
spine those are few, so bank 2's data went round. Trial 2, with buffering allowed, read
-3.186 ns after its first route, and its second round stopped with RSZ-0074, because the
global route had become the parasitics source; each round now estimates from placement again
before it reads the extraction.

Keeping the old global routes
-----------------------------

The routed database holds every net's global route guides. From trial 3 on, a net that existed
before a round keeps its old guides after the round's global route, with a guide bridge from
its nearest old guide to each pin that they do not reach (``restore_guides`` in
``flow/eco.tcl``). New nets, and clock nets, are routed afresh.

Trial 3 (sizing only, ``repair_design`` still run) kept 728 nets on their old routes: only 5
nets grew by more than 20 fF (0.14 pF in all), and setup after its first round was -1.617 ns
with TNS -32.7 ns (173 endpoints), against -57.2 ns before. The one outlier was bank 2's
``A_DIN[43]``: a buffer that ``repair_design`` put in the middle of the net split it, and the
far part, a new net, was routed afresh (0.48 pF, 1.57 ns slew). Trial 4, with buffering in the
setup repair, read -3.190 ns: a rebuffer cell of the repair (``sg13g2_buf_1``) drove a new net
of 0.55 pF from ``u_data.captured_data[158]``. Every repair that splits a net along its
length has the same flaw, so the ECO no longer runs ``repair_design`` or buffers in its setup
repair.

Buffers beside drivers
----------------------

Trial 6 drives every net over a slew or capacitance limit, and every wire on a failing path
whose driver slews slower than 0.5 ns, from an ``sg13g2_buf_8`` placed beside the driver. The
net keeps its loads, its name and its old route, and only the short net from the driver to the
buffer is new. Setup is then repaired by sizing and pin swaps, and hold by delay cells.
A register left on a branch clock net more than 100 um from its branch buffer gets a leaf
buffer of its own (three on base: ``u_data.captured_data[95]`` at 472 um, ``[131]`` at 311 um
and ``u_data.captured_check[22]`` at 307 um).

.. list-table:: Base B, the ECO's own figures on extracted wires, slow_1p08V_125C
   :header-rows: 1

   * - Trial
     - Repair in round 1
     - Nets rerouted, kept on their old route
     - After round 1: setup, endpoints
     - Router violations after round 1
   * - Before the ECO
     - -
     - -
     - -0.776 ns, 282 (TNS -57.2 ns)
     - -
   * - 1, fresh global routes
     - sizing, repair_design, hold
     - 865, none
     - -3.707 ns, 565
     - 0 (15 minutes)
   * - 2, fresh global routes
     - buffering and sizing, repair_design, hold
     - 941, none
     - -3.186 ns, 695
     - 0 (15 minutes)
   * - 3, old routes kept, ten passes
     - buffers on nets over a limit, repair_design, sizing, hold
     - 922, 728
     - -1.617 ns, 173 (TNS -32.7 ns)
     - 541 (91 minutes)
   * - 4, old routes kept, ten passes
     - buffers on nets over a limit, repair_design, buffering and sizing, hold
     - 1,013, 688
     - -3.190 ns, 375
     - 240 (62 minutes)
   * - 5, as trial 3 with five passes
     - buffers on nets over a limit, repair_design, sizing, hold
     - 922, 728
     - -1.618 ns, 171
     - 703 (28 minutes)
   * - 6, old routes kept, five passes
     - buffers on nets over a limit and on slow wires, sizing, hold
     - 999, 583
     - -0.426 ns, 33 (TNS -3.8 ns)
     - 800 (25 minutes)

Trial 6 used the flow of 585bb50 with ``ECO_ROUTE_END_ITERATION`` and
``ECO_CLEANUP_END_ITERATION`` at 5 on make's command line, on seven threads. Its first round
put 44 buffers on nets over a limit and 216 on slow wires, resized 46 cells, and added 139 hold
delay cells and the three leaf buffers, 402 cells in all (counted by name against the routed
database). Its three rounds:

.. list-table:: Trial 6 by round, the ECO's own figures
   :header-rows: 1

   * - Round
     - Cells added, resized; nets rerouted
     - Setup after the round's route
     - Hold
     - Slew, capacitance pins
     - Router violations
     - Minutes
   * - 1
     - 402, 46; 999
     - -0.426 ns, 33 endpoints
     - +0.050 ns
     - 9, 0
     - 800
     - 25
   * - 2
     - 10, 10; 82
     - -0.319 ns, 24 endpoints
     - +0.051 ns
     - 10, 0
     - 1,540
     - 20
   * - 3
     - 3, 1; 35
     - see sign-off below
     - see below
     - see below
     - 2,276
     - 18

Each round's five detailed-route passes started from the violations that the last round left,
and ended with more: 1,591 of round 3's 2,276 sit in one 120 um tile at the north-west corner of
bank 3 (x 1080 to 1200 um, y 600 to 720 um) and 588 in the tile west of it, the stretch where
the main route also left its last violations. The kept global routes hold the rerouted nets in
that corridor, where five passes do not clear them. The first antenna round's route then rose to
3,145 violations after three passes, and the run was stopped there, so no fill, cleanup or
whole sign-off followed.

Sign-off of the rounds
----------------------

The database after the three rounds (``5_4_eco_route.odb``) was timed by sign-off on its own
extraction, with the slack, clocks and electrical groups only::

   signoff run signoff/mirror_buffer.toml -D variant=base --only slack,clocks,electrical -j 3

.. list-table:: Base B, sign-off
   :header-rows: 1

   * - Check
     - Base A, fifth pass, whole sign-off
     - Base B after three ECO rounds, three groups
   * - Setup at slow_1p08V_125C
     - -1.478 ns, 852 endpoints
     - -0.168 ns, 27 endpoints (1.579 ns in all), ``u_data.captured_data[120]`` to
       ``u_snoop.line_data[218]``
   * - Hold
     - +0.025 ns
     - +0.051 ns
   * - Slew, capacitance pins at slow_1p08V_125C
     - 21, 13
     - 10, 1 (worst 0.980 ns at bank 2's ``A_DIN[50]``; 64.72 fF at a tag macro's
       ``A_DOUT[62]`` against 64)
   * - Clock slew at typ_1p20V_25C
     - 303.7 ps, 1 pin
     - 142.4 ps at ``u_data.captured_data[158]``, none over
   * - Port skew, clk at slow_1p08V_125C
     - 0.505 ns
     - 0.254 ns
   * - Utilization after routing (own check)
     - 53.2% (from sign-off's areas)
     - 53.2%, ``scripts/check_floorplan.py`` on the same database

The clock check passed every item, and failed only because signoff/pending still held a row
for it; with that row narrowed to the final revision, the same check passed (16 of 16 items). The slew pins left are bank 2's write data and read enable, driven by a buffer beside
their driver in the strip over 0.38 pF of routed wire round the spine: the wire itself is too
long for any driver at its start, and a repeater in its middle would split the net, whose far
part would be routed afresh. Routing, DRC, LVS and antenna were not judged on this database,
whose router violations are open.

The spine corner after the rounds
---------------------------------

Trial 7 took the rounds' database through the ECO's cleanup step alone (``drc_cleanup`` with
five detailed-route passes a round, six threads), which takes the wires off every net named in
the router's last report and routes those nets afresh::

   drc_cleanup: round 1, 2276 violations, 331 nets rerouted
   drc_cleanup: round 2, 9 to 9 violations

Sign-off's slack and electrical groups on the result then read setup -3.063 ns (519 endpoints,
``u_data.captured_data[125]`` to ``u_snoop.line_data[180]``), hold -0.337 ns at
fast_1p32V_m40C (19 endpoints, a combining-buffer flop into a capture flop's scan input), 80
slew pins (2.41 ns at bank 2's ``A_DIN[46]``) and 19 capacitance pins (646 fF on a repair
buffer). The corner cannot hold those 331 nets on short routes: kept on their old routes they
leave router violations, and routed afresh they go round and lose the timing. Its antenna and
fill steps were stopped. This is C1 of the design review, and the ECO cannot remove it.

Floorplan check after routing
-----------------------------

``scripts/check_floorplan.py`` had stopped on every routed database, because this OpenROAD's
``dbWire`` has no ``getShapes``. It now reads each signal net's layers with a wire decoder (11 s
for base). On base B's earlier ECO database it passed every check (53.1%), and on a copy with
one wire of ``u_data.captured_data[130]`` drawn on TopMetal1 it failed ("no signal wire above
Metal5") with exit status 1.

The final revision
------------------

The final revision was placed and its tree built by the flow of a475f6b (six threads), and its
repair at global route stayed at -2.493 ns (2,497 endpoints) for 1,680 iterations, so that run
was stopped. After the tree the worst path (placement parasitics) went from
``u_snoop.entry_class[0]`` through a chain of 36 single-load ``rebuffer`` cells (3.3 to 7.2 ns)
into ``u_snoop.line_data[255]``. The tree database holds chains of 28, 24, 16 and 10 such cells
(base's has one of 19). Removing every chain of three or more took that database from -1.90
to -1.46 ns; a setup repair after it built 140 chained cells again and ended at -1.229 ns. The
worst path is then a compare from the snoop's ``hold_owner`` at (471, 790) um to gates at the
update ports' edge (x = 94 to 108 um, y = 710 to 1170 um) and back to ``u_snoop.held_data[232]``
at (1279, 790) um, with an ``sg13g2_nand4_1`` that drives 0.3 pF (1.85 ns). The chain removal is
not in the flow yet.

What was not run
----------------

No whole sign-off, scan-shift or four-state run was made on a database of this record, and
base A's recorded sign-off stays the base column of the README. The final revision was not
routed. Trials 2, 4 and 5 were stopped after their first or second round, trial 3 after its
first, and trial 6 in its first antenna round.
