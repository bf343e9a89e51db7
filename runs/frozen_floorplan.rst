Final revision from the base's floorplan
========================================

Before commit 3a98d8a each revision ran the floorplan scripts on its own, so the final
revision's outline, pins, macros and grid matched the base's only as long as both runs
gave the same result. From that commit the final revision reads the base's floorplan DEF,
and the frame comparison of commit 6ed4b0c holds the two databases together. Both revisions
were built from an empty build folder with the flow as committed in 0a24df7, three threads
each::

   make floorplan VARIANT=final FLOW_CORES=3
   make ci-place VARIANT=base FLOW_CORES=3
   make ci-place VARIANT=final FLOW_CORES=3
   make ci-check VARIANT=base FLOW_CORES=3
   make ci-check VARIANT=final FLOW_CORES=3
   make compare-frame-selftest FLOW_CORES=3

The first command synthesized the final revision, then the base revision, floorplanned the
base, wrote its floorplan DEF and floorplanned the final revision from it, in 2 min 34 s.
The final revision's floorplan stage printed::

   [INFO ODB-0252]     Updated 819 pins.
   [INFO ODB-0253]     Updated 10 components.
   [INFO ODB-0132]     Created 2 special nets and 30 connections.
   frozen: 10 macros, 670 rows, 15 blockages, 867 pin shapes and 51469 supply shapes as in .../base/2_floorplan.odb
   floorplan: 5839 flops replaced by scan flops

The same hook, sourced in a scratch session on a copy of the DEF with the soft blockage at
the west mouth of channel A removed, stopped with
``[ERROR FLW-0032] frozen: 14 blockages read from the DEF, the base has 15``.

A dump of both ``2_floorplan.odb`` files, outside the project's scripts, listed the die and
core, 670 rows, 7 track grids, 15 blockages, 7 obstructions, 867 pin shapes with their status,
the 10 macros with their status, 8,272 special wires, 43,197 special vias, 14 generated vias
and 5 global connection rules, and found no difference between the revisions.

Placement took 213 s (base) and 236 s (final). Touching the base's DEF and running
``make floorplan VARIANT=final`` again floorplanned the final revision anew in 32 s, and a
second run did nothing. The final revision was then placed again with the same result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplanned on its own
     - From the base's DEF
   * - Final utilization over the L after placement
     - 53.1% (CI at e48ac3d, four threads)
     - 52.8% (three threads)
   * - Base utilization over the L after placement
     - 50.0% (same run)
     - 50.0%
   * - Floorplan check, same die, core, pins, macro placement and grid
     - pass
     - pass, 51,469 grid shapes in both
   * - ``make compare-frame``
     - pass on the routed databases of the runs record Second routed pass at f8fa89c
     - pass on the placed databases
   * - Sign-off ``frozen`` (pins, pin order, outline)
     - pass, 3 of 3 items, on the same routed databases
     - not run, no routed database yet

The placed final revision differs from the CI figure by 0.3 points. The run used three
threads where CI uses four, and the floorplan now comes from the DEF. Which of the two moved
the figure was not separated.

Frame comparison
----------------

On the placed databases ``make ci-check VARIANT=final`` printed::

   compare_frame: base has 10 macros, 7555 Metal5 and 50 TopMetal1 supply shapes and 20862 supply vias
   compare_frame: passed, the same macros and supply straps

``make compare-frame-selftest`` wrote a copy of the placed final database with its first macro
moved by one site and the westmost ``VDD`` TopMetal1 strap removed, and the comparison rejected
it with exit status 1::

   damage_frame: moved u_data.g_bank\[0\].u_check.macro from 648640 11340 to 649120 11340
   damage_frame: removed the VDD TopMetal1 strap 45680 11120 49680 1909120
   compare_frame: missing from the design: macro u_data.g_bank\[0\].u_check.macro RM_IHPSG13_1P_256x16_c2_bm_bist 648640 11340 MX
   compare_frame: missing from the design: shape VDD TopMetal1 45680 11120 49680 1909120
   compare_frame: not in the base: macro u_data.g_bank\[0\].u_check.macro RM_IHPSG13_1P_256x16_c2_bm_bist 649120 11340 MX
   compare_frame: FAIL 3 differences

Asked for a stage that was not built (``FRAME_STAGE=4_cts``), it failed with
``compare_frame: FAIL cannot read .../base/4_cts.odb``. On copies of the routed databases of
the second routed pass at f8fa89c, ``make compare-frame FRAME_STAGE=6_final`` passed in 5 s.

Sign-off frozen
---------------

With copies of the same two routed databases in the build folder::

   signoff run signoff/mirror_buffer.toml -D variant=final --only frozen --out build/signoff/frozen-final

gave ``PASS frozen 3 of 3 items passed, 61 s`` (pins, pin order and outline, 0 changes each)
and the figures cells_added 48,363, cells_removed 42,349, cells_resized 3,883,
cells_moved 15,433 and nets_rerouted 101,542, which count the two revisions' own logic and
routing and are not held to any bound.

Not run
-------

The tree, routing and GDS of the revisions built from the base's DEF were not run, so neither
``make signoff`` nor the frame comparison and the frozen check on their routed databases have
run. ``scripts/ci.sh`` was not run as a whole, because its bench and its two placements take
more threads than this run had. Its new placement order was run as the separate commands
above.
