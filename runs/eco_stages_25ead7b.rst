ECO in stages on the eighth routed pass
=======================================

The eighth pass's routed base (placement of 6d0d8be, routed database of the runs record Eighth
routed pass with the port buffers at their pins) was taken through the ECO a third time, after
which the ECO was split into three stages with a saved database after each, so that the antenna
repair and the closing rounds each run in a session of their own, and the closing rounds were
given a clock delay for registers that sizing could not close.

Third run of the one-session ECO
--------------------------------

The third run (ef92d6a) kept the global routes of clock nets as well as signal nets through the
diode rounds, and gave every net that kept its detailed wires its global route from before each
global route back. It repeated the second run exactly up to the diodes: round 1 -0.327 ns (19
endpoints), round 2 -0.148 ns (7), the same cells and nets. In every one of its routes the
global route had left the guides of all some 57,000 wired nets as they were (0 given back), so
the global route itself moves no net.

Its first diode round gave 299 nets a diode, and all 299 kept their global routes, but before
the first closing round setup read -2.838 ns (540 endpoints) and hold -1.292 ns (91), as in the
second run. A comparison of every net's wire length in the routed database and in the database
saved at the first closing round showed where: nets that had no diode and no moved pin came out
of the diode round with new guides and wires 1.6 to 2.5 mm longer, round bank 3's corner.

.. list-table:: Wires of nets without a diode, before the ECO and after the third run's diode rounds
   :header-rows: 1

   * - Net
     - Routed
     - After the diodes
   * - ``net33344`` (bank 0 capture data to the syndrome in the strip)
     - 1,622 um, 27 guides
     - 4,098 um, 138 guides
   * - ``clknet_3_3_0_u_data.capture_clk``
     - 1,184 um, 47 guides
     - 3,608 um, 181 guides
   * - ``u_data.captured_data[147]``
     - 1,142 um, 24 guides
     - 3,451 um, 168 guides

Before the repair 58,041 nets had detailed wires; the route after it found 56,849, of which 299
had been taken off by the ECO for their diodes. The detailed route of that round began with
79 mm more wire than the round before (5,234,640 to 5,313,916 um). The antenna repair, which
routes its diode connections with the global router, had therefore taken the wires of some 900
more nets and given them new global routes. The same repair, run on the database saved after
the timing rounds (``5_4_eco_route.odb``) in a session of its own, changed the wires and guides
of no net other than the 299 that it gave a diode. What the one session holds that makes the
difference (the global router's state from the timing rounds' routes is the likely part) was not
traced.

Three stages
------------

The ECO now runs as three stages, each a make target with its own stamp and a saved database:

- ``flow/eco.tcl``: leaf and drive buffers, setup and hold repair in up to three rounds on
  extracted wires, each routed incrementally; writes ``5_4_eco_route.odb``.
- ``flow/eco_antenna.tcl``: diodes while the antenna count falls; writes
  ``5_5_eco_antenna.odb``.
- ``flow/eco_closing.tcl``: up to four closing rounds, each followed by diodes for what it
  rerouted, then fill; writes ``6_1_fill.odb``.

The procedures they share are in ``flow/eco_common.tcl``. After every antenna repair, every net
also gets the global route that it had before the repair back, not only the ones given a diode.

On the eighth pass the first stage is the third run's database after its timing rounds (the
split leaves their code as it ran, and the first diode round of the new second stage kept the
same 299 nets and bridged the same 313 pins as the third run's). Its stamp was set by hand.

.. list-table:: Second stage on the third run's database, a session of its own (dc7c148)
   :header-rows: 1

   * - Step
     - Antenna nets
     - Router report lines, time
     - Nets given their old global routes back besides the diode nets
   * - Diode round 1 (496 diodes, 299 nets)
     - 299 to 3
     - 175, 24.3 min
     - 0
   * - Diode round 2 (3 diodes)
     - 3 to 0
     - 350, 20.1 min
     - 0

Before the first closing round the ECO's extraction read setup -0.147 ns (9 endpoints), hold
+0.016 ns, and one slew or capacitance pin. Setup was where the timing rounds had left it
(-0.148 ns): the diode rounds no longer cost timing.

Clock delay for the last setup misses
-------------------------------------

The nine endpoints were registers of the snoop's cycle-6 decode (``u_snoop.line_poison``,
``data_uncorrectable_words``, ``line_data[255]``) at the end of the syndrome paths from bank 0,
which sizing had not shortened in rounds 2 and 3: bank 0's capture flops at y = 215 um drive
a 0.5 pF wire to the strip at y = 699 um, and the decode crosses the spine to the strip. Their
clocks arrived 0.28 ns before those of the bank capture flops, while their own outputs had 3.7
to 6.3 ns of setup slack and their inputs 0.15 to 0.52 ns of hold slack. The closing rounds
now give such registers one delay cell (``sg13g2_dlygate4sd1_1``) between their leaf clock net
and their clock pins, chosen on the extracted wires before the sizing, where the outputs have 1
ns of setup slack and the inputs 0.15 ns of hold slack (``ECO_SKEW_*`` in the configuration).
On the database before the first closing round one such cell before the four
``line_poison`` registers delayed their clock by 0.227 ns at slow_1p08V_125C, with a slew of 88
ps, and by 0.106 ns at fast_1p32V_m40C. The hold repair of the same round follows, so a hold miss that the delay makes is repaired
before the route.

