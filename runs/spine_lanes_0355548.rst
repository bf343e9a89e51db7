Spine lanes at the top bank row
===============================

Base B (the flow of a95cf94) routed to 395 router violations after eleven passes in 2 h 11
min, and every one of them lay in x = 980 to 1140 um, y = 660 to 700 um, the top of the spine
where it meets the decoder strip beside the north-west corner of row 3's data macro. Most were
on Metal2 (237 of 395)::

   violation type: Metal Spacing
       srcs: net:net34549 net:_26720_
       bbox = (981.9800, 667.9000) - (982.1800, 668.0950) on Layer Metal2

The nets named there are mostly the bank decoders' own short nets, the read multiplexers
(``sg13g2_a22oi_1``) and the syndrome trees (``sg13g2_xnor2_1``), placed in the spine beside
row 3 and in the strip's corner above it. Cells covered 53% of the spine beside row 3 (1,003
cells, 294 of them buffers of the placement's repair) and 52% of the corner, at the same spot
where every read and write bit of banks 0 to 2 climbs the spine to the strip. The global route
had no overflow there, because it does not count the Metal2 tracks that the cells' pins take.

Whole blockage
--------------

A soft blockage over the spine from row 1 to the top of row 3, with and without 40 um of the
strip above it, moved the decoders out. The syndrome trees, which take bits of all four banks,
were then split between the open foot of the spine beside row 0 and the strip. The worst path
with placement parasitics ran from ``u_data.captured_data[103]`` (1611, 760) down to an
``xor2`` at (1032, 106) and back to (1029, 775): -5.89 ns, and -6.180 and -4.104 ns after the
tree before its repair, against -1.869 ns on base B. Both runs were stopped in the tree's
repair. The specification's earlier trial of the same idea had given the same figure.

Lanes
-----

The kept change keeps every second 10 um column of the spine free of logic (twelve soft
blockages, x = 895.44 to 1125.44 um in steps of 20 um) from the foot of row 3 to 100 um above
its top (``flow/macros.tcl``). The decoders keep the columns between, so they stay on the way
from the channels to the strip at half their former density, and half of the spine's columns
there carry no pins. A second run added a global-route cut of 40% of Metal2 in the spine beside
row 3, to send the transit to Metal4 there; it read -1.263 ns (790 endpoints) after the global
route's repair, against -0.514 ns (503) without it, and was not routed.

Both runs placed and routed base from 3f46c50 with the lanes of 0355548 (the same script,
whose comment was reworded before the commit), with ``make -f mk/flow.mk route VARIANT=base
FLOW_CORES=7``.

.. list-table:: Base B (a95cf94) and the lanes, the flow's own figures at slow_1p08V_125C
   :header-rows: 1

   * - Stage
     - Base B
     - Lanes
   * - After the tree, after its repair
     - -0.485 ns
     - -0.556 ns, 38 endpoints
   * - Global route, after its repair
     - -0.216 ns, 8 endpoints, no overflow
     - -0.514 ns, 503 endpoints, no overflow
   * - Routed wire length
     - 4.99 m
     - 5.15 m
   * - Router violations after eleven passes
     - 395
     - 1
   * - Detailed route time
     - 2 h 11 min
     - 30 min
   * - Routed setup, hold (ECO's extraction)
     - -0.776 ns, 282; -0.096 ns, 8
     - -1.208 ns, 595; -0.195 ns, 23
   * - Routed slew, capacitance pins
     - 25, 24
     - 33, 24

The detailed router's passes went 30,904, 11,681, 10,789, 309, 29, 11, 10, 10, 1 and stayed at
1 (a Metal3 spacing fault west of the arms). The routed worst path still zig-zags through the
spine: ``u_data.captured_data[103]`` at (1645, 212) to syndrome gates at (1324, 680), (1128,
673), (1112, 457) and (1113, 363), and back up to ``u_snoop.line_data[208]`` at (1368, 888).

Timing ECO on the lanes
-----------------------

The ECO of 3f46c50 (``make -f mk/flow.mk final VARIANT=base FLOW_CORES=8``) then ran on the
routed database. Its three timing rounds routed cleanly, unlike base B's, where each round left
more violations in this corner (800, 1,540, 2,276):

.. list-table:: ECO rounds on the lanes, the ECO's own figures
   :header-rows: 1

   * - Round
     - Cells added, resized; nets rerouted
     - Router violations
     - Setup after the round's route
     - Hold
     - Slew, capacitance pins
   * - 1
     - 391, 106; 1,096
     - 1
     - -0.181 ns, 41 endpoints
     - +0.021 ns
     - 7, 0
   * - 2
     - 17, 7; 76
     - 2
     - -0.085 ns, 4 endpoints
     - +0.021 ns
     - 6, 0
   * - 3
     - 2, 0; 12
     - 3
     - -
     - -
     - -

Its antenna rounds took 376 nets to 7, 1 and 0, but each routed the repaired nets from new
global routes, and those ran through the same corner: 92, 162 and 232 router violations, 227
of the 232 in x = 1080 to 1140 um, y = 660 to 720 um. After the cleanup round, 232 were
left, setup was -0.635 ns (153 endpoints), hold -0.006 ns (2), with 3 slew and 2
capacitance pins and 2 antenna nets.

The antenna rounds now keep the global route of each net from before the repair, with a
bridge to its new diode, as the timing rounds do (``snapshot_guides`` in ``flow/eco.tcl``,
e50970c). With that, 587 diodes went on 376 nets and 371 of them kept their routes: 376 to 13
to 0 nets in two rounds, with 3 router violations, 9 minutes in all. Setup still went from
-0.085 to -0.394 ns (59 endpoints) and slew from 6 to 16 pins. The worst slew and capacitance
pins were three ``sg13g2_buf_1`` of the placement's repair beside row 1 (x = 1024 um, y = 272
um) driving 0.33 to 0.48 pF up to loads in the strip at y = 690 to 710 um.

