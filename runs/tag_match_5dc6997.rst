Tag match and grant order
=========================

Final of the mended RTL failed its whole sign-off at cbb0070 on setup (-1.576 ns, 880
endpoints) and on two slew pins. Its timing report on that database (openroad on sign-off's
database and slow SPEF with the functional SDC) was read by family of endpoint and start
point:

.. list-table::
   :header-rows: 1

   * - Family (endpoint from start point)
     - Worst slack (ns)
     - Endpoints
   * - bank 2's ``A_DIN[59]`` from ``u_buffer.g_group[1].slot_valid[0]``
     - -1.576
     - 2
   * - ``u_entries.clean_valid`` from ``u_tags.captured``
     - -1.230
     - 4
   * - ``u_entries.releasing`` from ``u_tags.captured``
     - -0.985
     - 225
   * - ``g_port[].u_port.rsp_index`` from ``u_tags.captured``
     - -0.850
     - 32
   * - ``u_entries.clean_way`` from ``u_tags.captured``
     - -0.822
     - 128
   * - ``u_entries.clean_pending`` from ``u_tags.captured``
     - -0.737
     - 64
   * - ``u_entries.valid`` from the ports' ``head_low`` and ``head_high``
     - -0.604
     - 231

Three causes were found in the paths:

- The snoop's cycle 3 decoded each tag, corrected it and then compared it with the address.
  From ``u_tags.captured[85]`` the syndrome's five XNOR levels, the column match, the
  correction and the 26-bit compare took 4.6 ns before the match reached the releasing
  marks, the clean request and the ports' cancel. A way now matches when its stored tag
  differs from the address in no bit and its check bits from the address's own in at most one,
  or the tag in one bit and the check bits in none (``rtl/tag_match.sv``, 4b1d654), which needs
  the check bits of the address and a one-bit count, not the correction. The (32,26) code has
  every odd-weight syndrome as a column, so the decoder now tells a single error from a double
  one by the syndrome's parity. ``make formal``'s tag_match check proves both against the
  column match and the corrected compare over every stored word and compare tag (3 s), and
  fails with the one-bit case's check term removed.
- The grant of the update arbiter came from a loop over offsets from the round-robin pointer,
  about a dozen gate levels between the free-way lookup and the grant on the path into
  ``u_entries.valid``. Each port's grant is now its eligible flag and no eligible port ahead of
  it, with the order from the pointer alone (077a7d0). A sequential miter of the two forms from
  a zero start (yosys ``miter``, sby with ``abc pdr``) passes, and fails with the order compare
  made ``<=``.
- The worst path held eleven ``sg13g2_buf_8`` load buffers in a row, one added by each ECO round
  beside the input of the last, at the end of 0.9 pF from ``eco_drive46816``: 2.57 ns on the
  first, whose input read 3.608 ns against 2.507. A buffer beside a standard cell input has that
  input's own limit, so it only moves the slew. Such a load now gets its buffer half way back to
  the drive buffer (5dc6997); a macro input still gets it beside its pin.

Both revisions pass the bench on the changed RTL. The mutants check then left two new
survivors, in way 0's one-bit count and in way 1's column match, which now reaches only the
scrubber's rewritten tags. Two bench rounds kill them (a51e5f9, 5c9224b): a double tag error
under each node of the count's tree in every way (``test=ecc``), and a one-bit tag error at
every tag bit of every way, rewritten by the scrubber and snooped afterwards
(``test=scrub``). A scratch copy of the RTL with each mutation fails its round.

Layout from a clean clone
-------------------------

``make signoff`` ran from a clean clone of 5dc6997 with an empty build folder, two flows of
seven threads side by side, from 04:37. Setup is at slow_1p08V_125C: from an openroad report
on the placed database with the flow's wire model and ideal clocks, from the flow's repair
tables after the tree and at global route, and from the ECO's own extraction after routing.
The earlier figures are those of the build of f43c457 (runs record Layout of the mended RTL).

.. list-table::
   :header-rows: 1

   * - Stage
     - Base, f43c457
     - Base, 5dc6997
     - Final, f43c457
     - Final, 5dc6997
   * - Synthesis, area with macros (um2)
     - 1,676,833
     - 1,650,971
     - 1,774,823
     - 1,780,601
   * - Placement, floorplan check
     - 51.4% (54,143 cells)
     - 52.4% (56,215 cells)
     - 54.8% (61,140 cells)
     - 54.1% (59,022 cells)
   * - Placed, ideal clocks
     - -2.322 ns (``u_snoop.line_data``)
     - -3.216 ns (``u_snoop.line_data``)
     - -2.821 ns (``u_snoop.held_data``)
     - -0.580 ns (``u_buffer`` slot data, 63 endpoints)
   * - After the tree and its repair
     - -0.431 ns
     - -1.770 ns
     - -1.043 ns
     - 0.000 ns
   * - Global route after repair
     - -1.096 ns
     - -1.915 ns (``u_snoop.held_data``)
     - -2.340 ns
     - -0.458 ns
   * - Detailed route
     - 1 h 04 min, 21 violations, -1.676 ns
     - 1 h 04 min, 8 violations, -3.185 ns (2,147 endpoints), hold +0.008 ns
     - 1 h 06 min, 55 violations, -2.776 ns
     - 3 h 05 min, 342 violations, -1.900 ns (1,621 endpoints), hold -0.239 ns

Final's tag and allocation families fell away: after the tree its repair ended with no
failing endpoint, and at global route its worst family was the combining buffer's slot data
(-0.80 ns on an openroad report of the global routes). Base went the other way from
placement on, with the snoop's data path from the data captures (``u_snoop.line_data``,
``held_data``) and the scrubber's allocation compare in front. On base's placed database the
timing-driven placement ended with 12,457 placement buffers against 10,263 in the f43c457
build (its second rebuffering pass at +0.8% area against -1.1%), and the worst held-data path
after the tree ran through an ``sg13g2_o21ai_1`` and an ``sg13g2_nand4_1`` that drive 82 and
128 fF, 1.09 and 1.88 ns, which the tree stage's sizing, held to the cells' footprints, did
not change. The RTL of the snoop's data path is the same in both builds.

Final's detailed route took three hours, against 66 minutes before, and left 342 violations,
329 of them in one 200 um square at (1000 to 1200, 600 to 800) um, north-west of bank 3 where
the spine meets the bank rows (269 on Metal2, mostly shorts). Its passes from the eighth on
took about 20 minutes each on one thread. The ECO's repair stage reroutes such a cluster on new
global routes; whether the changed placement made that corner denser was not measured.

The ECO then ran on both. Base's three timing rounds took it from -3.185 to -1.154 ns before
the third, and after the antenna stage (235 nets to 3, 79 router violations) it read -1.071 ns
with 588 endpoints before its first closing round, near the f43c457 build's -1.138 ns at the
same point; that round's route left 0 violations. Final's first timing round took it from
-1.900 to -1.787 ns (871 endpoints, hold -0.270 ns) and its route left 685 violations. That is
where the build stood at 09:33, when this record was written. It had not ended, and neither
revision of this RTL has been signed off.