The capacitance violators are now read from the violator list as well as the plain report: the
list named four pins over 0.30 pF (the port buffers ``input5382``, ``input5389`` and
``input5411`` at their pins, and ``u_snoop.held_data[69]``), where the plain report had named
one a round.

Closing stage and sign-off
--------------------------

The third stage ran at 25ead7b on the second stage's database with ``make -f mk/flow.mk final
VARIANT=base FLOW_CORES=7`` (the stamps of the first two stages set by hand, as above), then
``make views VARIANTS=base``:

.. list-table:: Third stage, the ECO's own extraction at slow_1p08V_125C
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew or capacitance pins
     - Router report lines, time
   * - Before closing round 1
     - -0.147 ns, 9
     - +0.016 ns
     - 5
     - 350
   * - Closing round 1 (4 clock delay cells for 8 registers, 5 drive buffers; 22 nets rerouted)
     - +0.002 ns, 0
     - +0.014 ns
     - 1
     - 164, 19.0 min
   * - Closing round 2 (1 buffer beside a load, 2 nets rerouted)
     - +0.002 ns, 0
     - +0.014 ns
     - 0
     - 328, 24.7 min

Nothing failed before closing round 3, so the stage filled the rows and ended. No antenna net
was left. An earlier run of the stage at a900af2, which read only the plain capacitance report,
reached +0.006 ns after its first round but fixed one capacitance pin a round and was stopped in
its fourth round; a run at 500e7e8 chose the clock delays after the sizing and found no failing
endpoint, because the resized cells' nets were then estimated from placement.

The whole sign-off with ``--record`` ran from a checkout of 437bfea, whose views/base are the
ones this build wrote, with ``signoff run signoff/mirror_buffer.toml -D variant=base --record
-j 8`` (1,569 s): SIGNOFF FAIL, 25 passed; failed routing, drc, lvs and clocks.

.. list-table:: Sign-off of base, eighth pass after the staged ECO (437bfea)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - passes: setup +0.002 ns at slow_1p08V_125C, hold +0.014 ns (seventh pass -0.172 ns)
   * - electrical, antenna
     - pass (no slew, capacitance or antenna fault)
   * - clocks
     - 1 clock pin over 150 ps at typ_1p20V_25C: 181 ps at
       ``u_buffer.g_group[1].g_slot[0].data_q[45]``, a register behind a slot's clock gate,
       whose leaf buffer at (640, 393) um drives six registers on both sides of bank 2's check
       macro over 985 um of wire (design review C6)
   * - routing
     - 156 faults by the router's rules (18 spacing, 138 short) and 80 shorts between nets, all
       but two north-west of bank 3's data macro (x = 1,040
       to 1,160 um, y = 640 to 720 um), where the router's own report had 126 lines after
       detailed routing and 328 after the ECO; two Metal2 shorts to VSS at (401, 367) um
   * - drc
     - 16 faults of the kit's deck in the same corner (M2.a 2, M2.b 8, M3.b 2, M4.b 3, M5.b 1)
   * - lvs
     - 18 shorts, from the same corner's shorts (two of them join VDD and VSS to signal nets)
   * - ir, power
     - pass: worst static drop 1.29 mV on VDD; 66.4 mW
   * - every other check
     - passes (bench, coverage, mutants, equivalence, gate-level simulation, crossings, grid,
       macros, placement, constraints)

The own checks on the same build pass: ``make scan-sim four-state VARIANT=base STAGE=final``
(5,623 flops on 8 chains; 1,000 cycles with no unknown output), and
``scripts/check_floorplan.py`` on its ``6_final.odb`` reads 53.4% of the L (inside the own
check's 46 to 55% for base, above the plan's 51%).

The seventh pass's sign-off found none of the router's 51 to 136 markers in this corner; the
ECO's routes took them from 126 to 328 lines here, and sign-off now finds them. Setup passes on
a routed base for the first time, with hold, slew, capacitance and antenna. What is open on base is the router's cluster at bank 3's corner (design review
C1) and one clock pin behind a slot's clock gate (C6).

Final revision with the same flow
---------------------------------

The final revision, placed with the flow of dfe4d9f (tag captures held, port buffers at their
pins; -2.894 ns at global route), was routed as well, to measure it with this flow: detailed
routing took 47 minutes and left 3 violations (base: 1 h 29 min and 126). Routed, the ECO read
-4.343 ns (2,759 endpoints) and hold -0.114 ns. Its timing rounds ran in the one-session ECO of
ef92d6a (-2.884 ns before round 2, -2.513 ns before round 3); the diode stage then ran at 500e7e8
(the same diode code as 25ead7b) and took 243 nets to 0 in two rounds, its second round giving
6 other nets their old global routes back, which shows that a session of its own lessens the
repair's side effect on other nets but does not remove it. The closing stage at 25ead7b delayed
the clocks of 40 to 43 leaf nets a round:

.. list-table:: Final revision, the ECO's own extraction at slow_1p08V_125C
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew or capacitance pins
   * - Before closing round 1
     - -1.895 ns, 1,204
     - -0.111 ns, 2
     - 18
   * - Before closing round 2
     - -1.337 ns, 1,143
     - -0.110 ns, 3
     - 0
   * - Before closing round 3
     - -1.172 ns, 1,113
     - -0.111 ns, 2
     - 0

The stage was in its third closing round when this record was written, and the final revision
has no sign-off with this flow; its recorded figures remain the seventh pass's.

