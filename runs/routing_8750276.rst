Fourth routed pass at 8750276
=============================

The base revision was started from synthesis toward GDS through the timing ECO with three
changes since the third pass, each found by reading that pass's reports: the snoop's cycle 6
ends in a new line register and the response moves to cycle 8 (RTL 23e3e57 and c199278), the
global route's cut in the logic arms stays clear of the macros and the notch, and a hard
placement blockage covers the gap between bank rows 1 and 2. Detailed routing was allowed up
to 20 passes instead of six, and the ECO's routes up to ten. The run used seven threads::

   make final VARIANT=base FLOW_CORES=7

The placement, tree, global route and detailed route ran at 6ef57da; 8750276 changes only the
ECO's own number of router passes. Detailed routing had not finished when the working day
ended (see Detailed routing below), so this pass has no routed database, no ECO and no
sign-off. The final revision started beside it with six threads from the base's floorplan,
reached detailed routing and was stopped there to leave the machine to the base, so its
figures stop at global route.

The global router's underflow
-----------------------------

The resource table of the third pass's global route counted far more Metal3 than the die has::

   Layer     Direction    Original      Derated      Resource Reduction (%)
   Metal2     Vertical       549344       1933926        -252.04%
   Metal3     Horizontal     704328      14474861       -1955.13%

with 214 warnings of the kind::

   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65535

Short global routes of the third pass's base tree database, with one region cut at a time,
located the cause. No cut gave no warning and a table of 551,836 Metal2 and 704,328 Metal3
tracks. A cut of 0.65 (Metal2) and 0.5 (Metal3) in a 200 um square of the west arm, or in the
whole west arm below the tag macros, gave none either. The west arm's full rectangle, which
covers part of the tag macros, gave 84 warnings and 5.9 million Metal3 tracks; the north-west
arm's rectangle up to the notch's edge at x = 960 gave 101 and 7.3 million, and the same
rectangle ending at x = 950 gave none. Where a macro or the notch has already taken a layer's
capacity, the cut subtracts from zero, and the router keeps 65,535 tracks in the gcell. The
same happens in a gcell that two cut regions share. The region adjustment of 1.0 over every
macro, added after the third pass to keep routes off the tag macros (3e90742), underflowed the
same way.

So the third pass's global route saw thousands of free Metal3 tracks over the tag macros and
along the notch, ran the tag compare's nets over the lower tag macro, and the detailed router
left 446 violations there. The cut now covers two rectangles, the west arm below the tag
macros and the north-west arm below them, each 10 um clear of every macro, of the notch and of
the other, and the cut over the macros is gone. The router then counts 320,511 Metal2 and
474,757 Metal3 tracks with no warning. The tag channel and the strips beside the tag macros are
left uncut.

The change was first routed on the third pass's base tree database, at commit dff4188 with
the RTL of 5e45af1 and six router passes:

