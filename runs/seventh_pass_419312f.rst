Seventh routed pass with the decode flags held in the strip
===========================================================

The arbiter's room check of 2733c6c changed the RTL after the sixth pass, so both revisions
were placed and routed again. The first base run, with the flow of 4f57d7b as it stood, read
-1.089 ns after the tree's repair (709 endpoints) against -0.556 ns (38) on the sixth pass, and
its timing with placement parasitics showed 41 failing register families. One bank's syndrome
tree had been placed south of row 0, at y = 11 to 60 um::

   u_data.captured_data[48]$_DFF_P_/Q      3.140
   place32498/X     sg13g2_buf_16   4.114 (221,72)
   _60075_/Y        sg13g2_xnor2_1  4.624 (1094,42)
   ...
   _85544_/Y        sg13g2_o21ai_1  8.794 (1106,605)
   -1.115 ns at u_snoop.line_data[230]

The decode flags of snoop cycle 6 and of the scrub decode (20 flops) had been placed with their
readers, the error counters and the scrubber in the south-west: on the final revision's sixth
pass ``u_snoop.data_uncorrectable_words[1]`` stood at (543, 329), 1.1 mm from the syndrome gates
at (1670, 801), and the last gates of the decode had followed it. The run was stopped in detailed
routing.

Fix
---

``flow/decode_flops.tcl`` (419312f) holds the 20 flag flops FIRM through global placement in
two rows 15 rows above the top bank row, centred 100 um west of the mean position of the
capture flops (x = 1296 um, y = 730 um on base), and the stitch releases them with the capture
flops. Their readers get the next cycle for the wire.

.. list-table:: Base after the tree's repair, placement parasitics at slow_1p08V_125C
   :header-rows: 1

   * - Family
     - Flow of 4f57d7b
     - Flags held (419312f)
   * - Failing register families, endpoints
     - 41, 711
     - 12, 186
   * - ``u_snoop.data_uncorrectable_words``
     - -0.764 ns
     - -0.037 ns
   * - ``u_snoop.line_data``
     - -1.115 ns, 139 endpoints
     - -0.360 ns, 24
   * - ``u_arbiter.stage_owned``
     - -1.012 ns
     - met
   * - ``u_snoop.held_data``
     - -1.011 ns, 167
     - -1.202 ns, 145

The held data (the merge of snoop cycle 4) are now the one large family left. The worst path
runs from port 2's skid-buffer compare at the west edge (x = 137 um) to an ``sg13g2_nand4_1``
at (355, 760), which drives 570 um of wire to a buffer at (924, 775) in 2.0 ns, and on to
``u_snoop.held_data[36]`` at (953, 854). The held flops sit on the merge's last gate, but that
gate lies between the ports in the west and the combining buffer's data slots at about
(1040, 635). The ECO's buffer beside a slow driver is the repair for such a stage.

Both revisions were then placed and routed with the flow of c14dc6e (the flags held, and the
ECO below), base with ``make -f mk/flow.mk final VARIANT=base FLOW_CORES=8`` after the global
route at six threads, final at seven threads.

ECO
---

