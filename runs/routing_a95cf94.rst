Fifth routed pass at a95cf94
============================

This pass routed the line-register RTL of the fourth pass to the end, with two changes found by
reading the fourth pass's reports: the timing ECO now ends with cleanup rounds that reroute
the nets of the detailed router's last violations from new global routes (56a3ca6), and the
snoop's held data are moved onto the cells that drive them after global placement (a95cf94).
Three builds ran side by side, each with a fixed number of threads:

.. list-table::
   :header-rows: 1

   * - Build
     - Placement to detailed routing
     - ECO
     - Threads
   * - Base A, held data where the placer put them
     - 5dd384e
     - 56a3ca6
     - 7
   * - Base B, held data moved
     - a95cf94
     - a95cf94
     - 8
   * - Final
     - 5dd384e
     - 56a3ca6
     - 6

The builds were started with ``make final handoff VARIANT=... FLOW_CORES=...``. Base A and the
final revision began together at 05:13 UTC from the same floorplan; base B began at 05:42 and
was routed from 06:27, after its global route had been judged. 5dd384e and 56a3ca6 differ only
in the ECO, so A's and the final's placement, tree and routing are those of 5dd384e, and their
ECO that of 56a3ca6. 56a3ca6 and a95cf94 differ only in the placement step that moves the held
data.

The router's last violations
----------------------------

The detailed router's own passes rip up and reroute inside the global route's guides, so a net
whose guide runs through a crowded stretch meets the same neighbours there pass after pass. In
the fourth pass, passes 8 to 13 worked the same stretch of the spine on one thread, 9 to 30
minutes each, and went from 921 to 144 violations. A cleanup round takes the wires off every
signal net named in the router's last report, routes those nets globally again around the wires
that stay, and routes them in detail (``flow/drc_cleanup.tcl``). It was first run on the
fourth pass's ECO database (``5_4_eco_route.odb`` of the trial with the global route's cut
clear of the macros, at dff4188), on two threads::

   drc_cleanup: round 1, 134 violations, 53 nets rerouted
   Number of violations = 1508, 99, 89, 14, 10, 10, 0   (passes 0 to 6)
   drc_cleanup: round 1, 134 to 0 violations
   cleanup test: 24.6 min

The ECO now ends with up to four such rounds (``ECO_CLEANUP_ROUNDS``), after its antenna rounds
and before fill, and stops when none is left or a round removes none.

The spine corner
----------------

In the fourth pass's report after pass 10, 262 of the 314 violations lay in a 60 x 35 um window
at the north-west corner of bank 3's data macro, where the spine meets the decoder strip (x
1090 to 1150 um, y 655 to 700 um), 131 of them within 3 um of the macro's pin edge at y =
666.5 um. The nets named there are bank 2's capture flops' outputs
(``u_data.captured_data[150..224]``) climbing the spine to the strip, the repair buffers on
them, and bank 3's first pins. Global route, per 7.2 um gcell of that corner, ran 33 to 36 nets
on Metal2, 29 to 32 on Metal3 and 25 to 27 on Metal4 through the spine's east column, against
20 to 28 in the rest of the spine. A cut of 0.3 on Metal2 and Metal3 in two rectangles at the
corner, kept clear of the macro, lowered those counts by a third but made the global router
run its overflow iterations and added 140 mm (2.3%) of wire, so it was not kept.

The held data
-------------

