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

RESULTS_DRT

What was not run or not met
---------------------------

RESULTS_OPEN
