Whole sign-off of both revisions at 776b8b1
===========================================

The routed databases of the first routed pass (runs record Routing of both revisions at
776b8b1) were signed off whole, each revision with its own output folder and five jobs::

   signoff run signoff/mirror_buffer.toml -D variant=base -j 5 --out build/signoff/whole776-base
   signoff run signoff/mirror_buffer.toml -D variant=final -j 5 --out build/signoff/whole776-final

Both runs ended with a verdict, after 36 minutes (base) and 37 minutes (final). The mutant
check ended last but one, at 31 and 34 minutes, and the kit's DRC deck last. The configuration already held the base revision's allowance for the
constant upper response-code bit, so structure passed on both.

Verdicts
--------

Base revision::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  crossings    8 of 8 items passed, 142 s
   FAIL  antenna      0 of 1 items passed, 212 s
   PASS  grid         7 of 7 items passed, 268 s
   PASS  parasitics   3 of 3 items passed, 314 s
   FAIL  electrical   6 of 19 items passed, 318 s
   FAIL  slack        31 of 39 items passed, 321 s
   PASS  corners      12 of 12 items passed, 321 s
   PASS  bench        15 of 15 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 535 s
   PASS  power        4 of 4 items passed, 732 s
   FAIL  lvs          11 of 12 items passed, 830 s
   PASS  exceptions   3 of 3 items passed, 930 s
   PASS  clocks       16 of 16 items passed, 930 s
   PASS  constrained  19 of 19 items passed, 930 s
   PASS  sdc          21 of 21 items passed, 931 s
   FAIL  routing      4 of 15 items passed, 1226 s
   PASS  macros       15 of 15 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  gatesim      22 of 22 items passed, 1323 s
   PASS  rtl          7 of 7 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1866 s
   FAIL  drc          3 of 10 items passed, 2134 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mirror_buffer-base (not signed off): 23 passed; failed: routing, antenna, drc, lvs, sla

Final revision::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  crossings    8 of 8 items passed, 147 s
   FAIL  antenna      0 of 1 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 329 s
   FAIL  electrical   6 of 19 items passed, 330 s
   FAIL  slack        32 of 39 items passed, 336 s
   PASS  corners      12 of 12 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 548 s
   FAIL  clocks       14 of 16 items passed, 825 s
   PASS  constrained  19 of 19 items passed, 825 s
   PASS  exceptions   3 of 3 items passed, 825 s
   PASS  sdc          21 of 21 items passed, 826 s
   PASS  equiv        6 of 6 items passed, 1011 s
   PASS  bench        15 of 15 items passed, 1016 s
   FAIL  lvs          11 of 12 items passed, 1022 s
   FAIL  routing      4 of 16 items passed, 1218 s
   PASS  macros       15 of 15 items passed, 1251 s
   PASS  power        4 of 4 items passed, 1251 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  rtl          7 of 7 items passed, 1849 s
   PASS  gatesim      22 of 22 items passed, 1851 s
   PASS  mutants      2 of 2 items passed, 2017 s
   FAIL  drc          3 of 12 items passed, 2244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mirror_buffer-final (not signed off): 22 passed; failed: routing, antenna, drc, lvs, sl

Misses and their figures
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - slack, setup at slow_1p08V_125C
     - -5.305 ns, 1,969 of 11,396 endpoints, TNS -1,829 ns
     - -4.529 ns, 2,286 of 12,376 endpoints, TNS -3,125 ns
   * - slack, setup at typ_1p20V_25C
     - -0.235 ns, 1 endpoint
     - met
   * - slack, hold (worst corner)
     - -0.211 ns at fast_1p32V_m40C, 142 endpoints
     - -0.377 ns at slow_1p08V_125C, 36 endpoints
   * - electrical, slew at slow_1p08V_125C
     - 347 pins, worst 6.99 ns against 2.507
     - 186 pins, worst 5.25 ns
   * - electrical, capacitance at slow_1p08V_125C
     - 184 pins, worst 608 fF against 300
     - 87 pins, worst 602 fF
   * - clocks, slew at typ_1p20V_25C
     - met
     - 16 clock pins, worst 265 ps against 150
   * - antenna
     - 377 nets, worst ratio 283
     - 366 nets, worst ratio 308
   * - routing (rule violations, shorts)
     - 14,912 violations, mostly Metal2 shorts (8,250) and spacing (5,619), 5,556 shorts
     - 19,213 violations, Metal2 shorts (9,881) and spacing (5,873), 5,662 shorts
   * - drc, the kit's deck
     - M2.b 4,057, M4.b 126, M3.b 90, M2.a 39, M4.e 19, V4.b 19, M5.b 17
     - M2.b 4,308, M4.b 214, M3.b 132, V4.b 49, M4.e 48, M5.b 43, M2.a 18, off-grid 6, M1.b 1
   * - lvs
     - 2,110 shorts
     - 2,252 shorts
   * - record
     - runs/signoff.csv had no row yet
     - same

Everything else passed on both revisions: lock, design, size, structure, placement, equiv,
crossings, grid, parasitics, corners, bench, coverage, power, ir, macros, exceptions,
constrained, sdc, gatesim, rtl, mutants and goals, and clocks on base. The power check gave
75.3 mW (base) and 83.4 mW (final) on the workload window at typ_1p20V_25C, and ir passed
against 3% on both rails. The mutant check found the same survivors as CI.

Diagnosis
---------

The routing, drc and lvs misses are the detailed router's open violations after three
passes, and the antenna misses come from leaving antenna repair out. The slack and
electrical misses come from routing with no repair after the tree: the worst setup paths
run from the bank capture flops to the combining buffer and from the tag capture flops to
the entry flops and the error counters, across the die, and the worst slew and capacitance
pins sit on the long wires of those paths. The final revision's clock slew miss is on leaf
nets of the combining buffer's gated slot clocks.

A map of the detailed router's violations over 120 um tiles shows them spread over the
whole west arm and the neck, at 50 to 440 a tile, where the cells fill about half of each
tile. The global route had used 51.6% of Metal2 and 53.4% of Metal3 there, against 28.4%
of Metal4 and 23.0% of Metal5. The next pass therefore holds back more of Metal2 and Metal3
in the logic arms, as recorded in Global routing with a heavier cut in the logic arms.
