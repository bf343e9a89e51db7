Runs
====

Each row is one flow run that decided something. Slack is setup at slow_1p08V_125C in ns,
area is standard-cell area (um2) with utilization over the L, and overflow is the global
router's total. A dash means the stage was not reached or the figure was not read.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 8 8 8 8 8 26

   * - Run (commit, revision)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - a715ad3, both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 524,842 (base, depth 8)
     - Trial synthesis and combining-buffer depth
   * - a715ad3, base
     - global placement
     - -
     - -
     - -
     - -
     - -
     - 65.7% at 1700 um
     - Outline size from the trial placement
   * - a715ad3, final
     - global placement
     - -
     - -
     - -
     - -
     - -
     - 71.2% at 1700 um
     - Outline size from the trial placement
   * - 5cb757e, base
     - placement
     - -1.712 (-0.237 repaired)
     - -496.6 (-1.2)
     - -
     - 7,553
     - -
     - 757,700, 48.6%
     - Placed timing at the slow corner on 5cb757e
   * - 5cb757e, final
     - placement
     - -3.093 (-0.590 repaired)
     - -1253.3 (-170.3)
     - -
     - -
     - -
     - 873,600, 52.8%
     - Placed timing at the slow corner on 5cb757e
   * - 5cb757e, base
     - global route
     - -
     - -
     - -
     - 7,553
     - -
     - -
     - Global-route congestion of the placed block
   * - 5cb757e, final
     - global route
     - -
     - -
     - -
     - 9,937
     - -
     - -
     - none, the log of make global-route was read only
   * - 5cb757e with 0.3 on Metal2 and Metal3, base
     - global route
     - -
     - -
     - -
     - 2,768
     - -
     - -
     - Global-route congestion of the placed block
   * - 5cb757e with 0.3 on Metal2 and Metal3, final
     - global route
     - -
     - -
     - -
     - 5,464
     - -
     - -
     - Global-route congestion of the placed block
   * - 5cb757e, base
     - clock tree
     - -0.254
     - -1.5
     - met (261 buffers)
     - -
     - -
     - +0.7%
     - Trial clock tree of the base revision
   * - 205d964, base
     - placement
     - -0.980 (-0.057 repaired)
     - -199.9 (-0.1)
     - -
     - -
     - -
     - -
     - Placed timing after the RTL restructuring
   * - 205d964, final
     - placement
     - -1.69 (+0.003 repaired)
     - -226.5 (0.0)
     - -
     - -
     - -
     - -
     - Placed timing after the RTL restructuring
   * - 8332288, base
     - global route
     - -0.980 (-0.057 repaired)
     - -199.9 (-0.1)
     - -
     - 7,686
     - -
     - 50.2%
     - Placement of the restructured RTL
   * - 8332288, final
     - global route
     - -2.744 (-1.016 repaired)
     - -605.2 (-98.7)
     - -
     - 4,670
     - -
     - 53.1%
     - Placement of the restructured RTL
   * - ce9e143 with spine and channel middles blocked, base
     - global route
     - -3.739 (-2.289 repaired)
     - -1648.9 (-575.6)
     - -
     - 34,863
     - -
     - -
     - Tie cells and channel blockages against the bank-row overflow
   * - ce9e143 with spine and channel middles blocked, final
     - global route
     - -4.227 (-2.864 repaired)
     - -1159.0 (-803.3)
     - -
     - 35,273
     - -
     - -
     - Tie cells and channel blockages against the bank-row overflow
   * - ce9e143 with channel middles blocked, base
     - global route
     - -1.011 (-0.288 repaired)
     - -227.6 (-0.3)
     - -
     - 13,777 (10 with ties moved)
     - -
     - -
     - Tie cells and channel blockages against the bank-row overflow
   * - ce9e143 with channel middles blocked, final
     - global route
     - -1.276 (-0.362 repaired)
     - -328.1 (-0.4)
     - -
     - 20,973
     - -
     - -
     - Tie cells and channel blockages against the bank-row overflow
   * - b879b3f, base
     - global route
     - -1.010 (-0.257 repaired)
     - -224.8 (-0.3)
     - -
     - 1
     - -
     - 785,400, 49.6%
     - Tie cells and channel blockages against the bank-row overflow
   * - b879b3f, final
     - global route
     - -1.263 (-0.288 repaired)
     - -322.1 (-0.3)
     - -
     - 474
     - -
     - 872,400, 52.8%
     - Tie cells and channel blockages against the bank-row overflow
   * - 776b8b1, base
     - global route
     - -1.565 (0.000 repaired)
     - -241.8 (0.0)
     - -
     - 7
     - -
     - 49.8%
     - Routing of both revisions at 776b8b1
   * - 776b8b1, final
     - global route
     - -1.554 (-0.083 repaired)
     - -571.9 (-0.1)
     - -
     - 784
     - -
     - 53.0%
     - Routing of both revisions at 776b8b1
   * - 776b8b1, base
     - clock tree
     - -0.287
     - -21.9
     - met (250 buffers)
     - -
     - -
     - +0.3%
     - Routing of both revisions at 776b8b1
   * - 776b8b1, final
     - clock tree
     - -0.435
     - -3.4
     - met (94 buffers)
     - -
     - -
     - +0.4%
     - Routing of both revisions at 776b8b1
   * - 776b8b1, base
     - detailed route, three passes
     - -5.305 (sign-off)
     - -1829
     - -0.211
     - 510
     - 18,841
     - -
     - Routing of both revisions at 776b8b1
   * - 776b8b1, final
     - detailed route, three passes
     - -4.529 (sign-off)
     - -3125
     - -0.377
     - 1,429
     - 20,259
     - -
     - Routing of both revisions at 776b8b1
   * - 776b8b1, both
     - whole sign-off
     - -5.305 / -4.529
     - -1829 / -3125
     - -0.211 / -0.377
     - 510 / 1,429
     - 4,367 / 4,819 (deck)
     - 866,070 / 961,430
     - Whole sign-off of both revisions at 776b8b1
   * - 86131f0, base
     - global route of the 776b8b1 tree, trials
     - -2.679 before repair
     - -478
     - -
     - 457 (arm cut)
     - -
     - -
     - Global routing with a heavier cut in the logic arms
   * - f8fa89c, base
     - detailed route, six passes, whole sign-off
     - -2.706 (sign-off)
     - -1402
     - -0.245
     - 75
     - 1,440 router, 207 deck
     - 886,948 (53.3%)
     - Second routed pass at f8fa89c
   * - f8fa89c, final
     - detailed route, six passes, whole sign-off
     - -3.419 (sign-off)
     - -2358
     - -0.034
     - 595
     - 2,687 router, 325 deck
     - 983,053 (56.8%)
     - Second routed pass at f8fa89c
   * - 0a24df7, both
     - placement, final from the base's floorplan DEF
     - -
     - -
     - -
     - -
     - -
     - 50.0% / 52.8%
     - Final revision from the base's floorplan
   * - f8fa89c, base
     - timing sessions on the saved placed, global-route and routed databases
     - -2.064 (nominal extraction), -0.130 placed, -1.001 placed with the fitted model
     - -712.5
     - -
     - -
     - -
     - -
     - Wire model at f8fa89c
   * - f8fa89c, both
     - tree databases, copies with the leaf buffers moved
     - -
     - -
     - -
     - -
     - -
     - -
     - Clock slew, snoop response gate and synthesized cells at f8fa89c
   * - af30d95, base (trial A)
     - tree, stopped in repair
     - -2.596
     - -313.5
     - -
     - -
     - -
     - -
     - Third floorplan trial
   * - 9d5bf9b, base (trial B)
     - global route with repair
     - -0.803
     - -175.2
     - -
     - 560
     - -
     - 877,562 (52.9%)
     - Third floorplan trial
   * - 985db97, base (trial C)
     - global route with repair
     - -2.560
     - -430.2
     - -
     - 233 (0 with 30 iterations)
     - -
     - -
     - Third floorplan trial
   * - 985db97, base (trial D, density 0.62)
     - global route with repair
     - -0.718
     - -215.0
     - -
     - 1,025 (304 with 30 iterations)
     - -
     - 849,342 after the tree (51.9%)
     - Third floorplan trial
   * - 7bdc7a3 on the f8fa89c routing, base
     - timing ECO, four sign-off groups
     - -2.713 (sign-off)
     - -2248
     - met (+0.010)
     - 884 (changed nets)
     - 2,055 router
     - 897,742 (53.7%)
     - Timing ECO on the routed base at f8fa89c
   * - 68c0f92, base
     - global route with repair
     - -2.383
     - -277.3
     - -
     - 0
     - -
     - -
     - Third routed pass at 5e45af1 (stopped)
   * - 68c0f92, final
     - global route, in repair
     - -3.410 before repair
     - -1045.5
     - -
     - -
     - -
     - -
     - Third routed pass at 5e45af1 (stopped)
   * - 440f294 to 5e45af1, base
     - timing ECO and GDS
     - -1.768 (ECO, slow x1.12)
     - -360.8
     - -0.062
     - 0
     - 2,404 router
     - 874,352 (52.8%)
     - Third routed pass at 5e45af1
   * - 99f5020 to 5e45af1, final
     - timing ECO
     - -8.388 (ECO, slow x1.12; -4.700 before it)
     - -3659.1
     - met (+0.011)
     - 82
     - 3,522 router
     - -
     - Third routed pass at 5e45af1
   * - 5e45af1 with the macro adjustment and a blockage over the row gap, base
     - global route with repair
     - -2.201
     - -386.0
     - -
     - 0
     - -
     - -
     - Third routed pass at 5e45af1 (Judged after this pass)
   * - dff4188 on the third pass's tree, base
     - detailed route, six passes
     - -1.888 (extracted, slow x1.12; -1.165 at global route)
     - -868.6
     - -0.130
     - 0
     - 580 router
     - -
     - Fourth routed pass at 8750276 (underflow removed)
   * - dff4188 on the third pass's tree, final
     - global route with repair
     - -4.059
     - -956.7
     - met
     - 0
     - -
     - -
     - Fourth routed pass at 8750276 (underflow removed)
   * - 9ff27e5, base
     - global route with repair
     - -0.824
     - -109.0
     - met
     - 0
     - -
     - -
     - Fourth routed pass at 8750276 (line register, no gap blockage)
   * - 9ff27e5, final
     - global route with repair
     - -3.045
     - -733.5
     - -0.263
     - 0
     - -
     - -
     - Fourth routed pass at 8750276 (line register, no gap blockage)
   * - 6ef57da, final
     - global route with repair, stopped in detailed routing
     - -1.574
     - -487.0
     - -0.376
     - 0
     - -
     - -
     - Fourth routed pass at 8750276
   * - 8750276 with a soft blockage over the spine beside rows 2 and 3, base
     - global route, before repair
     - -2.626 (-0.734 after the tree's repair)
     - -382.6
     - -
     - 0
     - -
     - -
     - Fourth routed pass at 8750276 (not kept)
   * - 6ef57da, base
     - detailed route, stopped after pass 13
     - -0.578 (global route after repair; -1.265 before)
     - -74.1
     - met
     - 0
     - 144 router
     - -
     - Fourth routed pass at 8750276
   * - Fourth pass's global-route database with a cut at bank 3's corner, base
     - global route only
     - -
     - -
     - -
     - 0 (after extra iterations)
     - -
     - wire +2.3%
     - Fifth routed pass at a95cf94 (not kept)
   * - 5dd384e (ECO at 56a3ca6), base A
     - whole sign-off after the ECO
     - -1.478 (-0.572 at global route after repair, -0.782 routed before the ECO)
     - -632.8
     - met
     - 0
     - 0
     - 884,880, 53.2%
     - Fifth routed pass at a95cf94
   * - a95cf94, base B (held data moved)
     - ECO (its own figures)
     - -3.136 (-0.216 at global route after repair, -0.776 routed before the ECO)
     - -783.9
     - -0.010
     - 0
     - 0 router (flow)
     - -
     - Fifth routed pass at a95cf94
   * - 5dd384e, final
     - detailed route (ECO's first timing)
     - -3.560 (-2.336 at global route after repair)
     - -
     - -0.322
     - 0
     - 346 router (flow)
     - -
     - Fifth routed pass at a95cf94
   * - a95cf94 routed, ECO trial 1 (sizing, fresh global routes), base B
     - ECO round 1 (its own figures)
     - -3.707
     - -
     - +0.042
     - -
     - 0 router (flow)
     - -
     - Timing ECO in rounds on base B
   * - a95cf94 routed, ECO trial 3 (old global routes kept), base B
     - ECO round 1 (its own figures)
     - -1.617
     - -32.7
     - +0.050
     - -
     - 541 router (flow)
     - -
     - Timing ECO in rounds on base B
   * - a95cf94 routed, ECO of 585bb50 (trial 6, three rounds), base B
     - ECO rounds, sign-off's slack, clocks and electrical groups
     - -0.168
     - -1.579
     - +0.051
     - -
     - 2,276 router (flow)
     - 53.2% (own check)
     - Timing ECO in rounds on base B
   * - a95cf94 routed, ECO of 585bb50 with a cleanup round (trial 7), base B
     - cleanup, sign-off's slack and electrical groups
     - -3.063
     - -750.8
     - -0.337
     - -
     - 9 router (flow)
     - -
     - Timing ECO in rounds on base B
   * - a475f6b, final
     - global route repair (stopped)
     - -2.493 (-1.406 after the tree's repair)
     - -1,015
     - -
     - -
     - -
     - -
     - Timing ECO in rounds on base B
   * - 3f46c50 with the spine blocked beside rows 1 to 3, base
     - tree (stopped in its repair)
     - -6.180 (before repair)
     - -598.9
     - -
     - -
     - -
     - -
     - Spine lanes at the top bank row
   * - 3f46c50 with the spine blocked and 40 um of the strip, base
     - tree (stopped in its repair)
     - -4.104 (before repair)
     - -636.4
     - -
     - -
     - -
     - -
     - Spine lanes at the top bank row
   * - 0355548 (spine lanes) with a Metal2 cut beside row 3, base
     - global route
     - -1.263
     - -42.5
     - met
     - 0
     - -
     - -
     - Spine lanes at the top bank row
   * - 0355548 (spine lanes), base
     - detailed route
     - -1.208 (-0.514 at global route)
     - -230.9
     - -0.195
     - 0
     - 1 router (flow)
     - -
     - Spine lanes at the top bank row
   * - 0355548 routed, ECO of e50970c, base
     - ECO, whole sign-off (netlist not read)
     - -0.394
     - -7.3
     - -0.001
     - -
     - 3 router (flow)
     - -
     - Spine lanes at the top bank row
   * - 0355548 routed, ECO of 0d4a7da, base
     - ECO, whole sign-off at 03fee4c (SIGNOFF OPEN)
     - -0.133
     - -0.460
     - -0.0005
     - -
     - 0 (sign-off; 3 by the flow's router)
     - 890,731, 53.4%
     - Spine lanes at the top bank row
   * - 0355548 (spine lanes), final
     - global route repair (not routed)
     - -2.478 (-1.013 after the tree's repair)
     - -583.8
     - -0.035
     - 0
     - -
     - -
     - Spine lanes at the top bank row
   * - 4f57d7b (RTL of 2733c6c), base
     - global route repair, stopped in detailed routing
     - -0.846 (-1.089 after the tree's repair)
     - -91.4
     - +0.042
     - 0
     - -
     - -
     - Seventh routed pass with the decode flags held in the strip
   * - 419312f routed, ECO of c14dc6e, base
     - ECO, whole sign-off at 7ea8858 (SIGNOFF FAIL)
     - -0.057 (-1.048 at global route, -1.191 after the tree's repair)
     - -0.177
     - +0.014
     - 0
     - 0 (sign-off; 38 by the flow's router)
     - 912,868, 54.2%
     - Seventh routed pass with the decode flags held in the strip
   * - 419312f routed, ECO of 8bb2e82, base
     - ECO, whole sign-off at d16c787 (SIGNOFF FAIL)
     - -0.172
     - -1.033
     - met
     - 0
     - 2 (M3.b at port pins; 136 by the flow's router)
     - 917,470, 54.4%
     - Seventh routed pass with the decode flags held in the strip
   * - 419312f, final
     - ECO of c14dc6e, whole sign-off at fb68fb9 (SIGNOFF FAIL)
     - -1.463 (-1.587 at global route, -0.649 after the tree's repair)
     - -627.3
     - met
     - 0
     - 0 (1 short; 686 by the flow's router)
     - 1,018,900, 58.1%
     - Seventh routed pass with the decode flags held in the strip
   * - 3f17eb4 (tag captures held), base
     - global route repair; detailed routing stopped
     - -0.441 (0.000 after the tree's repair)
     - -24.8
     - +0.051
     - 0
     - -
     - -
     - Eighth routed pass with the port buffers at their pins
   * - 3f17eb4 (tag captures held), final
     - global route repair (stopped)
     - -2.251 (-1.489 after the tree's repair)
     - -444.5
     - +0.050
     - 0
     - -
     - -
     - Eighth routed pass with the port buffers at their pins
   * - dfe4d9f (port buffers at their pins, ECO cleanup off), final
     - global route repair (stopped)
     - -2.894 (-1.564 after the tree's repair)
     - -482.8
     - -0.068
     - 0
     - -
     - -
     - Eighth routed pass with the port buffers at their pins
   * - 6d0d8be (port buffers at their pins), base
     - detailed routing; ECO of 3e34538 not finished
     - -0.391 at global route (0.000 after the tree's repair), -0.754 routed, -0.148 after two
       ECO rounds
     - -7.3
     - +0.050
     - 0
     - 126 router (flow)
     - -
     - Eighth routed pass with the port buffers at their pins
   * - 6d0d8be (port buffers at their pins), base, staged ECO of 25ead7b
     - ECO; whole sign-off at 437bfea (SIGNOFF FAIL: routing, drc, lvs, clocks)
     - +0.002 (-0.754 routed before the ECO, -0.147 after the diodes)
     - 0.0
     - +0.014
     - 0
     - 156 router, 80 shorts (328 by the flow)
     - 890,065, 53.4%
     - ECO in stages on the eighth routed pass
   * - dfe4d9f (port buffers at their pins), final, staged ECO (timing rounds at ef92d6a, diodes at 500e7e8, closing rounds at 25ead7b)
     - ECO's third closing round (not finished when recorded); no sign-off
     - -1.172 before the third closing round (-4.343 routed, -2.513 after two timing rounds, -1.895 after the diodes)
     - -357.5
     - -0.111
     - 0
     - 3 router (flow) after detailed routing, 47 min
     - -
     - ECO in stages on the eighth routed pass
   * - 6d0d8be (port buffers at their pins), base, repair stage (runs at 08df1e2, 9060948 and 56528ca on the staged ECO's database)
     - ECO repair stage; whole sign-off at 30faa0e (SIGNOFF FAIL: slack; routing, drc, lvs and clocks only on rows that no longer applied)
     - -0.247 (-3.813 after the first route repair, -0.421 after the first run, -0.346 after the second)
     - -0.5
     - +0.028
     - 0
     - 0 (0 by the flow)
     - 895,290, 53.6%
     - Repair stage on the eighth routed pass
   * - 6d0d8be (port buffers at their pins), base, repair stage (five runs, code up to cbecb79, on the staged ECO's database)
     - ECO repair stage; whole sign-off at 0b5a01b (SIGNOFF FAIL: clocks, port registers' arrival in shift 1.297 ns against 1.2)
     - +0.034 (-0.247 at 30faa0e; -0.105 after the fourth run)
     - 0.0
     - +0.033
     - 0
     - 0 (0 by the flow)
     - 896,735, 53.6%
     - Repair stage on the eighth routed pass
   * - 6d0d8be (port buffers at their pins), base, repair stage in one run (code of fc0f5f3) from the closing rounds' database
     - ECO repair stage, stopped after its fourth round; no sign-off
     - -1.026 before the fourth closing round (-3.895 after the first route repair, -0.761 after the first closing round)
     - -23.3
     - +0.016
     - 0
     - 10 (flow), at a clock delay cell in the spine
     - -
     - Repair stage on the eighth routed pass
   * - 6d0d8be (port buffers at their pins), base, repair stage's sixth run (code of cd0bd12) on the fifth run's database
     - ECO repair stage; whole sign-off at 47461a9 (SIGNOFF PASS, 29 checks)
     - +0.034
     - 0.0
     - +0.032
     - 0
     - 0 (0 by the flow)
     - 896,582, 53.6%
     - Repair stage on the eighth routed pass
   * - dfe4d9f (port buffers at their pins), final, closing rounds at 08df1e2 and repair stage in one run (code of 5e60037)
     - ECO repair stage; whole sign-off at 47461a9 (SIGNOFF FAIL: slack, clocks; frozen only for lack of base's database in that build, passed in its own run)
     - -0.943 (-1.037 after the closing rounds, -3.250 after the first route repair)
     - -107.5
     - -0.107
     - 0
     - 0 (0 by the flow; 655 after the closing rounds)
     - 1,026,174, 58.3%
     - Repair stage on the eighth routed pass
   * - 6d0d8be (port buffers at their pins), base, repair stage in one run (code of a2d15e8, clock cells kept out of the spine's lanes) from the closing rounds' database
     - ECO repair stage, stopped in its third closing round; no sign-off
     - -0.787 before the third closing round (-3.895 after the first route repair, -0.761 after the first closing round)
     - -12.1
     - -0.662
     - 0
     - 4 (flow), beside a clock buffer moved to the lanes' north side
     - -
     - Whole runs of the repair stage, and final's last misses
   * - 6d0d8be (port buffers at their pins), base, repair stage in one run (code of c4ab6f9, 4 threads, new cells moved off a small cluster) from the same database
     - ECO repair stage, stopped in its third closing round; no sign-off
     - -0.828 before the third closing round
     - -18.7
     - -0.134
     - 0
     - 1 (flow), a short to VDD over an unchanged decoder gate's pin
     - -
     - same record
   * - fee4b94 (first form of the RTL mends), final, CI placement
     - placement; floorplan check failed
     - -
     - -
     - -
     - -
     - -
     - 937,820, 55.1%
     - Layout of the mended RTL
   * - f43c457 (mended RTL), base, clean clone with an empty build folder (make signoff, 7 threads, stopped at 17:16 and resumed at 17:27)
     - ECO repair stage, 12 rounds; whole sign-off at 9f5ff1b, SIGNOFF FAIL (slack)
     - -0.336 at sign-off, 124 endpoints (-0.337 on the ECO's extraction; -1.096 at global route, -1.676 routed)
     - -12.6
     - +0.052
     - 0
     - 0 (sign-off; 764 by the flow before the repair stage)
     - 918,000 (sign-off's cell area), 54.4% after routing
     - Layout of the mended RTL
   * - f43c457 (mended RTL), final, same build
     - ECO repair stage, stopped in its fifth round; no sign-off
     - -1.243 before the fifth round (-2.340 at global route, -2.776 routed)
     - -316.2
     - +0.035
     - 0
     - 0 (flow, after the first route repair; 598 before it)
     - 928,164, 54.8% after placement
     - same record
   * - 802144a (chain stage), base, from the repair stage's database of the row above, on a copy of its build folder
     - ECO chain stage, four rounds; whole sign-off at daebe9e, SIGNOFF FAIL (slack)
     - -0.193 at sign-off, 19 endpoints (the same on the ECO's extraction)
     - -0.7
     - +0.052
     - 0
     - 0 (flow)
     - -
     - same record
   * - a26ffba (chain stage, second form), base, trials on a copy of the build folder from the repair stage's result
     - ECO chain stage, stopped in round 1 (two trials)
     - -0.162 after round 1's route (straight-midpoint buffers, wires through bank 3), -0.811 after it (buffers on the route with the path's load alone)
     - -
     - +0.050
     - 0
     - 23 Metal4 shorts to bank 3's supply pins (first trial), 0 (second)
     - -
     - same record
   * - a26ffba and 9235506 (chain and sizing stages), base, by make final in the clean clone's build folder (4 threads)
     - ECO chain stage, four rounds, then sizing stage, two rounds; whole sign-off at fe259c3, SIGNOFF PASS
     - +0.010 at sign-off, 0 endpoints (-0.096 after the chain stage; +0.010 on the ECO's extraction)
     - 0
     - +0.051
     - 0
     - 0 (sign-off)
     - 919,039 (sign-off's cell area), 54.4% after routing
     - same record
   * - 7ff8a90, final, the repair stage again whole by make eco from the closing rounds' database (7 threads)
     - ECO repair stage, 12 rounds; whole sign-off at cbb0070, SIGNOFF FAIL (slack open; electrical, and clocks on a stale pending row)
     - -1.576 at sign-off, 880 endpoints (the same on the ECO's extraction)
     - -303.7
     - +0.032
     - 0
     - 0 (sign-off)
     - 1,053,134 (sign-off's cell area), 59.3% after routing
     - same record
   * - 5dc6997 (tag match, grant order, load buffers half way back), base, make signoff from a clean clone (7 threads)
     - ECO closing rounds when recorded (09:33); no sign-off
     - -1.071 before the first closing round (-1.770 after the tree, -1.915 at global route, -3.185 routed)
     - -2,006.7 routed
     - +0.008 routed
     - 38 after the repair at global route
     - 8 (flow) after detailed routing
     - 52.4% after placement
     - Tag match and grant order
   * - 5dc6997, final, same build
     - ECO timing rounds when recorded (09:33); no sign-off
     - -1.787 before timing round 2 (0.000 after the tree, -0.458 at global route, -1.900 routed)
     - -580.4 routed
     - -0.239 routed
     - 2 after the repair at global route
     - 342 (flow) after detailed routing, 329 in one square north-west of bank 3
     - 54.1% after placement
     - same record
   * - 481eb54 (later ECO stages repair their routes), base, make signoff from a clean clone (7 threads), resumed once at 448ab5a
     - ECO repair stage: openroad crashed (signal 11) in closing round 12's first route, build exit 2; no sign-off
     - -0.359 before closing round 12 (-3.185 routed, as at 5dc6997)
     - -22.7 at the same point
     - -0.762 at the same point
     - not read
     - 8 (flow) after detailed routing, 9 after the closing stage, 0 after the repair stage's rounds 1 to 10, 2 in the route that crashed
     - not read
     - Build stops in the ECO's later stages
   * - 481eb54, final, same build
     - ECO closing stage: openroad crashed (signal 11) in closing round 4's first route, build exit 2; no sign-off
     - -1.255 before closing round 4 (-1.900 routed, as at 5dc6997)
     - -243.3 at the same point
     - -0.879 at the same point
     - not read
     - 342 (flow) after detailed routing, 1,859 after the timing stage, 3,970 after closing round 3, 4,518 in the route that crashed
     - not read
     - same record

Burn-down by class
------------------

One row per routed pass and revision, from the whole sign-off unless the row says otherwise.
Router violations are sign-off's count of the router's rule faults, or the flow's own count
where marked. Setup is at slow_1p08V_125C, hold at the worst corner, with failing endpoints.

.. list-table::
   :header-rows: 1

   * - Pass
     - Router violations
     - DRC deck
     - LVS shorts
     - Antenna nets
     - Setup WNS, endpoints
     - Hold WNS, endpoints
     - Slew, cap pins
     - Clock slew pins
     - Utilization after routing
   * - First, 776b8b1, base
     - 14,912
     - 4,367
     - 2,110
     - 377
     - -5.305, 1,969
     - -0.211, 142
     - 347, 184
     - 0
     - -
   * - First, 776b8b1, final
     - 19,213
     - 4,819
     - 2,252
     - 366
     - -4.529, 2,286
     - -0.377, 36
     - 186, 87
     - 16
     - -
   * - Second, f8fa89c, base
     - 1,440
     - 207
     - 45
     - 357
     - -2.706, 1,902
     - -0.245, 8
     - 61, 18
     - 6
     - 53.3%
   * - Second, f8fa89c, final
     - 2,687
     - 325
     - 41
     - 410
     - -3.419, 2,362
     - -0.034, 8
     - 163, 44
     - 4
     - 56.8%
   * - Second with the ECO, 7bdc7a3, base (ECO's own figures)
     - 2,055 (flow)
     - -
     - -
     - 0
     - -2.713, 1,625
     - +0.010, 0
     - 24, 21
     - -
     - 53.7%
   * - Third, 5e45af1, base
     - 876 and 190 shorts (2,404 by the flow)
     - 80
     - 10
     - 0
     - -1.768, 816
     - -0.062, 10
     - 15, 11
     - 3
     - 52.8%
   * - Third, 5e45af1, final (ECO's own figures)
     - 3,522 (flow)
     - -
     - -
     - 0
     - -8.388, 2,427
     - +0.011, 0
     - 25, 25
     - -
     - -
   * - Fourth, 6ef57da, base (routing not finished, flow's count)
     - 144 (flow)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Fifth, 5dd384e with the ECO of 56a3ca6, base A
     - 0 (1 by the flow)
     - 0
     - 0
     - 0
     - -1.478, 852
     - met
     - 21, 13
     - 1
     - 53.2%
   * - Fifth, a95cf94, base B (ECO's own figures)
     - 0 (flow)
     - -
     - -
     - 0
     - -3.136, 660
     - -0.010, 1
     - 69, 33
     - -
     - -
   * - Fifth, 5dd384e, final (routed, before its ECO)
     - 346 (flow)
     - -
     - -
     - 366
     - -3.560, 2,692
     - -0.322, 2
     - 87, 24
     - -
     - -
   * - Fifth, a95cf94, base B after three ECO rounds of 585bb50 (sign-off's slack, clocks and
       electrical groups; the flow's router count)
     - 2,276 (flow)
     - -
     - -
     - 365 (before the antenna rounds)
     - -0.168, 27
     - +0.051, 0
     - 10, 1
     - 0
     - 53.2%
   * - Sixth, 0355548 (spine lanes) with the ECO of 0d4a7da, base
     - 0
     - 0
     - 0
     - 0
     - -0.133, 12
     - -0.0005, 1
     - 8, 1
     - 0
     - 53.4%
   * - Seventh, 419312f with the ECO of c14dc6e, base
     - 0 (38 by the flow)
     - 0
     - 0
     - 2
     - -0.057, 5
     - met (+0.014)
     - 0, 19
     - 0
     - 54.2%
   * - Seventh, 419312f with the ECO of 8bb2e82, base
     - 2 (136 by the flow)
     - 2
     - 0
     - 0
     - -0.172, 18
     - met
     - 0, 0
     - 0
     - 54.4%
   * - Seventh, 419312f with the ECO of c14dc6e, final
     - 1 short (686 by the flow)
     - 0
     - 1
     - 12
     - -1.463, 1,192
     - met (+0.035)
     - 0, 6
     - 6
     - 58.1%
   * - Eighth, 6d0d8be with the staged ECO of 25ead7b, base
     - 156, 80 shorts (328 by the flow)
     - 16
     - 18
     - 0
     - met (+0.002)
     - met (+0.014)
     - 0, 0
     - 1
     - 53.4%
   * - Eighth, 6d0d8be with the repair stage, base (sign-off at 30faa0e)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - -0.247, 3
     - met (+0.028)
     - 0, 0
     - 0
     - 53.6%
   * - Eighth, 6d0d8be with the repair stage, base (sign-off at 0b5a01b; port skew in shift 1.297 ns against 1.2)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - met (+0.034)
     - met (+0.033)
     - 0, 0
     - 0
     - 53.6%
   * - Eighth, 6d0d8be with the repair stage's sixth run, base (sign-off at 47461a9, SIGNOFF PASS)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - met (+0.034)
     - met (+0.032)
     - 0, 0
     - 0
     - 53.6%
   * - Eighth, dfe4d9f with the repair stage, final (sign-off at 47461a9)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - -0.943, 574
     - -0.107, 2
     - 0, 0
     - 1
     - 58.3%
   * - Mended RTL (f43c457), base, make signoff from a clean clone through the repair stage (sign-off at 9f5ff1b)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - -0.336, 124
     - met (+0.052)
     - 0, 0
     - 0
     - 54.4%
   * - Mended RTL (f43c457), base, then the chain stage of 802144a (sign-off at daebe9e)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - -0.193, 19
     - met (+0.052)
     - 0, 0
     - 0
     - 54.4%
   * - Mended RTL (f43c457), base, then the chain and sizing stages of a26ffba and 9235506 (sign-off at fe259c3, SIGNOFF PASS)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - met (+0.010)
     - met (+0.051)
     - 0, 0
     - 0
     - 54.4%
   * - Mended RTL (f43c457), final, repair stage (sign-off at cbb0070)
     - 0 (0 by the flow)
     - 0
     - 0
     - 0
     - -1.576, 880
     - met (+0.032)
     - 2, 0
     - 0
     - 59.3%
