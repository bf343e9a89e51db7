Third routed pass at 5e45af1
============================

Both revisions of the frozen RTL (f8fa89c) were built from synthesis to GDS through the timing
ECO, with every flow change since the second routed pass: bank 3 facing the decoder strip,
30 congestion iterations at global route, the fitted wire model, shared tie cells, a tree of
sg13g2_buf_8 with its leaf buffers moved to their registers, and port buffers held through
setup repair (runs record Third floorplan trial). Two more changes came from reading the
first global route of this pass, and are described below: a soft blockage in the tag
channel and SRAM clocks no later than the registers. The runs used six threads per revision::

   make -f mk/flow.mk final VARIANT=base FLOW_CORES=6
   make -f mk/flow.mk final VARIANT=final FLOW_CORES=6

The base's placement, tree and global route ran at 440f294, its detailed routing at 99f5020
and its ECO at 5e45af1. The final revision ran from synthesis at 99f5020 and its ECO at
5e45af1. The commits between them change only the port-buffer handling of the repairs, each
after a stage stopped on it, and no stage was run again on a database that it had already
written.

First global route of this pass
-------------------------------

The pass began at 68c0f92 without the two changes. Base met global route with no overflow,
but read -3.314 ns before and -2.383 ns after the repair, and the final revision -3.410 ns
before repair. The worst groups of the same tree database routed globally in a separate
session were all in the tag area::

   -3.484   112 u_snoop.stage[] -> u_tags.g_macro[].u_sram.macro/A_DIN[]
   -3.115    16 u_tags.fix_pending[] -> u_tags.g_macro[].u_sram.macro/A_DIN[]
   -3.044     1 u_tags.captured[] -> u_arbiter.stage_owned
   -2.820   234 u_tags.captured[] -> u_entries.releasing[]

Two causes were read from these paths.

* The worst tag write path held four delay cells of the hold repair, 3.7 ns at slow. The tree
  builder balanced the SRAM clock pins with chains of up to twelve delay buffers and clocked
  the tag macros at 1.67 ns at fast, 0.31 ns after the mean of the registers (1.36 ns), so
  their write pins needed delay for a hold time of 0.25 to 0.48 ns. The flow now removes
  the delay buffers that serve SRAM clock pins alone, nearest the pin first, until no SRAM
  is clocked after the registers' mean (``flow/clock_macros.tcl``, 13 buffers on base).
* Cells of the tag compare sat both in the tag channel and below the lower tag macro, and the
  path from ``u_tags.captured`` went from (609,1792) to (510,1663) and back to (506,1788),
  each hop about 1 ns round the macro's end. A soft blockage now keeps logic out of the
  middle of the tag channel, as in the bank channels.

The pass was stopped and both revisions started again with the two changes.

.. list-table:: Base, slow_1p08V_125C, fitted wire model
   :header-rows: 1

   * - Stage
     - Without (68c0f92)
     - With (440f294)
   * - After the tree, before and after repair
     - -2.344 / -0.918 ns (726 endpoints)
     - -2.351 / -0.414 ns (79 endpoints)
   * - Hold buffers of the tree stage
     - 384
     - 32
   * - Global route, overflow
     - 0
     - 0
   * - Global route, before and after repair
     - -3.314 / -2.383 ns
     - -2.150 / -1.176 ns (1,150 endpoints)

The final revision did not follow. After the tree it read -5.334 ns before repair, and the
repair stopped at -4.346 ns on the snoop's data path, against -3.735 and -2.199 ns at 985db97.
Its placement split the entry manager and the combining buffer's cells between the west arm
and the west side of the bank stack, and the cycle-6 data path ran between the strip, the spine
and the west of the stack. Global route then overflowed 82 gcells and read -5.148 ns before and
-3.496 ns after repair.

Repairs that stopped on held port buffers
-----------------------------------------

Each repair met a port buffer marked do-not-touch after placement, once per stage::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'upd3_req_data[3]'.        (hold, global route, base)
   [ERROR RSZ-3006] Failed to insert buffer before loads for net upd0_req_data[6] (repair_design, global route, final)
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net37795         (repair_design, ECO, base)

