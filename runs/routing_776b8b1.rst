Routing of both revisions at 776b8b1
====================================

Both revisions were taken from synthesis through the clock trees, global routing and a
time-boxed detailed routing on four to five threads each, with the RTL of commit 776b8b1 (the
scrubber's check of all four tag ways included). This is the first routed pass of the block.
Its aim was a routed database, a GDS and a whole sign-off run of each revision, dirty or not,
and a measure of where the flow spends its time.

Placement
---------

``make place-timing`` and ``make global-route`` on the placements of 776b8b1 (three threads):

.. list-table::
   :header-rows: 1

   * - Revision
     - WNS placed
     - WNS after one repair pass
     - Overflow
     - Utilization over the L
   * - base
     - -1.565 ns
     - 0.000 ns
     - 7
     - 49.8%
   * - final
     - -1.554 ns
     - -0.083 ns
     - 784
     - 53.0%

Clock trees
-----------

The tree stage (``make cts``, ``flow/cts.tcl`` after the tree) built both trees with clusters of
at most 8 sinks and repaired setup and hold at both corners. The setup repair's last line
and the hold repair's count, base and then final::

   final |       2 |     259 |      195 |      0 |   152 |    +0.2% |   -0.287 |      -21.9 |       -0.4 |      2 | u_counters.events_q\[0\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 250 hold buffers.
   final |      11 |     393 |      171 |      0 |   159 |    +0.2% |   -0.435 |       -3.4 |       -0.8 |     11 | g_port\[0\].u_port.head_bank\[0\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 94 hold buffers.

Global routing
--------------

Three settings of the flow's global-route stage were stopped and changed:

.. list-table::
   :header-rows: 1

   * - Setting
     - What happened
   * - The flow's repair after global routing (repair_design, then repair_timing, each
       followed by an incremental global route)
     - The incremental route after repair_design (185 buffers) ran for over 40 minutes
       without output on the base revision, rerunning 30 congestion iterations over the
       residual overflow. Stopped. The repair is now left to the tree stage and to the ECO
       stage on the routed block (``SKIP_INCREMENTAL_REPAIR``).
   * - Power recovery's incremental route
     - Stopped the stage with GRT-0116 on 69 gcells of overflow, because the flow ends that
       pass without ``-allow_congestion``. ``flow/global_route.tcl`` now passes the flag and
       three congestion iterations to every incremental pass.
   * - Antenna repair at global route (346 diodes)
     - Its own incremental route ran for over 15 minutes. Antennas are now repaired after
       detailed routing only (``SKIP_ANTENNA_REPAIR``).

With ten congestion iterations the first global route took 5 min 23 s on base and 10 min
51 s on final, and left 510 and 1,429 gcells of overflow.

Detailed routing
----------------

The first detailed route of the base revision with the flow's 64 iterations reported after
its first pass (24 min 11 s)::

   [INFO DRT-0199]   Number of violations = 37413.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0      3      0      0      0      0      0     70      0
   Metal Spacing        0      0   7451      0    362      0    477      0    473
   Recheck             58      0   4020      0   2255      0   1393      0    882
   Short                0     55  15400     74   2795     12    878     58    696

Most of the violations are Metal2 shorts and spacing, where the cells' pins are reached.
At about 15 to 25 minutes a pass, the 64 passes would not have ended within the working
session, and detailed routing writes nothing before its end. The run was therefore stopped
and both revisions were routed again with two passes and no antenna repair, to reach a
database and a GDS::

   make route VARIANT=base FLOW_CORES=5 DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1

.. list-table:: Detailed-routing violations after each pass, and the routed timing
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Violations after passes 0, 1 and 2
     - 37,413, 19,977, 18,841
     - 44,348, 23,270, 20,259
   * - Detailed-routing time, three passes
     - 57 min
     - 59 min
   * - Antenna violations (nets, pins), not repaired
     - 377, 396
     - 366, 383
   * - Setup at slow_1p08V_125C, WNS and TNS
     - -4.380 ns, -1,046.9 ns
     - -3.667 ns, -2,117.0 ns
   * - Hold, WNS and TNS
     - -0.249 ns, -8.9 ns
     - -0.436 ns, -7.4 ns

Both revisions were then finished with the flow's own final step (``finish`` of the flow
scripts, run directly, so without ``flow/eco.tcl``), which wrote ``6_final.odb``, the SPEF
and ``6_final.gds`` in about three minutes each. The timing rows come from an OpenSTA session
on ``6_final.odb`` with the flow's ``6_final.spef`` read for both corners, the flow's SDC and
propagated clocks. The worst setup endpoints are the combining buffer's slot data
(``u_buffer.g_group[0].g_slot[1].data_q[1]``, -4.38 ns) and the bank write data
(``u_data.g_bank[2].u_data.macro/A_DIN[55]``, -3.44 ns) on base, and the tag write data
(``u_tags.g_macro[1].u_sram.macro/A_DIN[19]``, -3.67 ns) on the final revision. The wires
still routed across shorts and detours make these figures an upper bound on the delay of a
clean route, but no repair ran after the tree, so they are not a measure of the design
either.

The layout picture ``routed_base.png`` is the flow's own view of the routed base revision,
with the open violations marked by white crosses.

The clock arrival at the port registers after the tree (``make port-skew``, placement
parasitics) spreads by 0.279 ns over the 1,381 port flops of ``clk`` on base and by 0.311 ns
on final. The snoop response clock gate ``u_snoop.u_response_gate`` is clocked 0.83 ns before
the mean of the base revision's port registers, because a clock gate sits at the root of its
branch and ``snp_rsp_ready`` reaches its enable. ``ring_clk``'s port registers spread by
0.131 ns.

What is open
------------

- Detailed routing is not clean on either revision, and antennas were not repaired. The
  global route after the tree leaves 510 (base) and 1,429 (final) gcells of overflow, which
  were not located yet, and Metal2 carries most of the detailed router's shorts. The next
  step is to map that overflow and the routing violations, and to give Metal2 more headroom
  in the global route, which the sign-off notes for IHP SG13G2 tie to a shorter detailed
  route.
- ``flow/eco.tcl``, the timing ECO on the extracted routed block that ``make final`` runs,
  ran only on a trial database of an older commit, where it stopped in repair_timing with
  RSZ-0074 on a net whose global route was incomplete. It did not run on these databases.
- The first whole sign-off run's structure check of the base revision failed on the four
  constant ``upd<i>_rsp_code[1]`` outputs, which the base revision never drives high, and
  ``signoff/base.toml`` now allows them with that reason.
- The scan shift simulation and the four-state check pass on the placed netlists and on the
  final netlists of 776b8b1 (``make scan-sim STAGE=final``: 5,348 flops on 8 chains on base
  and 5,838 on final, every chain passing; ``make four-state STAGE=final``: 1,000 cycles
  with no unknown output on both).

Sign-off
--------

A first whole sign-off run of each revision was stopped unfinished when the time set for it
ended. Both were then run again to their verdicts, and the runs record Whole sign-off of both
revisions at 776b8b1 holds those lines and the misses with their figures.
