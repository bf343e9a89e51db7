Eighth routed pass with the port buffers at their pins
======================================================

Base was placed and routed again with the tag capture flops held at their pin edges (0843a24),
and with each port buffer moved onto its pin after global placement (6d0d8be), then the ECO of
3e34538. The final revision was placed with the same flow up to global route and stopped there.

Port buffers
------------

In the seventh pass the ECO's reroute of two port nets left two Metal3 spacing faults at the
pins ``upd1_req_data[55]`` and ``upd2_req_data[26]`` (M3.b). The port nets were long: global
placement pulls each port buffer to the logic that it serves, and no cell drives a port's own
net inside the block. On placed base the west edge's 480 port buffers lay a median 237 um, at
the 90th percentile 970 um, and at most 1,433 um from their pins, and on the routed database of
the seventh pass the port nets had a median of 80 um of wire, a 90th percentile of 1,012 um and
at most 2,465 um (``upd0_req_data[45]``), run along the west edge on Metal2 and Metal4. Such a
net breaks the antenna rule, and the ECO gave both faulty nets new pins: a diode on
``upd1_req_data[55]`` and a hold delay cell between ``upd2_req_data[26]`` and its buffer.

``flow/port_buffers.tcl`` (sourced at the end of the scan stitch, after global placement) moves
each of the 811 port buffers onto its pin, and detailed placement legalizes it there; four
``upd*_rsp_code[1]`` outputs are tied in base and have none. Placed base with ideal clocks
read -0.748 ns with 20 failing register families against -0.719 ns and 18 without the move,
within the placement's own variation. On the routed database the port nets have a median of
13.8 um of wire and at most 34.1 um (``scan_in[0]``). The ECO now also delays a hold miss
that has 1 ns of setup slack at its load before the hold repair runs (3e34538), because the
repair puts its delay cell at the driver, which for an input port is the port's own net.

Both changes were judged at placement and after the tree, then routed:
``make -f mk/flow.mk route VARIANT=base FLOW_CORES=7`` at 6d0d8be (the ECO's script of
3e34538 in place), and, as a comparison without the port buffers moved, the same at 3f17eb4 at
eight threads. The comparison's detailed route was stopped twice, once by mistake with the final
revision's run and once after its tenth pass, because it could not finish its ECO in time to be
used; its figures end at global route.

Figures
-------

.. list-table:: The flow's own figures at slow_1p08V_125C (routed: the ECO's extraction)
   :header-rows: 1

   * - Stage
     - Base, seventh pass (419312f)
     - Base, tag captures held (3f17eb4)
     - Base, port buffers at pins (6d0d8be)
     - Final, tag captures held (3f17eb4)
   * - After the tree's repair (placement parasitics)
     - -1.191 ns, 159 endpoints
     - 0.000 ns, 0 (-1.532 ns before it)
     - 0.000 ns, 0 (-1.492 ns before it)
     - -1.489 ns, 1,843
   * - Hold buffers of the tree's repair
     - -
     - 114
     - 258
     - 257
   * - Global route before and after its repair, overflow
     - -1.048 ns after, 228, 0
     - -1.654 ns before, -0.441 ns after, 461, 0
     - -1.875 ns before, -0.391 ns after, 448, 0
     - -3.103 ns before, -2.251 ns after, 2,333, 0
   * - Global-route wire length
     - 6.55 m
     - 6.43 m
     - 6.42 m
     - -
   * - Router violations after eleven passes, time
     - 51, 41 min
     - stopped
     - 126, 1 h 29 min
     - not routed
   * - Routed setup, hold
     - -1.784 ns, 462; -0.226 ns, 10
     - -
     - -0.754 ns, 378; -0.103 ns, 19
     - -
   * - Routed slew or capacitance pins, antenna nets
     - 37, 419
     - -
     - 22, 296
     - -

Holding the tag capture flops at their pins took base after the tree from 12 failing register
families to none, and routed setup from -1.784 to -0.754 ns. The port buffers' own effect on
timing is within the run-to-run spread: -0.391 against -0.441 ns at global route. Base at global
route is 0.026 ns outside the rule of 5% of the period (0.365 ns). It was routed, because the
seventh pass, 0.683 ns outside the rule, closed to -0.057 ns in its ECO.

The final revision read worse with the tag captures held than in the seventh pass (-2.251
against -1.587 ns at global route), and its run was stopped before detailed routing. Placed
again with the flow of dfe4d9f (the port buffers moved as well), it read -1.564 ns after the
tree (1,815 endpoints) and -2.894 ns at global route after its repair (2,425 endpoints, hold
-0.068 ns, 7.03 m of wire, no overflow), and was stopped there too. Its
failing families cover the whole allocation and response path of set-pressure cleaning: after
the tree ``u_entries.releasing`` (252 endpoints, -0.974 ns), ``u_entries.valid`` (253),
``u_entries.clean_way`` (128), ``g_port[*].u_port.rsp_index`` (-1.114 ns), and the snoop's
decode (``u_snoop.data_uncorrectable_words``, -1.630 ns; ``u_snoop.line_data``, -1.503 ns). The
worst paths have 25 to 30 levels of logic: from a tag capture flop at (865, 1769) through the
tag compare and the clean choice to ``u_entries.releasing[167]`` and back, or to port 3's
response index at (14, 272), 1.5 mm south. Placement alone has not closed these paths in three
passes (the lanes, the decode flags, the tag captures); a registered stage in the cleaning
path, which the Requirements allow after freeze with a report, is the next step for the final
revision.