Hold repair and slew repair only add or resize cells, so the port buffers are now held through
setup repair alone, where buffer removal runs (``flow/repair_ports.tcl`` and ``flow/eco.tcl``).

Detailed routing
----------------

.. list-table:: Router violations after each pass and after the ECO
   :header-rows: 1

   * - Revision
     - Passes 0 to 6
     - After the ECO's reroute and antenna rounds
   * - Base
     - 38,680, 15,314, 13,868, 2,300, 1,476, 1,242, 1,206
     - 726, 1,569, 2,404
   * - Final
     - 42,325, 16,952, 16,272, 3,825, 2,351, 1,913, 1,870
     - see Sign-off

Bank 3 facing the strip took the spine hot spot beside the top bank row from 1,026 violations
(second pass, one 240 um tile) to 755 in the same tile. A new cluster of 446 sits over the
lower tag macro, almost all Metal4 shorts and spacing faults against the macro's own supply
stripes::

   violation type: Short
	srcs: net:u_tags.captured\[24\] net:VSS
	bbox = (673.5100, 1721.8550) - (673.5450, 1722.1450) on Layer Metal4

The SRAM abstracts obstruct only Metal1 and Metal3 in full. On Metal2 and Metal4 they leave
gaps between the supply stripes, so the global router has tracks over a macro, and with the
tag compare now below the lower tag macro its nets took them. Each of the ECO's detailed-route
calls added more in the same place: 465, then 994 and 1,523 of the base's violations were over
that macro after the reroute and the two antenna rounds.

ECO
---

``eco:`` lines of the base (sign-off-like parasitics, slow capacitance x1.12)::

   eco: routed setup WNS -1.908 ns, TNS -320.6 ns, 1179 endpoints
   eco: routed hold WNS -0.206 ns, TNS -1.365 ns, 33 endpoints
   eco: routed slew 21 pins, capacitance 9 pins
   eco: routed antenna 436 nets
   eco: 12 ports buffered with sg13g2_buf_1: scan_in[1], scan_in[3], ...
   eco: 332 cells added, 352 resized, 45 removed, 1706 nets rerouted
   eco: antenna round 1, 439 to 8 nets
   eco: antenna round 2, 8 to 0 nets
   eco: after eco setup WNS -1.768 ns, TNS -360.8 ns, 831 endpoints
   eco: after eco hold WNS -0.062 ns, TNS -0.123 ns, 13 endpoints
   eco: after eco slew 15 pins, capacitance 12 pins
   eco: after eco antenna 0 nets

Twelve test ports had no buffer again, although every port buffer was held from placement on.
They are buffered by the ECO, and their cause was not looked into.

Sign-off
--------

The base's whole sign-off ran on the ECO database after ``make handoff VARIANT=base`` and a
copy of its small views into views/base (about 45 minutes at four threads)::

   signoff run signoff/mirror_buffer.toml -D variant=base -j 4 --out build/signoff/whole-base
   SIGNOFF FAIL mirror_buffer-base (not signed off): 22 passed; failed: antenna, record; open:
   routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, levels, faults

The lock check found no locked limits to compare from the checkout of this run and was not
applicable, and it passes in CI at 3e90742. Antenna failed only because it passed
under its pending row (``nothing fails under the pending row mirror_buffer:antenna``). Record
failed because the figures of runs/signoff.csv were those of the second pass, and
``--only slack,power,constrained,exceptions --record`` renewed them.