On the sixth pass the ECO ended with 8 slew pins, bank 3's ``A_REN`` and bank 2's ``A_DIN``,
each already behind a drive buffer that it had placed beside the driver: 0.42 pF of wire from
channel A round the spine to channel B, whose resistance sets the slew at the far end (0.800
ns against the SRAMs' 0.595). The ECO now puts the buffer beside such a load. The one
capacitance pin, a tag macro's ``A_DOUT[59]`` at 64.43 fF, was never seen by the ECO: both
``sta::max_capacitance_violation_count`` and ``report_check_types -max_capacitance
-violators`` return nothing on that database, while the plain report names the pin, so the ECO
reads the plain report. The one hold miss, a tag capture flop's scan path to an entry flop
(-0.5 ps), was left by the hold repair because the same flop drives the failing tag compare;
a hold miss at a pin with 1 ns of setup slack now gets a delay cell beside that pin. Two closing
rounds follow the diodes and the cleanup. Tried on the sixth pass's database in a session of
its own, the procedures named all 9 electrical pins and placed 8 load buffers and 1 drive
buffer.

Figures
-------

.. list-table:: The flow's own figures at slow_1p08V_125C (routed and ECO: the ECO's extraction)
   :header-rows: 1

   * - Stage
     - Base, sixth pass (0355548)
     - Base, seventh pass
     - Final, sixth pass (global route only)
     - Final, seventh pass
   * - After the tree's repair
     - -0.556 ns, 38 endpoints
     - -1.191 ns, 159
     - -1.013 ns, 1,170
     - -0.649 ns, 504
   * - Global route after its repair, overflow
     - -0.514 ns, 503, 0
     - -1.048 ns, 228, 0
     - -2.478 ns, 2,124, 0
     - -1.587 ns, 1,727, 0
   * - Global-route wire length
     - 6.32 m
     - 6.55 m
     - 6.98 m
     - 7.07 m
   * - Router violations after eleven passes, time
     - 1, 30 min
     - 51, 41 min
     - not routed
     - 37, 55 min
   * - Routed setup, hold
     - -1.208 ns, 595; -0.195 ns, 23
     - -1.784 ns, 462; -0.226 ns, 10
     - -
     - -2.444 ns, 1,858; -0.052 ns, 55
   * - Routed slew or capacitance pins, antenna nets
     - 57, 378
     - 37, 419
     - -
     - 74, 383
   * - After the ECO of c14dc6e: setup, hold
     - -0.133 ns, 12; -0.000 ns, 1 (ECO of 0d4a7da)
     - -0.057 ns, 5; +0.014 ns
     - -
     - -1.463 ns, 1,226; +0.035 ns
   * - After the ECO of c14dc6e: electrical pins, antenna nets, router violations
     - 8, 0, 3 (ECO of 0d4a7da)
     - 1, 2, 38
     - -
     - 1, 12, 686
   * - After the ECO of 8bb2e82: setup, hold; electrical, antenna, router violations
     - -
     - -0.172 ns, 15; +0.001 ns; 0, 0, 136
     - -
     - not run

Neither revision met the rule of global route within 5% of the period before detailed
routing. Base had missed it in the sixth pass as well and closed to -0.133 ns in its ECO; final
has now had three well-founded attempts at global route (the lanes, the decode flags, and the
second pass's layout), so both were routed for current databases, views and sign-off.

The base router's last violations (51 after pass 11, 38 after the ECO, 34 of them shorts) lie
in one 40 um square at the north-west corner of bank 3's data macro (x = 1120 to 1160 um, y =
660 to 680 um), at the east edge of the spine lanes where bank 3's pins start, on Metal3 to
Metal5. The ECO's rounds rerouted those nets five times and the cleanup once from new global
routes without removing any. The sixth pass, with the same floorplan, ended with 1.

On the final revision the worst paths are the allocation path of set-pressure cleaning: from
the ports' heads at the west edge through the free-way choice and the pseudo-LRU age into
``u_entries.valid`` (-1.494 ns with placement parasitics at global route, 256 endpoints), the
arbiter's held data and the tag write (``u_tags.pending_tag``, ``fix_pending``). The worst path
crosses between y = 850 and 1480 um four times and has an ``sg13g2_o21ai_1`` driving 1.46 ns of
wire.

Second ECO on base
------------------

The whole sign-off of base after the ECO of c14dc6e (at 7ea8858) failed on three classes:
two antenna nets that the second closing round had rerouted, setup -0.057 ns (5 endpoints,
``u_tags.captured[77]`` to ``g_port[3].u_port.rsp_index[2]``), and 19 tag macro outputs over
their 64 fF limit at slow, up to 81 fF::

   fail capacitance/func/slow_1p08V_125C: 19 pins over; worst
   u_tags.g_macro[1].u_sram.macro/A_DOUT[36] 81.11 fF (at most 64)

