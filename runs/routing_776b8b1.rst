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
- The whole sign-off run of each revision was started on these databases (``signoff run
  signoff/mirror_buffer.toml -D variant=base -j 6 --out build/signoff/full-base``, and the
  same for final). The lines that it had printed when the working session ended are in
  the sign-off section below. Its structure check of the base revision failed on the four
  constant ``upd<i>_rsp_code[1]`` outputs, which the base revision never drives high, and
  ``signoff/base.toml`` now allows them with that reason.
- The scan shift simulation and the four-state check were run on the placed databases of
  776b8b1 (``make scan-sim STAGE=place``: 5,348 flops on 8 chains, 1664 bits checked on the
  ring chain and every chain passing; ``make four-state STAGE=place``: 1000 cycles with no
  unknown output) but not on the final netlist.

Sign-off
--------

The base revision (``--out build/signoff/full-base``, six jobs), as printed when the
working session ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 24 s
   FAIL  structure    5 of 6 items passed, 38 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": upd0_rsp_code[1], upd1_rsp_code[1], upd2_rsp_code[1], up
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  placement    3 of 3 items passed, 200 s
   PASS  crossings    8 of 8 items passed, 249 s
   FAIL  antenna      0 of 1 items passed, 288 s
           fail nets: 377 nets break an antenna rule: _03070_ on Metal3 at u_snoop.snp_rsp_data[240]$_SDFF_PP0_/D (ratio 282.71, at most 200.00), _03084_ on Meta
   PASS  parasitics   3 of 3 items passed, 294 s
   FAIL  electrical   6 of 19 items passed, 294 s
           fail slew/func/slow_1p08V_125C: 347 pins over; worst _73467_/A 6.993 ns (at most 2.507), _79199_/B 6.993 ns (at most 2.507)
   FAIL  slack        31 of 39 items passed, 298 s
           fail setup/func/slow_1p08V_125C: -5.3052 ns (at least 0), u_data.captured_data[35]$_DFF_P_/Q to u_buffer.g_group[0].g_slot[1].data_q[1]$_DFF_P_/D; 196
   PASS  corners      12 of 12 items passed, 299 s
   PASS  bench        15 of 15 items passed, 439 s
   PASS  grid         7 of 7 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 722 s
   PASS  constrained  19 of 19 items passed, 723 s
   PASS  exceptions   3 of 3 items passed, 723 s
   PASS  sdc          21 of 21 items passed, 724 s
   PASS  coverage     3 of 3 items passed, 770 s
   FAIL  routing      4 of 15 items passed, 824 s
           fail rules/Cut_Short/Via2: 1 in /var/cache/mirror_build/signoff/full-base/routing/violations.txt: net24724 and net25522 at 1120.800 702.660 um
   PASS  power        4 of 4 items passed, 1023 s
   PASS  macros       15 of 15 items passed, 1035 s
   PASS  gatesim      22 of 22 items passed, 1333 s
   FAIL  lvs          11 of 12 items passed, 1356 s
           fail shorts: 2110 shorts: VDD [clkbuf_7_63_0_clk_regs/VDD (643.92, 912.87)] with VSS [clkbuf_7_63_0_clk_regs/VSS (643.92, 912.87)] with clknet_7_9_0_c
   PASS  ir           2 of 2 items passed, 1400 s

The final revision (``--out build/signoff/full-final``, six jobs), as printed when the
working session ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  placement    3 of 3 items passed, 68 s
   FAIL  antenna      0 of 1 items passed, 153 s
           fail nets: 366 nets break an antenna rule: clknet_5_21_0_u_tags.capture_clk on Metal3 at u_tags.captured[97]$_DFF_P_/CLK (ratio 308.39, at most 200.00
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  bench        15 of 15 items passed, 484 s
   PASS  parasitics   3 of 3 items passed, 489 s
   FAIL  electrical   6 of 19 items passed, 490 s
           fail slew/func/slow_1p08V_125C: 186 pins over; worst _108434_/A2 5.253 ns (at most 2.507), _087121_/A2 5.253 ns (at most 2.507)
   FAIL  slack        32 of 39 items passed, 504 s
           fail setup/func/slow_1p08V_125C: -4.529 ns (at least 0), u_snoop.hold_index[5]$_DFFE_PP_/Q to u_snoop.held_data[124]$_DFF_P_/D; 2286 of 12376 endpoint
   PASS  corners      12 of 12 items passed, 505 s
   PASS  crossings    8 of 8 items passed, 648 s
   PASS  coverage     3 of 3 items passed, 724 s
   PASS  exceptions   3 of 3 items passed, 821 s
   PASS  constrained  19 of 19 items passed, 821 s
   FAIL  clocks       14 of 16 items passed, 821 s
           fail slew/func/typ_1p20V_25C: 264.69 ps (at most 150), u_buffer.g_group[3].g_slot[0].index_q[5]$_DFF_P_/CLK; 16 of 5838 pins over
   PASS  sdc          21 of 21 items passed, 822 s
   PASS  macros       15 of 15 items passed, 928 s
   PASS  power        4 of 4 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1272 s

On base, 19 checks passed and structure, antenna, electrical, slack, routing, lvs failed; mutants, rtl, drc, levels, goals, faults, record had not ended.
On final, 18 checks passed and antenna, electrical, slack, clocks failed; gatesim, mutants, rtl, routing, drc, lvs, levels, goals, faults, record had not ended. The runs were stopped there, so neither gave a verdict, and their misses are not yet
listed in signoff/pending. The shorts that LVS finds are the detailed router's open shorts,
antenna repair was left out, and the slack, slew and capacitance misses come from routing
without timing repair after the tree. The base revision's structure miss is answered by
``signoff/base.toml``.

