Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and reported only faults that they could show.
A second pass over the plan gave four more cases (S1 to S4). The plan and the specification
were fixed as below. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second snoop of a line four cycles after the first still sees its way valid and
       hits, or a stale tag plus a valid bit set meanwhile by another allocation gives a
       false hit.
     - serious
     - Valid flops are sampled with the tag read in cycle 1. A hit marks its way releasing,
       which is not valid for lookups and taken for the choice.
     - pipeline model, ``test=ordering``
   * - R2
     - An allocation chosen during a lookup leaves the SRAM tag old, and a store in the
       arbiter stage was not compared, so the snoop misses data.
     - serious
     - Pending-tag registers from choice to read-back, sampled in cycle 1. The cycle-4
       compare covers skid buffers, arbiter stage and buffer.
     - pipeline model, ``test=ordering``
   * - R3
     - A snoop waiting for an allocation stalled on a full set deadlocks the bus.
     - serious
     - A snoop never waits. The ordering contract makes the case impossible, and a broken
       contract gives poison, CANCELLED and a count.
     - message model, ``test=contract``, ``test=full_set``
   * - R4
     - A stale store merges into an entry that a snoop released and another core took.
     - serious
     - A store is applied only to a valid entry that its port owns. Updates merged by a
       snoop are consumed and dropped silently.
     - ``test=ordering``
   * - R5
     - A one-field store stream saturates one bank, and with scrub reads the rate falls to
       734 per 1,000 cycles.
     - serious
     - Banks rotated by the set bits. A scrub read waits while any bank group is full.
     - ``test=workload``
   * - R6
     - The scrubber corrects a power-up row under a beat not yet drained and writes it over
       the fresh data, or races a pending tag write.
     - serious
     - Skip undrained allocations, buffered doublewords and pending tags. Weak write-back.
     - pipeline model, ``test=scrub``, gate simulation from random starts
   * - R7
     - A way with an uncorrectable tag is never released, and its set loses a way until
       reset.
     - serious
     - The way is marked lost and counted. Misses in its set answer with poison, and CLEAN
       skips it.
     - ``test=ecc``
   * - R8
     - One upset of a one-bit poison mark poisons good data, and injection cannot reach the
       check bits.
     - minor
     - Three mark copies read by majority. Injection covers all 80 stored bits and all 32
       tag bits, and every single mark copy and every pair of copies reaches every bank.
     - ``test=ecc``, and ``test=scrub`` for a lone copy under the scrubber
   * - R9
     - The bank rows are wider than the 850 um east part of the south arm.
     - serious
     - Rows flush with the east edge, from x = 648.6 in the 1920 um box, and the buffer
       region moves west.
     - trial floorplan run, floorplan check in CI
   * - R10
     - An 80 um spine has about 200 usable tracks for the 320-bit read.
     - serious
     - A 160 um spine, about 400 usable tracks. The placed design has 536 nets between
       the channels and the decoder strip and 139 between the channels, against about 516
       derated tracks at 160 um, so the spine is 240 um.
     - global route of the placed design (runs record Global-route congestion of the
       placed block)
   * - S1
     - In the final revision a core's allocation waits on a full set, the block asks that
       core to clean a line, and a store to that line is stuck behind the allocation. Both
       wait indefinitely.
     - serious
     - Settled by the contract: an L1 commits a store to a dirty line only when its port
       accepts it, so the writeback goes ahead without the store.
     - ``test=full_set``, sections on the withheld store
   * - S2
     - A store in the arbiter stage at a scrub read drains, and the scrubber's corrected old
       data is then written over it with valid check bits.
     - serious
     - The weak write-back is dropped if any update to the doubleword enters the buffer
       after the scrub read, whenever its port accepted it.
     - ``test=scrub``, store racing the read of its doubleword, 16 offsets after a snoop
       stream
   * - S3
     - A new owner allocates a line before the old owner's snoop arrives, so the snoop
       matches two ways with no rule to pick one.
     - serious
     - Settled by the contract: the bus gives the line to any L1 only after the snoop
       response has transferred. Defensively, a multiple match answers poison, releases
       every matching way and is counted.
     - ``test=contract``, two ways hold one line
   * - S4
     - A snoop that itself finds an uncorrectable tag answers miss instead of poison when
       the scrubber has not yet marked the way lost.
     - serious
     - The lookup marks such a way lost in cycle 3 of the same snoop and answers with
       poison.
     - ``test=contract``, snoop meets an uncorrectable tag

Verification of the RTL from its ports
--------------------------------------