.. list-table:: Base, second and third routed pass, whole sign-off
   :header-rows: 1

   * - Check
     - f8fa89c (second pass, no ECO)
     - 5e45af1 (third pass, with ECO)
   * - Setup at slow_1p08V_125C
     - -2.706 ns, 1,902 endpoints
     - -1.768 ns, 816 of 11,400 endpoints, TNS -360.9 ns
   * - Hold, worst corner
     - -0.245 ns
     - -0.062 ns at slow (2 endpoints), -0.025 ns at fast (8 endpoints)
   * - Slew and capacitance at slow
     - 61 and 18 pins
     - 15 and 11 pins (worst slew 0.697 ns on a check macro's write pin against 0.595)
   * - Clock slew at typ_1p20V_25C
     - 6 pins, 265 ps
     - 3 pins, 668 ps on ``u_data.captured_data[95]``
   * - Router's rule faults, shorts
     - 1,440, 408
     - 876 (461 Metal4 shorts, mostly over the lower tag macro), 190
   * - Kit's DRC deck
     - 207
     - 80 (M2.b 28, M4.b 26, M5.b 9, M3.b 7, M4.e 7, V4.b 3)
   * - LVS shorts
     - 45
     - 10
   * - Antenna nets
     - 357
     - 0 (passes)
   * - Cell area, utilization over the L
     - 886,948 um2, 53.3%
     - 874,352 um2, 52.8%
   * - Power at typ with ``test=workload`` activity, IR drop
     - 75.4 mW, 1.02 mV
     - 65.3 mW, 1.00 mV

``make scan-sim VARIANT=base STAGE=final`` traced all 5,349 flops on eight chains (longest
697) and passed, and ``make four-state VARIANT=base STAGE=final`` passed 1,000 cycles with no
unknown control output.

The setup misses of the routed base, grouped by register from sign-off's own endpoint table
(``timing/func/slow_1p08V_125C/sta.tsv``), worst slack and failing endpoints::

   -1.768   113 u_data.captured_data[] -> u_snoop.snp_rsp_data[]
   -1.566     4 u_data.captured_data[] -> u_snoop.data_uncorrectable_words[]
   -1.316   254 u_snoop.entry_class[] -> u_snoop.held_data[]
   -0.985     2 u_snoop.hold_index[] -> u_snoop.held_data[]
   -0.592     8 u_entries.valid[] -> u_arbiter.insert_index[]
   -0.516   185 u_entries.valid[] -> u_entries.valid[]
   -0.368     5 u_tags.captured[] -> g_port[].u_port.rsp_index[]

The tag compare, which led the second pass at -2.7 ns, now misses by 0.37 ns. The snoop's
cycle-6 data path from the bank capture flops and its cycle-4 compare into the held data lead,
followed by the free-way choice among the entry flops.

Judged after this pass
----------------------

Two changes were judged at global route on base and are not routed yet.

* Routing nothing over the macros below Metal5 (a global-route region adjustment of 1.0 on
  Metal2 to Metal4 over each macro), on this pass's tree database of base: no overflow after
  15 iterations, and -2.775 ns against -2.76 ns with TNS -1,621 against -1,484 ns before
  repair. It removes the tracks over the lower tag macro that held 446 of the router's
  violations, and the flow now carries it.
* A hard blockage over the 10 um gap between rows 1 and 2, where a repair buffer drove bank
  1's write pins round the row (1.6 ns on one net at global route), together with the macro
  adjustment, placed again from the floorplan: -3.238 / -1.407 ns after the tree and -2.690 /
  -2.201 ns at global route, with no overflow. The worst paths moved to the snoop's held
  data, whose cells placed differently, so the blockage was not kept.

Not run
-------

* The final revision's whole sign-off, hand-off views, scan shift and four-state runs were not
  run in this pass. Its figures here come from the flow's own logs: 1,870 router violations
  after six passes, and before the ECO::

     eco: routed setup WNS -4.700 ns, TNS -3331.9 ns, 2633 endpoints
     eco: routed hold WNS 0.009 ns, TNS 0.000 ns, 0 endpoints
     eco: routed slew 33 pins, capacitance 31 pins
     eco: routed antenna 429 nets

  Its detailed route of the changed nets took 35.1 minutes and its two antenna rounds 42.9
  and 34.8 minutes. After it::

     eco: after eco setup WNS -8.388 ns, TNS -3659.1 ns, 2427 endpoints
     eco: after eco hold WNS 0.011 ns, TNS 0.000 ns, 0 endpoints
     eco: after eco slew 25 pins, capacitance 25 pins
     eco: after eco antenna 0 nets

  with 3,522 router violations. The worst setup slack fell from -4.700 to -8.388 ns during the
  ECO, and the path behind it was not read.

* The base's views in views/base were rebuilt from this pass; views/final are still those of
  the second pass.
* The 12 bare test ports and the capture-clock slew of 668 ps on ``u_data.captured_data[95]``
  were not looked into.
* The final revision's placement, which put the entry manager and the combining buffer on
  both sides of the west arm, was read from a picture only.