.. list-table:: Base, third pass's tree database, slow_1p08V_125C
   :header-rows: 1

   * - Stage
     - Third pass (cut over the tag macros)
     - Cut clear of the macros
   * - Global route overflow
     - 0
     - 0
   * - Global route, before and after repair
     - -2.150 / -1.176 ns
     - -1.810 / -1.165 ns
   * - Router violations after passes 0 to 6
     - 38,680, 15,314, 13,868, 2,300, 1,476, 1,242, 1,206
     - 36,081, 16,173, 14,626, 1,559, 751, 698, 580
   * - Violations over the lower tag macro, in the spine tile 960 to 1200, 480 to 720 um
     - 448, 755
     - 0, 577
   * - Routed setup, extracted (ECO's first timing)
     - -1.908 ns, 1,179 endpoints
     - -1.888 ns, 1,819 endpoints

The remaining violations sat in one spine tile beside rows 2 and 3, mostly Metal2 shorts
(427 shorts and 153 spacing faults, 410 of them on Metal2). The ECO of that trial rerouted its
1,205 changed nets, and its own detailed route ended with 134 violations, so more passes still
removed violations; that is why this pass allowed up to 20. Its first antenna round reopened
11,588 violations at its first pass, and the trial was stopped there. The final revision's third-pass tree database routed globally
with the same change with no overflow (82 gcells before) and read -4.662 ns before and
-4.059 ns after repair, against -5.148 and -3.496 ns with the underflow, so the earlier figure
rested on tracks that did not exist.

The gap between rows 1 and 2
----------------------------

The third pass's capture clock reached bank 1's capture flops through
``clkbuf_3_4_0_u_data.capture_clk``, placed at (1678, 351) in the 10 um gap between rows 1 and
2. It drove seven leaves in channel A and channel B round the rows, 517 fF, and the leaf after
it read 668 ps of slew at typ, the clock-slew miss of that pass. No pin faces the gap, so a
hard blockage now keeps every cell out of it beside both columns (``flow/macros.tcl``); the
spine stays open.

The line register
-----------------

The third pass's sign-off failed setup by -1.768 ns on the snoop's cycle 6, from a bank
capture flop at (1710, 219) through a buffer at (1552, 673), the syndrome tree at (1100, 423)
and the merge at (1169, 850) to the response register beside (1410, 884), 8.29 ns of data path
(runs record Third routed pass at 5e45af1). Cycle 6 now ends in a line register, which loads
the response register in cycle 7, and the response is valid in cycle 8, the limit. The line
register and cycle 6 hold behind a stalled response, and ``snp_req_ready`` is low in every
cycle that begins with three snoops outstanding, so the channel still takes one snoop in four
cycles (``test=workload``: 250 snoops and 994 update beats per kcycle, uncontended latency 8
cycles, both revisions). The pipeline model has the line register and a bus that stalls for
any number of cycles (8,571,582 states in 243 s), and fails on a copy in which the line
register does not hold. The bench's check of the stall rule failed on a copy of the RTL whose
``snp_req_ready`` ignores the count of outstanding snoops (``snp_req_ready high with 3 snoops
outstanding`` in ``test=ordering`` and ``test=reset_both``). The register adds 274 flops on
base (5,623).

A first placement of the change, before the gap blockage, put the line register beside the
response register, both in the decoder strip (mean (1394, 887) against (1409, 921)), so the
decode still crossed from the bank channels to the strip in cycle 6. After the tree it read
-2.835 ns before repair, against -2.351 ns, but the repairs got further on it:

.. list-table:: Base, slow_1p08V_125C, fitted wire model
   :header-rows: 1

   * - Stage
     - RTL of 5e45af1, third pass's tree
     - Line register
     - Line register and gap blockage (this pass)
   * - After the tree, before and after repair
     - -2.351 / -0.414 ns
     - -2.835 / -0.357 ns
     - -1.995 / -0.727 ns
   * - Global route, before and after repair
     - -1.810 / -1.165 ns
     - -1.635 / -0.824 ns
     - -1.265 / -0.578 ns (47 endpoints)
   * - Global route overflow
     - 0
     - 0
     - 0

The worst endpoint after the repair at global route is now ``u_snoop.held_data``, the cycle-4
compare of the skid buffers along the west edge into the held data beside the strip. In the
first placement 256 of the tree's hold delay cells sat at the line register's scan inputs,
because the stitch interleaves it with the response register, which has a gated clock of its
own; this pass's tree added 206 hold delay cells in all.

Detailed routing
----------------

.. list-table:: Base, router violations after each pass
   :header-rows: 1

   * - Passes
     - Violations
     - Minutes per pass
   * - 0 to 2
     - 34,335, 15,317, 14,297
     - 8, 8, 9, on seven threads
   * - 3 to 7
     - 2,610, 1,535, 1,265, 1,085, 938
     - 12, 6, 7, 8, 4
   * - 8 to 11
     - 921, 823, 314, 259
     - 9, 12, 16, 18, on one thread
   * - 12, 13
     - 167, 144
     - 20, 30, on one thread

From the eighth pass on, the router's log shows CPU time equal to elapsed time: the violations
left sit in one stretch of the spine beside rows 2 and 3 (see The spine beside rows 2 and 3),
and the router works that stretch on one thread. The passes still removed violations, most in
the tenth, but each took longer than the one before, and the run was still in pass 14 when
the working day ended. Twenty passes do not fit a working day, so the flow now stops after
pass 11 (``DETAILED_ROUTE_END_ITERATION = 11``); the ECO's own routes stop after ten.

The final revision in this pass reached:

.. list-table:: Final, slow_1p08V_125C, fitted wire model
   :header-rows: 1

   * - Stage
     - Third pass
     - This pass
   * - After the tree, before and after repair
     - -5.334 / -4.346 ns
     - -3.241 / -1.507 ns (1,744 endpoints), hold met with 438 delay cells
   * - Global route overflow
     - 82
     - 0
   * - Global route, before and after repair
     - -5.148 / -3.496 ns (with the underflow)
     - -3.017 / -1.574 ns (1,952 endpoints); hold -0.376 ns left at a check macro's address pin
   * - Detailed routing
     - 1,870 violations after six passes
     - stopped after pass 2 (39,352, 17,185, 16,229)

Its worst paths after the repair at global route are the same cycle-4 compare into
``u_snoop.held_data``.

The spine beside rows 2 and 3
-----------------------------

The router's violations of the trial above all sat in the spine between rows 2 and 3 and the
strip. After this pass's global route, the spine beside row 3 (x 885 to 1125, y 547 to 666 um)
holds 1,027 cells at 53% density, 304 of them repair buffers and 93 flops of the combining
buffer's slots, and the spine beside row 2 holds 962 cells at 58%, 132 of them slot flops.
Beside rows 0 and 1 the density is 32%. The read data of banks 0 to 2 climb through the
same strip of the spine on Metal2 and Metal4, so their transit competes with the pin access of
a cell area placed densest exactly there. A soft blockage over the spine beside rows 2 and 3 (x 885 to 1125, y 359 to 666 um) was
judged on the same RTL and flow, placed anew. The decode and merge cells left the spine, and
timing fell back: -2.467 / -0.734 ns after the tree and -2.626 ns at global route before
repair, against -1.995 / -0.727 and -1.265 ns, with the worst path from
``u_snoop.hold_index`` into the held data. It is not kept. A limit on the density there,
rather than a ban, and a place for the combining buffer's slots in the west arm, as planned,
have not been tried.