Router violations
-----------------

All but two of the 126 violations that detailed routing left on base lie north-west of bank 3's
data macro (x = 1,060 to 1,145 um, y = 660 to 690 um, Metal2 to Metal5, most of them shorts
between signal nets at the macro's pin edge and over its corner on Metal5) and at the north-east
end of the spine lanes (x = 1,100 to 1,150 um, y = 740 to 775 um), where cells fill 97% of the
rows against about 50% around them and stand at 18 signal pins per 100 um2. The dense end of the lanes holds
13 of the snoop's held data flops (``u_snoop.held_data``), which the flow moves onto the merge
gates that drive them, with those gates, between the two easternmost lanes (soft blockages at
x = 1,095 to 1,105 and 1,115 to 1,125 um, up to y = 766 um). The other two are a Metal2 short
to VSS at (401, 367). The sixth pass, with the same floorplan, had left 1 violation,
and the seventh 51, in the same corner. Every route of the ECO starts again from these: each
takes about 3 minutes of pin access and 13 to 14 minutes of passes, of which 3 to 6 minutes a
pass run on one thread in the corner, against 6 to 9 minutes on the seventh pass. Sign-off's
routing, DRC and LVS checks found none of the seventh pass's 38 to 136 in this corner.

ECO
---

The ECO of 3e34538 ran on the routed database with ``make -f mk/flow.mk final VARIANT=base
FLOW_CORES=7``:

.. list-table:: The ECO's own figures
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew or capacitance pins
     - Router violations (the report's lines), time
   * - Routed
     - -0.754 ns, 378
     - -0.103 ns, 19
     - 22
     - -
   * - Round 1 (178 cells added, 56 resized, 449 nets rerouted)
     - -0.327 ns, 19
     - +0.011 ns
     - 3
     - 103, 16.1 min
   * - Round 2 (11 cells added, 13 resized, 70 nets rerouted)
     - -0.148 ns, 7
     - +0.011 ns
     - 1
     - 209, 16.8 min
   * - Round 3 (1 cell added, 2 resized, 16 nets rerouted)
     - -
     - -
     - -
     - 316, 17.9 min
   * - Antenna rounds 1 to 3 (diodes; 299 nets to 11, 2 and 1)
     - -
     - -
     - -
     - 368, 398, 415; 14.0, 8.2, 6.2 min
   * - Cleanup (94 nets named in the router's report routed from new global routes)
     - -6.809 ns, 563
     - -1.359 ns, 101
     - 54
     - 417, 6.9 min

The report's lines count each marker several times: round 1's 103 lines name 108 distinct
boxes with round 2's, and round 3's 316 lines 119. The cleanup removed none of the router's
violations. The ECO was stopped in its first closing round, the cleanup was turned off
(dfe4d9f, ``ECO_CLEANUP_ROUNDS = 0``), and the ECO was started again on the same routed
database with seven threads. It repeated the first run exactly up to the cleanup (the same
cells, nets and report lines in every round), so the two runs separate the diodes from the
cleanup:

.. list-table:: Before the first closing round, the ECO's extraction at slow_1p08V_125C
   :header-rows: 1

   * - Figure
     - After the diodes (second run)
     - After the diodes and the cleanup (first run)
   * - Setup
     - -2.889 ns, 541 endpoints
     - -6.809 ns, 563
   * - Hold
     - -1.308 ns, 100 endpoints
     - -1.359 ns, 101
   * - Slew or capacitance pins
     - 26
     - 54
   * - ``net28041``, ``net31081`` (named in the cleanup's report)
     - 213 um, 593 um of wire
     - 3,694 um (0.757 pF), 3,445 um (0.752 pF)
   * - Clock net ``clknet_3_3_0_u_data.capture_clk``
     - 3,608 um (0.779 pF; 1,184 um after the timing rounds)
     - 3,608 um

The cleanup's new global routes sent the two signal nets round bank 3's corner: the worst setup
path then took 2.87 ns in the ``sg13g2_buf_1`` that drives ``net28041``
(``u_data.captured_data[116]`` to ``u_buffer.g_group[1].g_slot[1].data_q[43]``). The clock net
of the capture tree, which no diode round named, had already grown by 2.4 mm in the diode rounds,
and its clock reached ``u_data.captured_data[195]`` 1.59 ns late, which makes the hold misses
(``u_snoop.held_data[215]`` to ``u_data.captured_data[195]``, -1.308 ns). Which of the diode
rounds' routes moved it (a global route of every net, whose new guides the detailed router then
follows in the corner's repair, is the likely one) was not traced; the diode rounds keep the
old global routes only for the nets that they give a diode. The second run's first closing round
(322 cells added, 396 resized, 1,526 nets rerouted, 12.5 min) and its diodes (11 nets to 0)
left setup at -1.200 ns (462 endpoints), hold met (+0.014 ns), 1 slew or capacitance pin, no
antenna net and 431 report lines; the run was in its second closing round, and had not
finished, when this record was written.

The seventh pass's cleanup had also removed none (126 to 126), while setup went from -0.222 to
-0.780 ns across the diodes and the cleanup.
