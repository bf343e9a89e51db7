Third floorplan trial
=====================

The second routed pass at f8fa89c left most of the base's 1,440 router violations in one
240 um tile of the spine beside the top bank row, where bank 3's read data climbed from
channel B to the decoder strip beside the reads of the three lower banks. Its setup at
sign-off was -2.7 ns, with the placed design at -0.03 ns after the tree, and the repairs
after placement took cell area to 53.3% of the L on base and 56.8% on final. These trials
changed the floorplan, the placement and the tree, and were judged after the tree and at
global route on base, with the final revision run alongside where it says so. None was
routed in detail.

Common to trials A to D (commits 636a0c0 to 985db97):

* Row 3 faces the decoder strip (MX, pins up), channel B is 70 um and serves row 2 alone, and
  the strip is 294 um tall.
* Tie cells whose pins lie within one 30 um square share one tie, up to eight pins each.
  ``ties: 3614 tie cells merged into neighbours`` on base, 5,012 ties to 1,398.
* Every tree buffer is sg13g2_buf_8, where the builder had taken sg13g2_buf_16.
* The port buffers are marked do-not-touch after placement (``place: 796 port buffers kept
  from removal``), so that no repair removes them.

Trials
------

A (af30d95) also kept logic out of the spine beside the four rows with soft blockages, and
held the registers loaded by the snoop's cycle-3 compare and the tag rewrite (185 flops) in
rows under the lower tag macro through global placement. After the tree, setup read -5.932 ns
on 1,440 endpoints, and the repair stalled at -2.596 ns after 1,300 iterations, so the run was
stopped. The worst path ran from bank capture flops through the bank unscramble, whose cells
the placer had put west of the stack beside rows 1 and 2::

   u_data.captured_data[56]$_DFF_P_/Q    0.92
   _59130_/Y (949,1066)                  2.78
   _59298_/B (613,321)                   4.64
   _59304_/Y (615,431)                   6.86
   ...
   u_snoop.data_uncorrectable_words[1]$_DFF_P_/D  12.52

The unscramble needs the data of all four banks, and the spine is the only place between the
channels and the strip, so the spine stays open to logic.

B (9d5bf9b) is A without the spine blockages, with the placement wire model fitted to the
routed base (runs record Wire model at f8fa89c). After the tree, -2.511 ns before and
-0.780 ns after repair (972 endpoints). Global route overflowed 560 gcells, 250 of them over
the tag macros, where the held registers' nets went round the lower tag macro's end. Setup at
global route was -2.882 ns before and -0.803 ns after the repair of the worst tenth. The held
registers were given up.

C (985db97) is B without the held registers, with the tree's leaf buffers moved next to their
registers after the tree (runs record Clock slew, snoop response gate and synthesized cells at
f8fa89c). After the tree, -2.344 ns before and -0.918 ns after repair (726 endpoints). Global
route with ten congestion iterations overflowed 233 gcells, all over data macro B3: bank 2's
captured data went straight over row 3 to the strip instead of round through the spine::

   16 net:u_data.captured_data\[180\]
   16 net:u_data.captured_data\[185\]
   16 net:clknet_3_7_0_u_data.capture_clk

The same tree database routed with 30 iterations ended with no overflow after 13 of them, in
45 s (``flow/congestion.tcl``, three threads). Setup at global route was -3.472 ns before and
-2.560 ns after repair. The final revision read -3.735 ns before and -2.199 ns after the repair
after the tree.

D is C with a placement density of 0.62 instead of 0.50. The placed cells then gather nearer
their nets' other ends in the sparse L, where at 0.50 they were spread over about 80% of the
free area. After the tree, setup read -3.104 ns before and -0.015 ns after repair (4
endpoints, all on ``scan_en``, which the flow leaves free). Global route with ten iterations
overflowed 1,025 gcells, 345 of them over rows 1 and 2 and the rest in the neck and the strip.
Setup at global route was -4.327 ns before and -0.718 ns after repair (1,127 endpoints).

Figures
-------

All on base, slow_1p08V_125C, with the fitted wire model from trial B on. Cell area is read
from the database after the tree (``4_cts.odb``) or after global route (``5_1_grt.odb``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after tree, ns
     - Overflow, 10 / 30 iterations
     - Setup at global route, ns (before / after repair)
     - Cell area, um2
   * - f8fa89c (platform wire model)
     - -0.034
     - 75 / -
     - -2.224 / -0.830
     - 872,458 (tree), 886,948 (routed)
   * - B
     - -0.780
     - 560 / -
     - -2.882 / -0.803
     - 860,831 (tree), 877,562 (global route)
   * - C
     - -0.918
     - 233 / 0
     - -3.472 / -2.560
     - -
   * - D
     - -0.015
     - 1,025 / 304
     - -4.327 / -0.718
     - 849,342 (tree)

Area after the tree, trial B against f8fa89c: the tree fell from 69,829 to 37,567 um2 and the
ties from 36,375 to 10,146, but the repair buffers rose from 92,184 to 139,388, because the
fitted wire model gives the repair the delays that the routes will have.

D's tree database routed with 30 iterations still overflowed 304 gcells after 11.5 minutes,
191 of them over the bank rows, 34 in the neck and 24 in the spine::

   Total         17424885        720605            4.14%             3 /  4 / 304

The flow keeps C: bank 3 facing the strip, a density of 0.50 and 30 congestion iterations at
global route, which is the only one of these that passes global route with no overflow. D's
density is the direction for timing, once the overflow over the bank rows that it brings has a
cause and a fix.

Not run
-------

No trial was routed in detail, so the router's violations in the spine, the question that
bank 3's turn was meant to answer, are still open. The final revision was not taken to global
route in these trials. Global route of trials C and D with 30 iterations was run only as the
congestion check, without the repairs that the flow's stage runs.
For trial C at 30 iterations, the region summary that ``flow/congestion.tcl`` reads from the
congestion report counted 198 gcells outside the named regions, while the router's own table
ended at 0; the difference was not looked into.