Verification of the finished RTL from its ports found five defects (V1 to V5). Each has a
test that fails on the RTL before its fix, and the fix was made in the RTL of both revisions
at once.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Four lines of one set take two-bit tag upsets, and a snoop marks the four ways lost.
       An allocation into the set then waits for ever, because a lost way is never released
       and no CLEAN names one, and its port accepts nothing more once its skid buffer is full.
     - serious
     - An allocation whose set has all four ways lost is cancelled without a count, in both
       revisions. The lost ways stay valid until reset, so no other line takes their entries
       and their owners' stores still land in them.
     - ``test=full_set``, allocation into a set whose four ways are lost, both revisions, and the model case ``all_lost_set_cancels_allocation``
   * - V2
     - A store applied in one cycle and an allocation chosen in the same cycle both touch the
       ages a cycle later, and only the allocation's touch was taken, so CLEAN named the
       stored way as the oldest.
     - minor
     - Both touches are applied, the store's second when they share a set, in the update
       and in the ages that the clean choice reads.
     - ``test=full_set``, store and beat 0 of another set three to one cycles apart either way (final)
   * - V3
     - The scrubber counted in ``SCRUB_CORRECTED`` and rewrote a doubleword whose poison mark
       already read set, when its mark copies disagreed or its code word had a one-bit error.
     - minor
     - The scrubber passes over a doubleword whose mark reads set.
     - ``test=scrub``, doublewords whose poison mark reads set, with a one-bit error as control
   * - V4
     - An injection armed over the ring in the first 100 ns of an ``rst_n`` assertion was not
       armed after the reset. The ring side sends the arm before it learns of the reset, and
       the core side drops it while in reset.
     - minor
     - The ring side sends an arm again after link-up when it sees the reset within four
       cycles of the send. An arm written less than 300 ns before ``rst_n`` falls may be armed
       after the reset or not, as the Interface document states.
     - ``test=reset_crossing``, data and tag arms 20 to 270 ns into ``rst_n``
   * - V5
     - At link-up after ``rst_n`` the settings and the arm crossed on separate toggles, so a
       skew of the two paths could arm an injection for a cycle with a zero mask.
     - minor
     - The ring side sends an arm only once the core side has acknowledged the current
       settings.
     - ``make bridge-test`` (in CI), which delays one crossing path by up to 7 ns at 24
       ``clk`` phases

Review of the routed design
---------------------------