A whole sign-off of that database (``signoff run signoff/mirror_buffer.toml -D variant=base
-j 5``) passed routing, LVS, antenna, clocks and macros, read the same timing as the ECO, and
could not read the netlist: the drive buffers' nets had the names of their buffers::

   ERROR power        0 of 1 items passed, 123 s
           error run: yosys exited with 1: .../layout/final.v:245688: ERROR: Failed to detect
           width for identifier \eco_drive38077!

so the power, IR drop, netlist and gate-level checks did not run, and 138 nets had no
parasitics. Those nets are now named ``eco_drive_net``, and one closing timing round runs
after the antenna rounds and the cleanup (0d4a7da):

.. list-table:: After the ECO of 0d4a7da on the lanes, the ECO's own figures
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew, capacitance pins
     - Router violations
     - Antenna nets
   * - Routed
     - -1.208 ns, 595
     - -0.195 ns, 23
     - 33, 24
     - 1
     - 378
   * - After the three timing rounds
     - -0.085 ns, 4 (before round 3)
     - +0.021 ns
     - 6, 0
     - 3
     - 376
   * - After the antenna rounds and cleanup
     - -0.394 ns, 59
     - -0.001 ns, 1
     - 16, 4
     - 3
     - 0
   * - After the closing round (36 cells added, 4 resized, 94 nets rerouted)
     - -0.133 ns, 12
     - -0.000 ns, 1
     - 8, 0
     - 3
     - 0

Whole sign-off
--------------

The views were then built from that database (``make handoff VARIANT=base``, copied into
views/base at 03fee4c), and sign-off ran whole at 03fee4c with ``signoff run
signoff/mirror_buffer.toml -D variant=base -j 5 --record`` in about 25 minutes::

   OPEN  electrical   11 of 19 items passed, 369 s
   OPEN  slack        36 of 39 items passed, 370 s
   PASS  clocks       16 of 16 items passed, 629 s
   PASS  drc          3 of 3 items passed, 1444 s
   SIGNOFF OPEN mirror_buffer-base (not signed off): 27 passed; open: slack, electrical;
   not applicable: lock, frozen, levels, faults, record

.. list-table:: Base A's whole sign-off (fifth routed pass) and the lanes' base
   :header-rows: 1

   * - Check
     - Base A
     - Lanes, ECO of 0d4a7da
   * - Setup at slow_1p08V_125C
     - -1.478 ns, 852 endpoints
     - -0.133 ns, 12 endpoints
   * - Hold at fast_1p32V_m40C
     - +0.025 ns
     - -0.0005 ns, 1 endpoint (a scan input of ``u_entries.owner[43][0]``)
   * - Slew, capacitance pins at slow_1p08V_125C
     - 21, 13
     - 8, 1
   * - Clock slew at typ_1p20V_25C
     - 1 pin, 303.7 ps
     - none over, 126.5 ps worst
   * - Routing, DRC, LVS, antenna
     - pass
     - pass
   * - IR drop, power
     - 0.077%, 65.3 mW
     - 0.072% (0.862 mV on VDD), 65.8 mW
   * - Cell area, wire length
     - 884,881 um2, 4.99 m
     - 890,731 um2, 5.16 m
   * - Utilization after routing (``scripts/check_floorplan.py``)
     - 53.2%
     - 53.4%

The scan shift simulation (``make scan-sim STAGE=final``: 5,623 flops on eight chains, the
longest 737) and the four-state run (``make four-state STAGE=final``: 1,000 cycles) pass on
its netlist, and the floorplan check passes on its ``6_final.odb``. The worst setup path runs
from bank 2's capture flop ``u_data.captured_data[129]`` through the syndrome tree to
``u_snoop.data_uncorrectable_words[2]``. The slew pins are bank 3's ``A_REN`` (0.800 ns) and
bank 2's write data ``A_DIN[40..47]`` behind routed wire round the spine, and the capacitance
pin is a tag macro's ``A_DOUT[59]`` (64.43 fF against 64).

Not done here: the final revision on the lanes was judged at global route only (-2.478 ns
after the repair, 2,124 endpoints, no overflow), which is outside the rule for detailed
routing, so it was not routed. Its worst path with placement parasitics ran from
``u_data.captured_data[118]`` through the syndrome gates at x = 1,800 um to
``u_snoop.data_uncorrectable_words[2]`` placed at x = 523 um.