The fourth pass's worst path at global route ran from an update port's skid buffer
(``g_port[2].u_port.slot_dw[2]`` at (81, 930) um) through the port's compare near (150, 1160),
the merge of the four ports at (344, 722), a buffer at (753, 835) and the merge with the
combining buffer at (1045, 835), to ``u_snoop.held_data[99]`` at (1331, 869). The held data are
read only by the line register at the end of cycle 6, and that path had 4.3 ns to spare
(placement parasitics of the fourth pass's global-route database). After global placement
each held flop is now moved onto the cell that drives its data input, 231 um on average, and
legalization places it beside that cell.

.. list-table:: Base, slow_1p08V_125C, fitted wire model
   :header-rows: 1

   * - Stage
     - A, held data where the placer put them
     - B, held data moved
   * - After the tree, before and after repair
     - -1.988 / -0.769 ns (4 endpoints); 278 hold delay cells
     - -1.869 / -0.485 ns (2 endpoints); 175 hold delay cells
   * - Global route overflow
     - 0
     - 0
   * - Global route, before and after repair
     - -1.457 / -0.572 ns (76 endpoints, ``u_snoop.held_data[99]``); 166 hold cells
     - -1.293 / -0.216 ns (8 endpoints, ``u_entries.valid[115]``); 31 hold cells

B is within 5% of the period (0.365 ns) at global route after repair, the first base to be so
since the line register.

Detailed routing
----------------

.. list-table:: Router violations after each pass (flow's count), and minutes per pass
   :header-rows: 1

   * - Build
     - Passes 0 to 5
     - Passes 6 to 11
     - Minutes, passes 0 to 11
   * - Base A
     - 33,243, 15,091, 13,770, 2,337, 1,244, 1,140
     - 971, 935, 885, 707, 359, 311
     - 12, 10, 9, 8, 7, 8, 5, 6, 9, 15, 26, 34 (150 in all)
   * - Base B
     - 35,358, 15,799, 14,532, 2,962, 2,166, 1,848
     - 1,787, 1,585, 1,471, 1,107, 616, 395
     - 7, 7, 8, 8, 7, 8, 6, 6, 11, 19, 16, 24 (128 in all)
   * - Final
     - 41,846, 17,781, 16,330, 2,769, 1,628, 1,314
     - 1,230, 1,182, 998, 951, 687, 346
     - not read

As in the fourth pass, the last violations of both bases sat in the spine tile beside row 3 and
under the corner of bank 3 (x 960 to 1200 um, y 600 to 720 um): after pass 5, 1,088 of A's 1,140
and 1,797 of B's 1,848. Base A's pass 11 ran on one thread for 34 minutes. A lower
number of passes would have left more to the ECO, which removed them anyway (below); that is not
yet changed.

The timing ECO
--------------

.. list-table:: Base, the ECO's own figures on extracted wires, slow_1p08V_125C
   :header-rows: 1

   * - Step
     - Base A
     - Base B
   * - Routed, before the ECO: setup, hold
     - -0.782 ns (217 endpoints), -0.054 ns (28)
     - -0.776 ns (282 endpoints), -0.096 ns (8)
   * - Routed: slew, capacitance pins, antenna nets
     - 28, 18, 369
     - 25, 24, 362
   * - Repair: cells added, resized, removed; nets rerouted
     - 378, 219, 24; 1,412
     - 256, 132, 11; 941
   * - Router violations after the ECO's own route
     - 1
     - 0
   * - Antenna rounds
     - 371 to 5 to 0 nets (13 and 4 minutes)
     - 368 to 7 to 3 to 0 nets (7, 4 and 4 minutes)
   * - Cleanup
     - one round, 1 violation to 1 (4 minutes)
     - none needed
   * - After the ECO: setup, hold
     - -1.478 ns (854 endpoints), +0.025 ns
     - -3.136 ns (660 endpoints), -0.010 ns (1)
   * - After the ECO: slew, capacitance pins, antenna nets
     - 22, 13, 0
     - 69, 33, 0
   * - ECO run time
     - 37 minutes on seven threads
     - 28 minutes on eight threads

The ECO's own route, which rips up every net that the repair touched, took both bases from 311
and 395 violations to 1 and 0: the hot stretch's nets were among the rerouted ones. The
cleanup round was therefore hardly needed on this pass; its one net on A, a Metal2 short to a
VSS via at (1082.4, 684.0) um, came back the same, since rerouting that net alone does not move
the pin that it must reach. The signoff routing, DRC and LVS checks pass on A all the same
(below).

Setup after the ECO was worse than before it on both. On A the worst path after the ECO runs
from ``u_data.captured_data[137]``, whose output net carries 0.56 pF (1.75 ns slew) after the
reroute, through the decoder to ``u_snoop.line_poison[0]``: the same logic as the worst path
before the ECO, whose capture flop drove 0.25 pF. On B the worst path ends at bank 2's
``A_DIN[43]``: the write data's encoder sits in the strip above bank 3 at (1278, 696) um, a
repair buffer of the ECO at (1155, 816) um takes the net back west before it goes down the spine
to channel B, and the last buffer drives 0.63 pF (2.19 ns slew). The setup repair timed the
routed wires, then the nets it changed were routed again from new global routes, around every
wire that stayed, on longer paths than it had timed, and nothing repaired them afterwards.

Two follow-ups were started and had not finished when this record was written: a second ECO
on A's ECO database, and the ECO of B without its setup repair (``ECO_SETUP_REPAIR = 0``,
the switch that 502c345 adds and keeps at 1, eight threads), which rerouted 260 nets instead
of 941. The second
ECO on A first buffered 194 update ports, because it took the antenna diodes on the port nets
for logic; the port check now passes over diodes (7bf3384). B without setup repair still had
388 violations at pass 8 of the ECO's own route, since it rerouted too few nets to clear the
hot stretch of its main route (395), so its cleanup rounds would have to do that work.

The final revision
------------------

The final revision was routed with A's flow. Its worst path after the repair at global route
is a cycle-6 path from a bank 1 check bit's capture flop at (735, 223) um through the syndrome
tree placed in the strip at x = 1238 to 1776 um, back west to logic at (612 to 623, 454 to 798)
um beside the C column, and to ``u_snoop.line_poison[2]`` at (902, 915) um: the poison logic sits
near the held valid and missing flags, which are placed by the update ports' merge, far from
the decoders (placement parasitics of its tree database).

.. list-table:: Final, slow_1p08V_125C
   :header-rows: 1

   * - Stage
     - Figure
   * - After the tree, before and after repair
     - -3.257 / -1.584 ns (1,792 endpoints), 369 hold delay cells
   * - Global route overflow
     - 0
   * - Global route, before and after repair
     - -3.625 / -2.336 ns (2,256 endpoints, ``u_snoop.line_poison[2]``); hold -0.548 ns left at
       a capture flop's scan input; the stage took 45 minutes
   * - Router violations after pass 11
     - 346
   * - Routed, before the ECO
     - setup -3.560 ns (2,692 endpoints), hold -0.322 ns (2), 87 slew and 24 capacitance pins,
       366 antenna nets
   * - ECO, as far as it had run
     - 176 cells added, 116 resized, 12 removed, 758 nets rerouted; 374 antenna nets after its
       own route (14 minutes)

Sign-off of base A
------------------

Base A's ECO database was signed off whole, first without and then with ``--record``, after its
hand-off views were copied into views/base, with signoff/pending narrowed to what is still open::

   signoff run signoff/mirror_buffer.toml -D variant=base -j 5 --record --out build/signoff/record-base

The recorded run ended::

   SIGNOFF OPEN mirror_buffer-base (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: lock, frozen, levels, faults, record

in 36 minutes on five threads. Routing (0 router violations), DRC (0), LVS, antenna, hold (+0.025 ns at fast_1p32V_m40C,
+0.171 ns at slow), IR drop (0.93 mV, 0.077%) and the rest pass. Open: setup -1.478 ns at
slow_1p08V_125C (852 of 11,947 endpoints, 632.8 ns in all, from ``u_data.captured_data[137]``
to ``u_snoop.line_poison[0]``), slew 21 and capacitance 13 pins at slow (worst 0.930 ns at bank
3's ``A_REN``, 351 fF at ``u_arbiter.hold_data[15]``), and clock slew at typ_1p20V_25C on one pin
(303.7 ps at ``u_data.captured_data[95]``). The capture tree's third-level buffer
``clkbuf_3_4_0_u_data.capture_clk`` sits in channel B at (1697, 484) um and drives five leaf
buffers in channel A and that one flop directly, over 0.25 pF of wire round the bank rows; the
tree's leaf-buffer move (``flow/clock_leaves.tcl``) passes over nets that drive buffers as well
as registers. Cells cover 884,881 um2, with the macros 53.2% of the L. Power at typ with the
workload's activity is 65.3 mW.

``make scan-sim four-state VARIANT=base STAGE=final`` on base A's netlist: all eight chains
shift (736 x 5, 737, 731 and 475 flops), and the four-state run read no unknown control output
in 1,000 cycles after reset.
