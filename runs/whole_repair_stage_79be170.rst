Whole runs of the repair stage, and final's last misses
=======================================================

Base's signed-off database (sign-off at 47461a9) came from six runs of the ECO's repair stage,
each started from the last one's database. A make from an empty build folder runs the stage
once, from the closing rounds' database. These runs ran the stage that way, from base's
closing-rounds database of the eighth routed pass (placement of 6d0d8be, closing rounds of
25ead7b; its router report holds 328 violations), to find what keeps one run from converging.
Each was stopped by hand before its end, so none of them has a sign-off. Setup is read by the
stage at slow_1p08V_125C on its own extraction.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Code
     - Threads
     - What happened
   * - fc0f5f3
     - 8
     - Route repair 1 (95 nets, 53 on new global routes) left no violation, setup -3.895 ns;
       after closing round 1 -0.761 ns. Closing round 2 left 10 Metal2 violations, all at a
       clock delay cell and its buffer that the legalizer had put at (1087.2, 699.3) and
       (1093.4, 699.3) um, in a free column of the spine's lanes north of bank 3, for two of
       the snoop's ``held_data`` registers: shorts with the vertical nets that climb the spine
       there. Route repairs 3 and 4 (36 and 14 nets on new global routes) left them; setup
       -1.026 ns before closing round 4. Stopped.
   * - d674421
     - 8
     - The same to closing round 2, which left 11 violations at the same place, 8 of them on
       the delay cell's net. Stopped.
   * - a2d15e8
     - 8
     - The closing rounds' clock cells are kept out of the lanes' box (flow/eco_common.tcl,
       ``clock_cells_out_of_lanes``): 1 cell moved in closing round 1, 19 in closing round 2
       (0.2 to 52.0 um), 6 in closing round 3. Closing round 2 was routed with 2 violations,
       its antenna round with 4, all at (1106.7 to 1109.2, 785.3 to 786.4) um on Metal2: three
       shorts of ``net29329`` with VDD and a spacing fault of ``net34229``, beside
       ``clkbuf_skew_eco38749``, which had been moved 10.5 um to the lanes' north side at
       (1110.7, 782.5) um. Route repair 3 (32 nets, the 30 crossing the violations among
       them, all on new global routes) left the same 4; setup -0.787 ns before closing round
       3. Stopped, to start the release build with the next change.
   * - c4ab6f9
     - 4
     - A cell that the stage added within 5 um of a violation, with at most 20 violations left,
       is moved at least 15 um off it and its nets get new global routes. Closing round 2 was
       routed with 1 violation (the short of ``net29329`` with VDD at (1107.3, 786.1) um),
       route repair 3 moved ``clkbuf_skew_eco38749`` 23.3 um off it and routed 16 nets on new
       global routes, and the short stayed; setup -0.828 ns and hold -0.134 ns before closing
       round 3. The short lies over the B2 pin of ``_59381_`` (an ``sg13g2_a22oi_1`` of the
       decoder at (1105.0, 786.2) um), which the stage had not changed. Stopped.
   * - 79be170
     - 4
     - A violation that the last route repair left where it was also moves any cell that it
       lies on, other than a port buffer, tie, tap or diode. On the database of the c4ab6f9
       run after its route repair 3 the rule moves ``_59381_`` and ``_59425_`` below it 22.7
       and 22.3 um (the procedure run by hand on that database and its reports, outside the
       flow). A run of the stage from that database (a second part, its start's cells counted
       as the stage's own): route repair 1 cleared the short without a move, setup -0.649 ns;
       closing round 1 left 3 violations; route repair 2 moved a hold delay cell 25.1 um and
       left 3, two Metal4 spacing faults and a Metal5 short between nets at (1160, 785) um, over
       which no cell move can help (cells move only off Metal1 and Metal2 faults since
       4893337); setup -0.365 ns and hold -0.257 ns before closing round 2. Route repairs 3
       and 4 (14 and 10 nets, the 7 crossing the faults among them, all on new global routes)
       left the same 3 faults, each route ending in under half a minute; setup -0.357 ns and
       hold +0.039 ns before closing round 3. Still running when this record was written: a
       net-to-net fault on Metal4 and Metal5 that new global routes keep is the next stall to
       read.

The cause is the same in every run: the spine's columns north of bank 3 carry every read and
write bit of the lower banks on Metal2, and a cell that an ECO round adds there, or a net whose
pin access the round's reroute gives up there, finds no Metal2 track. The router's own passes
stay in their guides, and new global routes do not see the pins' access.

Final's last hold miss and clock slew pin
-----------------------------------------

Final's whole sign-off at 47461a9 left one hold miss and one clock slew pin. Both were read on
that database:

- Hold: bank 0's ``A_DIN[34]`` from ``u_ring_bridge.inject_data_mask[34]``, -0.107 ns at
  fast_1p32V_m40C, with 2.73 ns of setup slack at slow. The remaining-miss delay cells of the
  closing rounds skipped macro pins, and the hold repair left it. They now take a macro's input
  as well (367978d). Run by hand on that database with an own extraction (slow capacitance x1.12,
  fast x0.88), outside the flow, the procedure gives bank 0's and bank 1's ``A_DIN[34]`` a delay cell each, which the
  legalizer puts in channel A at (1580.6, 136.1) and (1580.6, 211.7) um.
- Clock slew: ``u_buffer.g_group[0].g_slot[1].data_q[54]``, 158.1 ps at typ_1p20V_25C at
  sign-off. An own extraction of that database reads 269.6 ps at slow and 158.1 ps at typ (the
  typ figure equals sign-off's), over the stage's 0.20 ns at slow, which its leaf-buffer step
  checks only at its start. The closing rounds' clock delays and their arrival-bar repair
  changed that net later. The stage now checks again whenever a round changes nothing and
  routes the new leaf buffers in one more round (6f50e96).

Neither change has run on final's whole flow yet.

Final's utilization
-------------------

Utilization over the L (``scripts/check_floorplan.py``, cells and macros other than fill and
decap over 2.7648 mm2) by stage, on the eighth pass's databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Final
   * - Placement (3_place)
     - 51.3%
     - 54.2%
   * - Clock tree (4_cts)
     - 52.9%
     - 56.0%
   * - Detailed route (5_route)
     - 53.1%
     - 56.6%
   * - After the repair stage (6_final)
     - 53.6%
     - 58.3%

At placement final's cells take 913,570 um2: 399,703 in registers, 357,754 in logic and
148,848 in the placement's repair buffers (base 367,708, 322,796 and 135,176). At 55% the
cells may take about 935,700 um2 next to the macros, and final's signed-off database has
1,026,174. Final is 4.5% larger than base before any repair, and the tree, the route and the
ECO add about as much again as on base (4.1% against 2.3% of the L). A trial of the resizer's
power recovery on final's tree database (placement wire model, all paths) resized 769 cells
for 0.5% of the cell area and took total negative slack from -768 to -3,685 ns, so it was not
taken into the flow.

Release build
-------------

A release build of both revisions was started from a clean clone of c4ab6f9 with an empty
build folder (``make signoff``, two flows of 7 threads); it had not ended when this record was
written. The commits after it (79be170, 4893337) change only the repair stage among the flow's
inputs, and the build's clone was brought to them before that build reached the repair stage,
so every stage it runs has the inputs of the later commit.
