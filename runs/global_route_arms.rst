Global routing with a heavier cut in the logic arms
===================================================

The first routed pass left about 15,000 detailed-routing violations on the base revision,
mostly Metal2 shorts and spacing, spread over the west arm and the neck where the cells fill
about half of each 120 um tile (runs record Whole sign-off of both revisions at 776b8b1). Its
global route had held back 0.3 of Metal2 and Metal3 and 0.15 of Metal4 and Metal5 everywhere,
and used those layers as follows::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          366653        189353           51.64%             0 /  1 / 54
   Metal3          461868        246662           53.41%             4 /  1 / 25
   Metal4          445141        126265           28.37%             1 /  3 / 411
   Metal5          571033        131113           22.96%             3 /  0 / 20
   Total          1844695        693393           37.59%             8 /  5 / 510

Metal2 and Metal3 also carry every pin access of the cells, so the global route left the
detailed router too few of their tracks in the arms, while Metal4 and Metal5 were three
quarters free.

Trials
------

Each trial routed the 776b8b1 base tree database (``4_cts.odb``) with ten congestion
iterations on three threads (``flow/congestion.tcl``), changing only the adjustments.

.. list-table::
   :header-rows: 1

   * - Metal2 and Metal3 cut
     - Metal2 demand
     - Metal4 demand
     - Overflow
     - Over the bank rows
   * - 0.3 and 0.3 everywhere (the first pass)
     - 189,353
     - 126,265
     - 510
     - most
   * - 0.65 and 0.5 everywhere
     - 111,503
     - 195,259
     - 3,646
     - 3,456
   * - 0.65 and 0.5 in the arms, none elsewhere
     - 137,681
     - 166,209
     - 457
     - 425
   * - the same, 0.3 and 0.3 in the bank rows, spine and strip
     - 129,236
     - 176,895
     - 1,812
     - 1,664
   * - the same, 0.15 and 0.15 there
     - 134,267
     - 170,916
     - 1,586
     - 1,330
   * - 0.65 and 0.5 in the arms, 0.65 and 0.3 in the decoder strip
     - 133,121
     - 171,130
     - 1,689
     - 1,476

Almost all of the overflow sits over the top bank row (y = 578 to 696 um) on gcells with no
vertical track, on the nets ``u_data.captured_data`` of bank 3. Those capture flops stand in
channel B and their data climb to the decoder strip through the spine. Any cut of Metal2 in
the spine, or of the strip's layers where the spine ends, leaves fewer vertical tracks than
read bits, and the router then crosses the row. The arms alone were therefore given the
heavier cut, and the bank rows, channels, spine and strip none (``flow/global_route.tcl``).

The router's resource summary is wrong once a region adjustment is set (Metal2 then reads
3,114,799 tracks, a negative reduction). Setting the old 0.3 cut as a region over the whole
core in place of the layer cut gave the same demand as the layer cut (188,930 on Metal2,
244,846 on Metal3, 363 gcells of overflow), so the regions route as intended and only the
summary line is wrong.

Clock-net rules
---------------

With the heavier cut everywhere, the router gave up the tree's non-default rules one clock
net per round of ten congestion iterations (``GRT-0273 Disabled NDR (to reduce congestion)``),
and the 93 nets that carry a rule would have taken rounds without end. The trial was stopped
after seven such rounds in about six minutes. The rules are now taken off every net before
global routing, and the same trial without them finished in 1 min 29 s.

Repair at global route
----------------------

The flow's repair on the global routes was run again on the same database with the new
adjustments (``do-5_1_grt``, four threads). Its repair_design inserted 67 buffers in 24 s,
and its incremental route ended after three congestion iterations. Its repair_timing of all
1,900 failing endpoints ran for more than 12 minutes and had moved the worst slack only from
-2.679 to -2.289 ns, stuck on ``u_counters.events_q[0]``::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.679 |     -477.8 |    -1140.1 |   1900 | u_counters.events_q\[0\]$_DFF_PN0_/D
    2180* |       9 |     364 |      247 |      0 |   149 |    +0.4% |   -2.289 |     -301.8 |     -425.8 |   1900 | u_counters.events_q\[0\]$_DFF_PN0_/D

It was stopped. That endpoint is the protocol-error count: the path ran from the tag capture
flops in the north-west through the cycle-3 compare to the error counters at the south edge,
1.5 mm away, in one cycle (-0.316 ns with placement parasitics, -2.585 ns with global-route
parasitics). The snoop pipeline now registers that event before the counters, as it already
did for its other counts (commit f8fa89c). The repair at global route now takes the worst
tenth of the failing endpoints only.

Not checked here: the detailed routing of these settings, which the next full pass gives.
