Second routed pass at f8fa89c
=============================

Both revisions were built again from synthesis with the RTL of commit f8fa89c (the frozen RTL:
the scrubber's lost-entry and shared-lost-way fixes, and the registered protocol-error event)
and the global-route settings of the runs record Global routing with a heavier cut in the
logic arms: Metal2 and Metal3 cut by 0.65 and 0.5 in the logic arms only, the clock nets'
rules taken off, and the flow's repair at global route on the worst tenth of the failing
endpoints. Detailed routing ran six passes after the first, with no antenna repair::

   make gds VARIANT=base FLOW_CORES=7
   make gds VARIANT=final FLOW_CORES=7

The first attempt also repaired antennas at global route. Its second round stopped the base
stage after 20 minutes with ``[ERROR GRT-0232] Routing congestion too high`` in its own
incremental route, which does not take the residual overflow, so both revisions were run
again from the tree database with that repair left out (``SKIP_ANTENNA_REPAIR``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup after the tree and its repair, placement parasitics
     - -0.034 ns, 1 endpoint (111 hold buffers)
     - -0.371 ns, 201 endpoints (118 hold buffers)
   * - Global-route overflow after the tree
     - 75 (510 in the first pass)
     - 595 (1,429)
   * - Setup at global route, before and after its repair
     - -2.224, then -0.830 ns (718 endpoints)
     - -2.588, then -1.419 ns (1,665 endpoints)
   * - Hold after the repair at global route
     - met (127 buffers)
     - -0.185 ns
   * - Detailed-routing violations after passes 0 to 6
     - 32,524, 13,888, 12,834, 2,972, 2,160, 1,820, 1,464
     - 39,276, 17,324, 15,345, 4,535, 3,549, 2,934, 2,642
   * - Time of the tree, global-route and detailed-routing stages
     - 1.4, 9.6 and 47 min
     - 5.0, 19.6 and 50 min

The first pass took 24 minutes for its first detailed-routing pass alone and ended at 18,841
violations after three. This pass's first pass took 7 minutes and the violations fell by an
order of magnitude. The west arm is now clean. What is left sits in the spine beside the top
bank row and over bank 3 (1,026 of the base's 1,464 router violations in one 240 um tile at
x = 960 to 1200, y = 480 to 720), where bank 3's read data climb from channel B to the
decoder strip, and, on the final revision, also beside the tag macros. The picture
``routed_base.png`` marks them with white crosses.

Sign-off
--------

Both databases were signed off whole, with ``--record`` so that the figures went to
``runs/signoff.csv``::

   signoff run signoff/mirror_buffer.toml -D variant=base -j 5 --record --out build/signoff/whole-base
   signoff run signoff/mirror_buffer.toml -D variant=final -j 6 --record --out build/signoff/whole-final

Base revision::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 58 s
   FAIL  antenna      0 of 1 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  crossings    8 of 8 items passed, 141 s
   PASS  grid         7 of 7 items passed, 267 s
   PASS  parasitics   3 of 3 items passed, 342 s
   FAIL  electrical   8 of 19 items passed, 347 s
   FAIL  slack        32 of 39 items passed, 352 s
   PASS  corners      12 of 12 items passed, 353 s
   PASS  bench        15 of 15 items passed, 449 s
   PASS  constrained  19 of 19 items passed, 612 s
   FAIL  clocks       14 of 16 items passed, 612 s
   PASS  exceptions   3 of 3 items passed, 612 s
   PASS  sdc          21 of 21 items passed, 613 s
   FAIL  routing      4 of 14 items passed, 669 s
   PASS  power        4 of 4 items passed, 774 s
   FAIL  lvs          11 of 12 items passed, 898 s
   PASS  macros       15 of 15 items passed, 984 s
   PASS  coverage     3 of 3 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  gatesim      22 of 22 items passed, 1277 s
   PASS  rtl          7 of 7 items passed, 1319 s
   PASS  mutants      2 of 2 items passed, 1420 s
   FAIL  drc          3 of 10 items passed, 1694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mirror_buffer-base (not signed off): 22 passed; failed: routing, antenna, drc, lvs, sla

Final revision::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  placement    3 of 3 items passed, 57 s
   FAIL  antenna      0 of 1 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 139 s
   FAIL  electrical   6 of 19 items passed, 142 s
   PASS  corners      12 of 12 items passed, 145 s
   FAIL  slack        36 of 39 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 177 s
   FAIL  clocks       14 of 16 items passed, 381 s
   PASS  constrained  19 of 19 items passed, 381 s
   PASS  exceptions   3 of 3 items passed, 384 s
   PASS  sdc          21 of 21 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  bench        15 of 15 items passed, 415 s
   PASS  power        4 of 4 items passed, 439 s
   FAIL  routing      4 of 16 items passed, 581 s
   PASS  macros       15 of 15 items passed, 630 s
   FAIL  lvs          11 of 12 items passed, 659 s
   PASS  rtl          7 of 7 items passed, 671 s
   PASS  gatesim      22 of 22 items passed, 696 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 955 s
   FAIL  drc          3 of 12 items passed, 1688 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mirror_buffer-final (not signed off): 22 passed; failed: routing, antenna, drc, lvs, sl

.. list-table:: Misses against the first pass
   :header-rows: 1

   * - Check
     - Base, first pass
     - Base, this pass
     - Final, first pass
     - Final, this pass
   * - Setup at slow_1p08V_125C
     - -5.305 ns, 1,969 endpoints
     - -2.706 ns, 1,902
     - -4.529 ns, 2,286
     - -3.419 ns, 2,362
   * - Hold, worst corner
     - -0.211 ns
     - -0.245 ns, 8 endpoints
     - -0.377 ns
     - -0.034 ns, 8 endpoints
   * - Slew and capacitance pins at slow_1p08V_125C
     - 347 and 184
     - 61 and 18
     - 186 and 87
     - 163 and 44
   * - Router violations (routing check)
     - 14,912
     - 1,440
     - 19,213
     - 2,687
   * - Kit DRC deck
     - 4,367
     - 207
     - 4,819
     - 325
   * - LVS shorts
     - 2,110
     - 45
     - 2,252
     - 41
   * - Antenna nets
     - 377
     - 357
     - 366
     - 410
   * - Clock slew pins at typ_1p20V_25C
     - 0
     - 6
     - 16
     - 4

Passed on both revisions: lock, design, size, structure, placement, equiv, crossings, grid,
parasitics, corners, bench, constrained, exceptions, sdc, power (75.4 mW on base), ir (1.0 mV,
0.09%, on base), macros, coverage, gatesim, rtl, mutants and goals. The scan shift simulation
and the four-state check pass on both final netlists (``make scan-sim STAGE=final`` and
``make four-state STAGE=final``).

Diagnosis and what is open
--------------------------

- The worst setup paths are the snoop's cycle-3 tag compare, from the tag capture flops to
  ``u_snoop.entry_way`` (base), and the tag rewrite data, from ``u_tags.fix_pending`` to the
  tag macro's ``A_DIN`` (final). Both run from the tag channel in the north-west to logic
  placed well away from it. No timing repair ran after detailed routing.
- The repair at global route removed the input buffers of ten ``scan_in`` ports on base
  (electrical ``port_buffers``). Buffer removal must be kept off the port buffers.
- The clock slew misses are on leaf nets of the combining buffer's gated slot clocks.
- The remaining routing violations need more vertical tracks for bank 3's read data beside
  the top bank row, or fewer bits crossing there.
- Cells and macros cover 53.3% of the L on routed base and 56.8% on routed final, against
  about 51% and at most 55%. At placement the floorplan check read 50.0% and 53.1%, so the
  tree, the hold buffers and the repairs added about 11% of cell area, much of it on the
  wire-bound paths above.
- Antenna repair and the ECO stage (``flow/eco.tcl``) did not run in this pass.