The ECO had seen one of them a round, because ``report_check_types -max_capacitance`` names
only the worst pin. 66 tag capture flops were placed south of the lower tag macro (mostly at y
= 1,660 to 1,680 um) and only 29 of the 128 in the tag channel, while its pins face north, so each of those read
bits runs round the 784 um macro (``A_DOUT[36]`` drives 77.5 fF of wire to a buffer 274 um
away). The ECO of 8bb2e82 gives every SRAM output within 10% of its limit a drive buffer (32
tag outputs on round 1), and each of up to four closing rounds ends with diodes for the nets
that it rerouted. It ran on the same routed database (``make final`` again, which reruns only
the ECO). Capacitance and antenna then pass, but setup ended at -0.172 ns (18 endpoints at
sign-off) on the cycle-4 merge into ``u_snoop.held_data``, and two Metal3 spacing faults
appeared at the update port pins on the west edge (``upd1_req_data[55]``,
``upd2_req_data[26]``). The flow's router count grew in the spine corner at bank 3 from 60
after the first round to 136 at the end, none of which sign-off's DRC or LVS finds.

Sign-off
--------

.. list-table:: Whole sign-off with ``--record``
   :header-rows: 1

   * - Check
     - Base, ECO of c14dc6e (7ea8858)
     - Base, ECO of 8bb2e82 (d16c787)
     - Final, ECO of c14dc6e (fb68fb9)
   * - Verdict
     - FAIL, 26 passed
     - FAIL, 25 passed; routing, DRC, and electrical on a stale pending row
     - FAIL, 23 passed; DRC on a stale pending row; routing, antenna, LVS, slack, clocks and electrical open
   * - Setup at slow_1p08V_125C
     - -0.057 ns, 5 endpoints
     - -0.172 ns, 18 endpoints
     - -1.463 ns, 1,192 endpoints
   * - Hold
     - met
     - met
     - met
   * - Capacitance, slew
     - 19 pins (tag outputs), 0
     - 0, 0 (the pending row for base had to go)
     - 6 pins (tag outputs and one 0.63 pF placement buffer), 0
   * - Antenna nets
     - 2
     - 0
     - 12
   * - Routing, DRC, LVS
     - pass, pass, pass
     - 2 Metal3 spacing faults at port pins, the same 2 (M3.b), pass
     - 1 short (VDD on Via2 at 1105.9, 801.4 um), pass, 1 short
   * - Clocks
     - pass
     - pass
     - 6 slew pins at typ (282 ps, combining-buffer slots), port skew in shift 1.232 ns
       against 1.2
   * - Utilization after routing (own check)
     - 54.2%
     - 54.4%
     - 58.1% (fails 55%)
   * - IR drop, worst rail
     - pass (not read)
     - 0.13% (VDD)
     - 0.07% (VDD)
   * - Scan shift, four-state (own scripts)
     - not run
     - pass (5,623 flops), pass
     - pass (6,113 flops), pass

Not run: the scan shift and four-state scripts on the database of the ECO of c14dc6e for base,
and the ECO of 8bb2e82 on the final revision.

Tag capture flops at their pins
-------------------------------

``flow/capture_flops.tcl`` now holds the 64 capture flops of each tag macro in the rows beside
its pin edge through global placement, as it does for the banks. Base was placed again from the
same synthesis and floorplan (``make -f mk/flow.mk place VARIANT=base FLOW_CORES=8``), and both
placements were timed with placement parasitics and ideal clocks:

.. list-table:: Placed base at slow_1p08V_125C, ideal clocks
   :header-rows: 1

   * - Figure
     - Seventh pass (419312f)
     - Tag captures held
   * - Tag capture flops in the tag channel
     - 29 of 128 (66 south of the lower tag macro)
     - 128 of 128
   * - Worst setup path
     - -2.608 ns, ``u_snoop.held_data[36]``
     - -0.931 ns, scan enable of ``u_snoop.held_missing[0]``
   * - Failing register families, endpoints
     - 57, 1,517
     - 22, 210
   * - ``u_snoop.held_data``
     - -2.608 ns, 263 endpoints
     - -0.403 ns, 37
   * - ``u_tags.pending_tag``, ``g_port[*].u_port.rsp_index``
     - -0.524 ns, -0.725 ns
     - -0.140 ns, -0.011 ns

The change is in the flow from the commit that adds this section on. It was judged at placement
on base only; the tree, the routes and the final revision have not been run with it, so the
seventh pass's databases and figures are those of 419312f.

Both failing DRC verdicts of the later runs include a pending row that no longer applied
(``mirror_buffer:electrical`` for base, ``mirror_buffer-final:drc`` for final): sign-off fails
such a row, and signoff/pending now names the revision that each open item belongs to.
