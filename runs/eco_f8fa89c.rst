Timing ECO on the routed base at f8fa89c
========================================

The timing ECO stage ran once on the routed base revision of the runs record Second routed
pass at f8fa89c, with the scripts of commit 7bdc7a3 (``flow/eco.tcl``, ``flow/extract.tcl``).
The routed ORFS tree of that pass was copied into ``build/flow/base`` first, so the stage read
``5_route.odb`` and wrote ``6_1_fill.odb`` there::

   make eco VARIANT=base
   make final VARIANT=base
   signoff run signoff/mirror_buffer.toml -D variant=base --only slack,electrical,antenna,routing --out build/signoff/eco-base -j 4

Each step ran on four threads. The final revision was not run.

The stage
---------

The stage extracts the saved database in a session of its own, with the platform's rules and
the kit's via resistances (the database carries 2 ohm a cut from the flow's layer settings, the
technology LEF 20 ohm), and writes one SPEF per corner with the capacitance scaled by 1.12 for
slow and 0.88 for fast. On the routed database it read exactly what sign-off had read::

   eco: routed setup WNS -2.706 ns, TNS -1410.6 ns, 1989 endpoints
   eco: routed hold WNS -0.245 ns, TNS -0.555 ns, 8 endpoints
   eco: routed slew 61 pins, capacitance 18 pins
   eco: routed antenna 357 nets

It then buffers the ports that meet logic directly, holds every port buffer during the slew and
setup repairs, repairs hold, legalizes the new and resized cells with the others locked, takes
the wires off every changed net, routes those nets globally and in detail, and repairs antennas
with diodes for up to three rounds while the count falls::

   eco: 11 ports buffered with sg13g2_buf_1: scan_in[3], scan_in[4], scan_in[5], scan_in[6], scan_in[7], scan_mode, scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[7]
   eco: 814 port buffers held
   eco: 406 cells added, 588 resized, 17 removed, 2737 nets rerouted
   eco: antenna round 1, 372 to 13 nets
   eco: antenna round 2, 13 to 1 nets
   eco: antenna round 3, 1 to 0 nets

The 406 cells are 325 setup buffers, 65 hold buffers, 5 buffers from ``repair_design`` and
the 11 port buffers. The antenna rounds added 598 diodes. Cell area went from 886,948 to
897,742 um2 (53.3% to 53.7% of the L).

.. list-table:: Step times
   :header-rows: 1

   * - Step
     - Minutes
   * - Extraction and timing before
     - 1.3
   * - ``repair_design``
     - 0.2
   * - Setup repair
     - 6.4
   * - Hold repair
     - 0.1
   * - Legalization and global route of the changed nets
     - 0.8
   * - Detailed route, seven passes
     - 26.4
   * - Antenna rounds 1, 2 and 3, each with a detailed route
     - 28.2, 20.2, 14.4
   * - Extraction and timing after
     - 0.6
   * - ``make final`` (report, GDS)
     - 2.6
   * - Sign-off groups slack, electrical, antenna and routing
     - 5.3

Stops and their fixes
---------------------

``make eco`` depended on ``make route``, which rebuilds the block from synthesis whenever a
source file is newer than the results, as in a fresh checkout. The stage now starts from
``5_route.odb`` as it stands, and a stamp keeps ``make final`` from running it again.

Setup repair stopped after 20 moves when a global route had been opened with
``global_route -start_incremental`` before the repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

An incremental route opened on the loaded database holds no routes, and a trial that changed
five nets inside it rerouted none (``[INFO GRT-0009] rerouting 0 nets.``). The earlier trial's
RSZ-0074, a route found to 1 of 3 pins, points to the same cause. The stage therefore repairs
on placement estimates over the extracted wires, and after legalization it runs a plain
``global_route`` with the routing stage's settings. That route passes over every net that
keeps its detailed wires and took 32 s for the 2,737 changed nets.

Hold repair stopped on a held port buffer::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'upd1_req_addr[23]'.

The port buffers are now held through ``repair_design`` and setup repair, and released ahead of
hold repair.

The first detailed route after antenna repair refused the repair's global routes::

   [ERROR DRT-0352] Input route guides are congested.

The arms' held-back tracks leave a few gcells over, as in the routing stage, so
``repair_antennas`` now runs with ``-allow_congestion``.

Results
-------

.. list-table:: Sign-off of the routed base before and after the ECO
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup at slow_1p08V_125C
     - -2.706 ns, 1,902 endpoints, 1402 ns in all
     - -2.713 ns, 1,625 endpoints, 2248 ns in all
   * - Hold, worst corner
     - -0.245 ns, 8 endpoints
     - met, +0.010 ns at fast_1p32V_m40C
   * - Slew and capacitance pins at slow_1p08V_125C
     - 61 and 18
     - 24 and 21
   * - Ports meeting logic without a buffer
     - 10
     - 0
   * - Antenna nets
     - 357
     - 0
   * - Router violations (routing check)
     - 1,440
     - 2,055
   * - Metal4 shorts (to a supply strap)
     - 348 (224)
     - 1,489 (1,428)
   * - Shorts between nets (trace)
     - 408
     - 193

The ``eco:`` lines after the stage agree with sign-off: setup -2.713 ns, hold +0.010 ns, 24
slew and 22 capacitance pins (sign-off counts 21 in the func mode and 22 in shift).

Hold, slew, the port buffers and the antennas improved. Setup did not. Setup repair ended at
an estimated -0.155 ns::

   final |      17 |     598 |      325 |      0 |   229 |    +0.4% |   -0.155 |       -5.1 |       -1.2 |     34 | u_snoop.data_uncorrectable_words\[3\]$_DFF_P_/D

but the rerouted nets came out far longer than their estimates. Between the SPEFs before and
after, 102 nets gained more than 50 fF and the worst 392 fF. The ECO's global route counts no
usage for the wires already in place (0.43% usage, 884 gcells over), so its guides run through
the full spine and the detailed router detours there. The worst path now passes ``_51478_``
(sg13g2_nand3_1), whose load buffer ``place23828`` was removed by setup repair. Its net grew
from 0.3 fF to 258 fF and the gate takes 2.76 ns.

Each detailed route also added router violations, whatever it rerouted. The router's own counts
after the ECO route and the three antenna rounds were 1,597, 3,540, 5,451 and 7,356, for 372, 13
and 1 nets repaired. Sign-off's checker counts 2,055 on the result, most of them new Metal4
shorts to a supply strap. The new buffer at ``scan_in[6]`` drives 497 fF, the worst
capacitance pin.

Not run: the drc, lvs and the other sign-off groups on this database, and the stage on the
final revision. The routed database of the main checkout was not changed, so the sign-off
figures of the README still stand for it.