The second routed pass at f8fa89c was read against its sign-off run, and ten causes were
found behind the misses (C1 to C10). The third routed pass added C11, and later passes C12 to C16. Each has the run that judged it. A fix marked open has
not yet been seen in a routed pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 1,026 of base's 1,464 router violations lie in one 240 um tile of the spine beside
       row 3, where every bank's read data climb to the decoder strip next to the decoders'
       own pin access.
     - serious
     - Bank 3 faces the strip, so its data no longer pass the spine, and the global route
       takes 30 congestion iterations to send bank 2's data round through it. Keeping logic
       out of the spine moved the bank unscramble west of the stack (-5.9 ns), so the spine
       stays open. In the third routed pass the tile held 755 of base's 1,206 violations
       after six passes. With the global router's underflow removed, the third pass's tree
       routed to 580 violations in six passes, 577 of them in that stretch of the spine,
       where cells stand at 53 to 58% density beside rows 2 and 3. A soft blockage there moved
       the decode out and cost 1.4 ns at global route, so it was not kept. The stretch is the
       corner of bank 3 where bank 2's read data leave the spine, and a global-route cut there
       cost 2.3% of wire, so it was not kept either. The ECO now reroutes the nets of the
       router's last violations from new global routes, which took the fourth pass's 134 to 0
       in one round; in the fifth pass the ECO's own reroute of every repaired net already took
       base from 311 to 1, and signoff's routing, DRC and LVS checks pass on base. Closed for
       base; final's fifth-pass database is not yet signed off. The ECO rounds on base B, which
       keep rerouted nets on their old global routes, left 2,276 violations after their third
       round, 2,179 of them in the same corner (x 960 to 1200 um, y 600 to 720 um). A cleanup
       round that routed the 331 nets named there afresh left 9 violations but took setup to
       -3.063 ns, so the corner holds those nets either with violations or on detours. Base
       B's own routed pass had left all of its 395 violations in that corner, mostly on the
       decoders' own short nets, placed there at half the area. Every second 10 um column of
       the spine is now kept free of logic from the foot of row 3 to 100 um above it (twelve
       soft lanes): base then routed to 1 violation in 30 minutes (2 h 11 min and 395 before),
       and the ECO's timing rounds routed cleanly (1 to 3 violations). One blockage over the
       whole spine split the syndrome trees between its open foot and the strip (-5.9 ns),
       as in the third trial. Closed for base; the final revision on the lanes was judged at
       global route only. The seventh pass left 51 violations at the north-west corner of bank
       3 and the eighth 126, where cells fill 97% of the rows at the lanes' north-east end;
       sign-off found none of them on the seventh pass, but every route of the ECO works on
       them again, which made each take 16 to 18 minutes on the eighth pass. After the staged
       ECO (25ead7b) the router's own report had 328 lines there, and sign-off found 156 rule
       faults and 80 shorts there (16 faults of the kit's deck, 18 LVS shorts): the cluster
       now fails routing, DRC and LVS on base. The detailed route's count was still falling in
       its last passes (484, 222, 126 after passes 9 to 11), and the ECO's routes end after five.
       Six further passes of the router in the old guides left 164; new global routes for all
       of the cluster's nets cleared it in five passes but grew their guides two to nine times
       (setup -3.980 ns). The ECO's fourth stage (``flow/eco_repair.tcl``) gives new global
       routes only to the nets with over 0.5 ns of setup slack and widens the others' old
       routes by three gcells; its first route repair took the 95 nets from 328 report lines
       to 0, and a leftover pair of shorts at the foot of the lanes cleared when the nets
       crossing it were routed with them. Sign-off at 30faa0e and 0b5a01b: routing, DRC and
       LVS pass on base. The price is setup: the new routes' detours (``net33286``, 0.667 pF
       behind its drive buffer) left two slot clock gates' enables and one register at -0.247
       ns after the closing rounds (30faa0e); with the gates' clocks delayed too, setup is
       +0.034 ns at 0b5a01b, but the port registers' clock arrival in shift then spreads 1.297
       ns against 1.2 (C16). Base signs off at 47461a9. Final's repair stage on the eighth pass
       took its 655 report lines to 0, and final's sign-off at 47461a9 passes routing, DRC and
       LVS too. Closed.
     - runs records Third floorplan trial, Third routed pass at 5e45af1, Fourth routed pass
       at 8750276, Fifth routed pass at a95cf94, Timing ECO in rounds on base B, Spine lanes
       at the top bank row, Eighth routed pass with the port buffers at their
       pins, ECO in stages on the eighth routed pass, Repair stage on the eighth routed pass
   * - C2
     - After the tree base read -0.03 ns with placement parasitics, -2.2 ns at global route
       and -2.7 ns at sign-off; the repairs after placement added 11% of cell area.
     - serious
     - The placement wire model is fitted to the routed base, and placement and its repair
       work on those delays. Detours come from nets with pins on both sides of a macro and
       from vertical nets in the west arm.
     - runs records Wire model at f8fa89c, Third floorplan trial
   * - C3
     - The snoop's cycle-3 compare and the tag rewrite run from the tag channel to
       registers placed 800 um south.
     - serious
     - Holding those registers under the lower tag macro sent 250 gcells of overflow round
       its end, so it was given up. A soft blockage in the middle of the tag channel keeps
       the compare out of it, and the SRAMs are clocked no later than the registers, so the
       tag write pins need no delay cells for hold. Base after global route went from -2.38 to
       -1.18 ns. The compare's nets then crossed the lower tag macro, where 446 router
       violations were left, because the global route's cut of the arms covered the tag macros
       and underflowed there (GRT-0113), leaving 65,535 tracks per gcell. The cut now stays
       clear of every macro and the notch, and no violation is left over the tag macros.
     - runs records Third floorplan trial, Third routed pass at 5e45af1, Fourth routed pass
       at 8750276
   * - C4
     - No timing repair ran after detailed routing; long routed nets on weak drivers took
       2.1 and 1.4 ns on the worst path.
     - serious
     - A scripted ECO stage on the routed database (``make eco``, ``make final``). Its first
       run on base met hold (+0.010 ns) and cut slew misses from 61 to 24 pins, but setup
       stayed at -2.713 ns, because the rerouted nets detour through the crowded spine. In the
       third pass it took base from -1.908 to -1.768 ns and from 33 to 10 hold endpoints, but
       its reroutes raised the router violations from 1,206 to 2,404, most over the lower tag
       macro. In the fifth pass it met hold on base (+0.025 ns; signoff's hold passes) and took
       the router violations from 311 to 1, but setup went from -0.782 to -1.478 ns, and from
       -0.776 to -3.136 ns with the held data moved: the nets that its setup repair changed
       were routed again on longer wires than it had timed. The ECO now works in rounds on
       the extracted wires, keeps each rerouted net on its old global route, drives slow wires
       from a buffer beside their driver, and repairs setup by sizing only (runs record Timing
       ECO in rounds on base B). On base B it took setup from -0.776 to -0.168 ns in sign-off's
       timing check (27 endpoints), but each round's route left more router violations in the
       spine corner (800, 1,540, 2,276), so that database is not signed off whole. On the
       lanes' base its rounds took -1.208 to -0.085 ns with 3 router violations, the antenna
       rounds then cost 0.3 ns, and one closing round after them ended at -0.133 ns (12
       endpoints) with 8 slew pins. In the seventh pass macro inputs over their slew
       limit get the buffer beside the load, every SRAM output near its capacitance limit a
       drive buffer, a remaining hold miss a delay cell at its own pin, and up to four closing
       rounds end with diodes: base went from -1.784 to -0.172 ns at sign-off with capacitance,
       slew, hold and antenna passing, but the reroutes left two Metal3 spacing faults at port
       pins. The ECO now runs as three stages with a saved database each (timing rounds,
       diodes, closing rounds), and a closing round delays the clock of a register that
       sizing cannot close where its outputs and inputs have slack to spare. On the eighth
       pass base went from -0.754 ns routed to +0.002 ns at sign-off (hold +0.014 ns, no slew,
       capacitance or antenna fault), the first routed base with setup met. Closed for base's
       timing; the router's cluster at bank 3's corner is under C1. Final's one hold miss at
       sign-off at 47461a9 (bank 0's ``A_DIN[34]``, -0.107 ns at fast, 2.73 ns of setup slack
       at slow) was left because the remaining-miss delay cells skipped macro pins; they now
       take a macro's input as well (367978d), and on that database the procedure puts the
       cells for bank 0's and bank 1's ``A_DIN[34]`` in channel A beside their pins. On the
       mended RTL final's hold passes at sign-off (+0.032 ns, cbb0070). On the mended RTL base
       read -0.336 ns after the repair stage, where buffer chains that setup repair had strung,
       long detoured wires and slow buffers that the closing rounds hold or do not size were
       left. Two further stages (``flow/eco_chains.tcl``, ``flow/eco_sizing.tcl``) remove the
       chains, buffer the long wires half way along their routes, delay clocks with 0.45 ns of
       output slack and size the slow buffers: base's sign-off at fe259c3 reads +0.010 ns and
       ends in SIGNOFF PASS.
     - runs records Timing ECO on the routed base at f8fa89c, Third routed pass at 5e45af1, Fifth
       routed pass at a95cf94, Timing ECO in rounds on base B, Spine lanes at the top bank row,
       ECO in stages on the eighth routed pass
   * - C5
     - The repair at global route removed the input buffers of ten ``scan_in`` ports.
     - minor
     - Port buffers are marked do-not-touch after placement and held through every setup
       repair. Hold and slew repair run with them released, because both stopped on a port
       whose buffer they could not pass (RSZ-3009, RSZ-3006), and neither removes buffers.
       The test ports had no buffer to remove: they are reached only when the chains are
       stitched, after the flow buffers its ports, so ``scan_in`` went straight to a scan
       input and ``scan_out`` straight to its gate, and twelve of them reached the ECO bare.
       The stitch now buffers them itself, and the fifth pass's ECO found no bare port on
       either base build. Closed.
     - runs records Third floorplan trial, Third routed pass at 5e45af1, Fourth routed pass
       at 8750276, Fifth routed pass at a95cf94
   * - C6
     - Slot-clock leaves read 265 ps (base) and 246 ps (final) at typ against 150.
     - minor
     - The leaf buffers of gated nets sat up to 479 um from their registers, because the
       branch points landed on the check macros. They are moved to their registers after the
       tree; the worst placed slew fell from 147 to 62 ps on a copy. The third pass's one
       miss (668 ps) was a capture clock buffer placed in the gap between rows 1 and 2, which
       reached its leaves only round the rows; a hard blockage now keeps the gap empty. In the
       fifth pass the same flop's clock pin still reads 303.7 ps at typ, the one pin over:
       the capture tree's third-level buffer for channel A's east half now sits in channel B
       at (1697, 484) um, and besides five leaf buffers in channel A it drives this one flop
       directly, over 0.25 pF of wire round the bank rows. The leaf-buffer move passes over
       nets that drive buffers as well as registers. The ECO now gives such a register its
       own leaf buffer when it lies more than 100 um from its branch buffer (three on base B).
       On base B after three ECO rounds the clock check passes (142.4 ps worst, at
       ``u_data.captured_data[158]``, sign-off run with ``--only clocks``), but that database is
       not signed off whole. In the seventh pass base passes the clock check and final has 6
       slot-clock pins at 282 ps. In the eighth pass base has one pin over again, 181 ps at
       ``u_buffer.g_group[1].g_slot[0].data_q[45]``, a register behind a slot's clock gate:
       the slot tree's leaf buffer at (640, 393) um drives six registers on both sides of bank
       2's check macro over 985 um of wire, and this one lies at (927, 444) um. The ECO's
       leaf-buffer step looks only at nets that drive branch buffers as well. The ECO's repair
       stage now gives every register clock pin over 0.20 ns at slow on the extracted wires a
       leaf buffer with its loads within 30 um, whatever drives it, and a closing round's clock
       delay cell drives a tree buffer (the delay cells alone had left 30 pins at up to 457 ps
       at slow). Sign-off at 30faa0e, 0b5a01b and 47461a9: no clock slew pin on base. Final
       after the repair stage (eighth pass, sign-off at 47461a9) has one pin over, 158.1 ps at
       ``u_buffer.g_group[0].g_slot[1].data_q[54]``, on the slot tree's own leaf buffer at
       (751.7, 540.5) um with four registers, which the stage gave no leaf buffer, so that the
       ECO's extraction read it under 0.20 ns at slow when the stage began. On an own
       extraction of that signed-off database (slow capacitance x1.12, typ x1.0) the pin reads
       269.6 ps at slow and 158.1 ps at typ, so it went over after the stage's start, when the
       closing rounds' clock delays and their arrival-bar repair changed its net. The stage
       now checks the clock pins again whenever a round changes nothing, and routes the new
       leaf buffers in one more round (6f50e96). On the mended RTL final's sign-off at cbb0070
       has no pin over (worst 101.3 ps). Closed.
     - runs records Clock slew, snoop response gate and synthesized cells at f8fa89c, Fourth
       routed pass at 8750276, Fifth routed pass at a95cf94, Timing ECO in rounds on base B,
       ECO in stages on the eighth routed pass, Repair stage on the eighth routed pass
   * - C7
     - Antenna repair was off (357 and 410 nets).
     - serious
     - Repair with diodes after detailed routing in the ECO stage: 357 nets to 0 on base in
       three rounds (63 minutes), at the cost of router violations, 1,440 to 2,055. In the
       third pass 439 nets to 0 in two rounds, and sign-off's antenna check passes on base.
       In the fifth pass 371 nets to 0 in two rounds (17 minutes), and the check passes on
       base again. On the lanes' base the repair's own global routes ran the repaired nets
       through the spine corner (92, 162 and 232 router violations in three rounds, setup
       -0.085 to -0.635 ns), so each net given a diode now keeps its global route from before
       the repair: 376 nets to 0 in two rounds with 3 violations. In the seventh pass the
       closing rounds left 2 nets on base and 12 on final; each closing round now ends with
       diodes, which took base to 0 at sign-off; final stayed open then. In the eighth pass the
       three diode rounds took base from 299 nets to 1, but a clock net of the capture tree,
       which got no diode, grew from 1,184 to 3,608 um at bank 3's corner (hold -1.308 ns;
       setup -0.148 ns before the third timing round, -2.889 ns after the diodes). A third run
       kept clock nets' global routes as well and found the cause: in the session of the timing
       rounds the repair took some 900 nets without a diode off their wires and routed them
       again, 1.6 to 2.5 mm longer; in a session of its own it changed no other net. The diodes
       now run as a stage of their own, and every net gets its global route from before the
       repair back: 299 nets to 0 in two rounds with setup unchanged (-0.147 ns), and sign-off's
       antenna check passes on base. Final after the repair stage (eighth pass, sign-off at
       47461a9) passes it too. Closed.
     - runs records Timing ECO on the routed base at f8fa89c, Third routed pass at 5e45af1, Fifth
       routed pass at a95cf94, Spine lanes at the top bank row, Eighth routed pass with the port
       buffers at their pins, ECO in stages on the eighth routed pass
   * - C8
     - Cells cover 53.3% (base) and 56.8% (final) of the L after routing.
     - serious
     - Shared tie cells (-26,000 um2) and a tree of sg13g2_buf_8 (-32,000 um2) on base. The
       repair buffers rose with the fitted wire model (138,406 um2 on routed base in the third
       pass), which reads 52.8%, and 53.2% in the fifth pass, inside the own check's band for
       base but above the plan's 51%, so the target is still open. The seventh pass reads
       54.4% on base and 58.1% on final, which misses its 55%. The eighth pass reads 53.4% on
       base after the staged ECO, and 53.6% on base and 58.3% on final after the repair stage.
       The mended RTL reads 54.4% on base after the sizing stage and 59.3% on final after the
       repair stage. The build of 5dc6997 reads 52.4% on base and 54.1% on final at placement.
     - runs records Third floorplan trial, Third routed pass at 5e45af1, Fifth
       routed pass at a95cf94, Seventh routed pass with the decode flags held in the strip, ECO
       in stages on the eighth routed pass
   * - C9
     - ``synth_cells`` is 52,962 on base and 93,532 on final against 40,406 and 43,974 logic
       cells.
     - minor
     - Both revisions are synthesized alike; ABC leaves 12,552 and 49,542 buffers, which the
       floorplan stage removes. No change.
     - runs record Clock slew, snoop response gate and synthesized cells at f8fa89c
   * - C10
     - The snoop response clock gate's enable misses setup by 0.44 ns (base) and 0.19 ns
       (final) on routed parasitics.
     - minor
     - The enable runs about 1 mm on one weak driver; timing repair after routing fixes it.
     - runs record Clock slew, snoop response gate and synthesized cells at f8fa89c
   * - C11
     - The snoop's cycle 6 misses setup by 1.768 ns on routed base, from
       ``u_data.captured_data[108]`` to ``u_snoop.snp_rsp_data[232]``, and final fails at the
       same place (``u_snoop.data_uncorrectable_words``). The data cross about 2 mm and the
       whole decode, bank-order undo, merge and poison in one cycle.
     - serious
     - Cycle 6 ends in a line register, which loads the response register in cycle 7, so the
       response is valid in cycle 8, the limit. The line register and cycle 6 hold behind a
       stalled response, and ``snp_req_ready`` is low while three snoops are outstanding, so
       the channel keeps one snoop every four cycles. Base after global route went from
       -1.810 to -1.265 ns before repair and from -1.165 to -0.578 ns after it, with the
       blockage over the gap between rows 1 and 2. ``test=ordering`` stalls the bus over three
       outstanding snoops. The worst path was then the cycle-4 merge into the held data, placed
       1 mm away beside their readers; moved onto their drivers after global placement, base
       read -0.216 ns after the repair at global route (8 endpoints), against -0.572 ns (76).
       Routed setup is still open (C4).
     - runs records Third routed pass at 5e45af1, Fourth routed pass at 8750276, Fifth routed
       pass at a95cf94, pipeline model, ``test=workload``, ``test=ordering``
   * - C12
     - The final revision's repair after the tree strings chains of single-load rebuffer
       cells (28, 24, 16 and 10 ``sg13g2_buf_1``) on its worst path into ``u_snoop.line_data``,
       3.8 ns in all, and its repair at global route stayed at -2.493 ns.
     - serious
     - Removing every chain of three or more after the tree took the final's worst path from
       -1.90 to -1.46 ns (placement parasitics); the repair that followed built 140 chained
       cells again and ended at -1.229 ns. The worst path then runs from the snoop's
       ``hold_owner`` to the update ports' skid-buffer compare at the west edge (x = 100 um),
       the cycle-4 compare of R2, and back to ``u_snoop.held_data[232]`` at x = 1279 um. Base's tree database has one chain of 19.
       Not yet in the flow. On the base of 2733c6c after the tree, removing the 42 chained
       rebuffer cells took -1.115 to -1.105 ns only, because its worst paths were the decode's,
       so the removal was not pursued further. Open.
     - runs record Timing ECO in rounds on base B (final revision)
   * - C13
     - The decode flags of snoop cycle 6 and of the scrub decode were placed beside their
       readers, the error counters and the scrubber in the south-west, and drew the last gates of
       the decode with them: on the base of 2733c6c one bank's syndrome tree lay south of row 0
       and 41 register families failed after the tree (711 endpoints).
     - serious
     - The 20 flag flops are FIRM in the strip above the top bank row through global placement.
       Base after the tree then had 12 failing families (186 endpoints), the decode's at -0.037
       ns, and final went from -1.013 to -0.649 ns after the tree and from -2.478 to -1.587 ns
       at global route. Closed for the decode; the held data of cycle 4 are the worst base family
       left (-1.202 ns after the tree), which the ECO repairs.
     - runs record Seventh routed pass with the decode flags held in the strip
   * - C14
     - On the seventh pass of base sign-off found 19 tag macro outputs over their 64 fF limit
       (up to 81 fF) at slow. 66 tag capture flops were placed south of the lower tag
       macro, mostly at y = 1,660 to 1,680 um, and 29 of the 128 in the tag channel, while
       the lower macro's pins face north into the channel, so each of their read bits runs round the 784 um macro. The ECO saw one pin a round, because the
       capacitance check's plain report names only the worst pin.
     - serious
     - The ECO now gives a drive buffer to every SRAM output within 10% of the limit (32 tag
       outputs on that database), and capacitance then passes on base. At the cause, the tag
       capture flops are now held at the pin edges in the channel, as the bank capture flops
       are; placed base then had 22 failing families against 57 and -0.931 ns against -2.608 ns
       with ideal clocks. Not yet routed, so open. Routed in the eighth pass: base after the
       tree had no failing endpoint (12 families before), and routed setup read -0.754 ns
       against -1.784 ns; its ECO had not finished and sign-off has not run on it, so the tag
       outputs' capacitance at the cause is not yet measured. Final read worse at global route
       (-2.251 against -1.587 ns), on the allocation path of set-pressure cleaning.
     - runs records Seventh routed pass with the decode flags held in the strip, Eighth
       routed pass with the port buffers at their pins
   * - C15
     - The port buffers were placed beside the logic that they serve, so that the ports' own
       nets, which no cell drives inside the block, ran along the west edge: a median of 237
       um and up to 1,433 um from pin to buffer on placed base, and up to 2,465 um of wire
       when routed. The ECO put antenna diodes and a hold delay cell on such nets, and the
       reroute of two of them left the two Metal3 spacing faults at the pins of base's seventh
       pass.
     - serious
     - Each port buffer is moved onto its pin after global placement (811 buffers; the four
       ``rsp_code[1]`` outputs are tied in base). Routed base's port nets then have a median
       of 13.8 um of wire and at most 34.1 um. The ECO also delays a hold miss with 1 ns of
       setup slack at its load before the hold repair, which would put its cell on an input
       port's net. The eighth pass's sign-off after the staged ECO found no fault at a port
       pin. Closed.
     - runs records Eighth routed pass with the port buffers at their pins, ECO in stages on
       the eighth routed pass
   * - C16
     - The closing rounds' clock delays, which closed base's last setup misses, looked only at
       setup and hold. After the repair stage's fourth and fifth runs, five combining-buffer
       slot registers behind a delayed slot clock gate and their own delay arrived up to
       1.297 ns after the mean clock arrival in shift at slow_1p08V_125C, against sign-off's
       bar of 1.2 ns (sign-off at 0b5a01b), since in shift every scan register is on
       ``scan_en``'s path.
     - serious
     - A clock is delayed only where every register behind it stays inside the bar less
       0.1 ns with 0.35 ns for the delay: 0.5 ns on a functional port path (the scan data pin
       counted), 1.2 ns otherwise. A register already over its bar is taken off the nearest
       delay above it. The repair stage's sixth run took the five registers off their delays
       with setup and hold unchanged, and base's whole sign-off at 47461a9 read 1.054 ns in
       shift and 0.412 ns in func at slow: SIGNOFF PASS. Closed for base.
     - runs record Repair stage on the eighth routed pass
   * - C17
     - Base's signed-off database came from six runs of the repair stage, each from the last
       one's database. Run once from the closing rounds' database, as a make from an empty
       build runs it, the stage stalled at 10 and 11 Metal2 violations at a clock delay cell
       and its buffer that the legalizer had put in a free column of the spine's lanes north
       of bank 3, which three route repairs did not clear.
     - serious
     - The closing rounds' clock cells are kept out of the lanes' box (a2d15e8); the next run
       stalled at 4 violations beside a clock buffer moved to the box's north side. A cell
       that the stage added near a small cluster of violations is now moved 15 um off it
       (c4ab6f9); the next run kept 1 short over an unchanged decoder gate's pin. A violation
       that a route repair left where it was now also moves the cell under it (79be170), for
       faults on Metal1 and Metal2 only (4893337); on that database the rule moves the gate
       22.7 um, and the run of the stage from there cleared that short and then kept three
       faults between nets on Metal4 and Metal5 through two route repairs on new global routes;
       it had not ended at this commit. Open: no whole run of the stage has ended since, and base's
       signed-off database is not reproduced by one.
     - runs record Whole runs of the repair stage, and final's last misses
   * - C18
     - Final of the mended RTL fails setup at sign-off by 1.576 ns (cbb0070). 504 of its 880
       failing endpoints start at the tag captures, where the syndrome, the correction and the
       26-bit compare took 4.6 ns before the match reached the releasing marks, the clean
       request and the ports' cancel; 231 are the valid flops behind a grant that took about a
       dozen gate levels; and the worst path ran through eleven ECO load buffers in a row.
     - serious
     - A way's match is read ahead of the correction, from the stored tag's and check bits'
       differences with the address and its own check bits, and the (32,26) decoder tells
       single from double errors by the syndrome's parity (4b1d654). Each grant is taken from
       the eligible flags with the port order from the round-robin pointer alone (077a7d0).
       A standard cell load behind a drive buffer gets its buffer half way back to it
       (5dc6997). In the build of 5dc6997 final had no failing endpoint after the tree and read
       -0.458 ns at global route (-2.340 ns at f43c457). Open until that build signs off.
     - ``make formal`` (tag_match), ``test=ecc`` and ``test=scrub`` (the match tree and the
       rewritten tags), runs record Tag match and grant order
   * - T1
     - No test showed a scrub write-back dropped for lack of a spare entry in its bank group.
     - minor
     - ``test=scrub_drop`` sweeps beat 0 of a new line over the write-back, 12 offsets; exactly
       the two offsets at which the group holds the beat or the beat enters with it drop it.
       Scratch copies with a rule of one spare entry, or of two that ignore the entering beat,
       fail the run.
     - ``test=scrub_drop``
   * - T2
     - A scrub write-back in a cycle in which a snoop releases an entry is dropped by the RTL,
       but no bench traffic reaches that cycle.
     - minor
     - ``make formal`` proves by k-induction (depth 16) that a write-back never meets a
       release; a copy without the scrub slot's stage-5 term gives a counterexample (the stage-4
       term until the response moved to cycle 8).
     - ``make formal``, ``make formal-selftest``
   * - T3
     - The mutant survivor ``ring_bridge`` clear_delayed[2] was called equivalent without
       proof.
     - minor
     - ``make formal`` proves the mutated bridge equivalent to the RTL from a start of zeros;
       a copy with clear_last[2] inverted gives a counterexample at step 15.
     - ``make formal``, ``make formal-selftest``
   * - T4
     - The pending-way trial with a data-error marker raised DATA_CORRECTED by one at offsets 3
       and 5, unexplained.
     - minor
     - A trace shows the new line's beat to the same bank entering the buffer in the cycle
       after the scrub read, which leaves one free entry at the write-back, and the
       bank-group rule drops it. This agrees with the Interface document.
     - ``test=scrub_ways``, comment of the pending-way trial
   * - T5
     - A stale store dropped in the arbiter stage still keeps a scrub write-back out of its
       bank group at the three-free-entry threshold, where the Interface document counts only
       a beat that enters.
     - minor
     - The Interface document now counts any beat of the group in the arbiter stage, also a
       stale store that the stage drops. The combining buffer tests the stage's beat before
       the store check on purpose, to keep that check off the write-back's path, and the
       only effect is a write-back given up in one more cycle, which a later scrub pass or
       snoop corrects. The RTL is unchanged.
     - ``test=scrub_drop``, stale-store sweep, which expects the drop at the one offset where
       the stale store sits in the arbiter stage with the write-back
   * - T6
     - In the tag race of ``test=scrub`` the third slot counts the tag in both
       ``SCRUB_CORRECTED`` and ``TAG_CORRECTED``, and the check took any ``TAG_CORRECTED``
       count once ``SCRUB_CORRECTED`` rose by one, so a wrong tag count there passed.
     - minor
     - Every slot is now held to the counts that the Interface's counter rules and decision
       cycles give. A slot whose snoop decides first counts the tag in ``TAG_CORRECTED``
       alone. In the first slot whose read decides first, the read came at most two cycles
       before the snoop, so its rewrite cannot land before the lookup in snoop cycle 1 and
       both counters count. Later slots count it in ``SCRUB_CORRECTED`` alone. The bench also
       requires ``snp_req_ready`` in every fourth cycle after the stream, because the
       derivation uses it. A scratch copy of 87349f9 whose lookups stop counting a tag once
       the scrubber has decided its correction fails slot 3 (``TAG_CORRECTED`` +0, expected
       +1) in ``signoff run signoff/mirror_buffer.toml -D variant=base --only design,bench``,
       and the same copy with the bench of 3f46c50 passes. The RTL is unchanged.
     - ``test=scrub``, tag race
   * - T7
     - The mutant survivor in ``u_snoop.data_read_next`` (the hit term stuck at 1) was treated
       as equivalent without proof. It holds the combining buffer's drain off the data macros
       in cycle 4 of a snoop that hits no way, which the RTL does only for a hit.
     - minor
     - The mutant is not equivalent. With it, ``test=workload`` sees ``upd<i>_req_ready``
       differ from the RTL's from cycle 1,226 on, at the same throughput (994 beats per
       kcycle). The specification gave each snoop one cycle of the data macros, which both
       behaviours met. It now gives that cycle only to a snoop that hits one way, and a snoop
       that matches no way or more than one leaves it to the drain. ``test=ordering`` checks
       the rule at the ports without a cycle model of the drain. After a ``clk`` reset, ports 0
       to 2 stream stores into one bank, and every port's ready and accepted beats are traced
       per cycle. A miss in each of four snoop slots must leave the trace of the window without
       a snoop, and a hit of a line without updates changes it in slots 0, 2 and 3. A scratch
       copy of e68b8ce with the mutant fails the miss in those three slots in ``signoff run
       signoff/mirror_buffer.toml -D variant=base --only design,bench``, and in the same run of
       the final revision. The mutants check now kills it with ``test=ordering`` on both
       revisions. The RTL is unchanged.
     - ``test=ordering``, drain windows, mutants check, both revisions
   * - T8
     - In the drain windows of ``test=ordering`` a store stream of ports 0 to 2 into one bank
       was accepted at about two beats every three cycles with no snoop at all (40 beats in
       cycles 4 to 63 of a window). The specification's worst stream puts every beat in one
       bank and needs that bank's 750 per 1,000 cycles, and the Interface gives all ports
       together three beats every four cycles while a snoop arrives every four cycles.
     - serious
     - Fixed in the RTL at 2733c6c, after the sixth routed pass: the room check of
       ``update_arbiter`` now counts the entry that the group's bank drains in the same cycle.
       ``test=ordering`` then reads 480 and 360 beats (1,000 and 750 per kcycle) on both
       revisions, and ``test=workload`` 1,000 beats per kcycle. Before the fix:
       ``test=ordering`` ends with a one-bank stream of 480
       cycles, first without snoops and then with a hit of another line every four cycles, with
       the scrubber stopped. It reads 320 beats (666 per kcycle) and 240 beats (500) on both
       revisions in ``signoff run signoff/mirror_buffer.toml -D variant=base --only design,bench``
       at 05030b2, and in the same run of the final revision.
       The room check of ``update_arbiter`` reserves a slot for the beat in its stage, but takes
       the group's free count from before the drain of the same cycle. At ``COMBINE_DEPTH`` 8 a
       group holds two entries, so after two grants the next one waits a cycle for the slot
       that the drain frees at that same edge, and grants come in two cycles of three. A snoop's
       data read in every fourth cycle also leaves the group full in the cycle after it, which
       gives two grants in four. A per-cycle trace of the arbiter in that window shows room low
       in every cycle in which the stage holds a beat of the bank and the group holds one entry
       that drains. A scratch copy whose room check adds the group's ``drain_valid`` reads 480
       and 360 beats (1,000 and 750 per kcycle) and passes every run of that bench on base, so
       the group depth is enough once the check counts the drain.
     - ``test=ordering``, one-bank stream
