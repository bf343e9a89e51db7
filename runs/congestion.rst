Global-route congestion of the placed block
===========================================

The placed block is routed globally on Metal2 to Metal5 with 30 congestion iterations. You
can repeat every figure below with these commands::

   make place VARIANT=base FLOW_CORES=4 FLOW_WORK=<work>/base
   make global-route VARIANT=base FLOW_CORES=4 FLOW_WORK=<work>/base
   $PYTHON_EXE scripts/congestion_map.py --odb <results>/3_place.odb \
       --report <results>/congestion.rpt --png map.png

The same pair of targets with ``VARIANT=final`` routes the final revision. ``congestion.tcl``
sums the overflow of the congestion report by region (notch, spine, neck, both channels,
decoder strip, bank rows and the rest). ``congestion_map.py`` draws the macros, blockages and
cells (flop groups by register name) with the overflow in 20 um bins. The picture
``congestion_base.png`` shows the base revision after the fix: macros in dark blue, the notch
in dark grey, the soft blockages of the spine and channel mouths hatched, the combining buffer
orange, snoop held data red, response flops pink, capture flops green, update ports cyan,
entries purple, tags olive and other cells light grey. Overflow bins are yellow (1 or 2),
orange (3 to 9) and red (10 or more).

Diagnosis
---------

Over a data or check macro, Metal1 and Metal3 are obstructed across the whole macro, Metal2
is covered by the macro's own shapes, and Metal4 has obstructions 2.29 um wide every 5.62 um
with the upright supply pins between them. A bank row therefore has no vertical track and only
Metal5 for horizontal wires. Of the 6,047 gcells in the report of the base run on 5cb757e,
5,636 had a capacity of 0. The overflow is not a shortage of tracks spread over the block
(usage was 43.6%), but nets routed straight across a bank row or through the notch.

The nets over the notch were 69 nets of the snoop response path (held data to response
flops, update data to held data, and the correction logic), whose pins lie in the decoder
strip and the neck. Each ran about 40 gcells through the notch, which gave 2,655 of the
overflow. The nets across the bank rows are the read data from the capture flops to the
correction logic in the strip and to the combining buffer (about 230 nets), and the write
data from the buffer and the error-injection masks to the bank inputs (about 370 nets).
Each channel carries about 355 distinct nets to its two banks:

.. list-table:: Nets at the bank pins, per channel
   :header-rows: 1

   * - Pins
     - Channel A
     - Channel B
   * - ``A_DIN``
     - 160
     - 160
   * - ``A_DOUT``
     - 160
     - 160
   * - ``A_ADDR``
     - 22
     - 28
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 10
     - 8

A channel is 100 um tall, which gives 238 tracks on each of Metal3 and Metal5. With the old
adjustments (Metal3 0.5, Metal5 0.15) that is 119 + 202 = 321 tracks, fewer than the nets
that enter the channel. At 0.3 on Metal3 it is 166 + 202 = 368. The decoder strip loses tracks
to the same cut. Once the channels and the strip were full, the router took nets across the
rows and through the notch, where every gcell edge is overflow.

The spine is 240 um wide and showed only 2 to 21 overflow in every run. The placement of
5cb757e has 536 nets with pins both in a channel and north of the bank stack, and 139 more
between the two channels, all of which must pass the spine or go west of the check column. A
160 um spine gives 333 tracks on each of Metal2 and Metal4, 516 after the 0.3 and 0.15
adjustments and before the via stacks of the TopMetal1 straps. That is fewer than the 536
nets, so the spine was left at 240 um. A 160 um spine was not routed.

Fix
---

Metal2 and Metal3 now take the adjustment of 0.3 that the sign-off notes for IHP SG13G2 give
with the 0.48 by 0.42 um tracks of this flow (``global_route.tcl``). Metal4 and Metal5 keep
0.15, because a flat 0.3 cost them a sixth of their tracks and left 6,227 overflow on the same
placement. The placer's own estimate (``fastroute.tcl``) is unchanged, so the placement is
the same as on 5cb757e. The first row of the table is the run on 5cb757e with the old
adjustments, and its rest includes 3 in the neck.

.. list-table:: Overflow by layer and region
   :header-rows: 1

   * - Run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
     - Notch
     - Bank rows
     - Channels A, B
     - Strip
     - Spine
     - Rest
   * - base, 5cb757e
     - 1,681
     - 2,192
     - 3,148
     - 532
     - 7,553
     - 2,655
     - 4,209
     - 83, 56
     - 337
     - 21
     - 192
   * - base, this flow
     - 552
     - 455
     - 1,508
     - 253
     - 2,768
     - 212
     - 2,221
     - 49, 64
     - 145
     - 2
     - 75
   * - final, this flow
     - 1,657
     - 871
     - 2,557
     - 379
     - 5,464
     - 87
     - 4,885
     - 143, 209
     - 110
     - 0
     - 30

The notch overflow falls by 92% on base and is 87 on the final revision, but the bank rows
still hold most of the overflow, so the goal of no overflow is not met. Usage of the derated
resources is 34% on base and 38% on final. The floorplan check passes on both placements,
with 48.6% of the L used on base and 52.8% on final before the tree and repair, which were
not run.

Placement changes that were tried and dropped
---------------------------------------------

Three placement changes were run on base with the new adjustments and made the overflow
worse or could not be run. None of them is in the flow.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Fence region for the response flops and the logic that feeds only them (1,853 cells,
       15% of the strip above the data column)
     - Timing-driven global placement stopped in its repair step (RSZ-2008, wire step
       options empty) on a net that lay inside the fence, with or without the wide-net
       drivers in the fence. With the flops alone in the fence it diverged (GPL-0304)
   * - Drivers of each bank's inputs placed beside the pins with the capture flops
     - 7,394 (bank rows 5,400, notch 1,298), because the write data shared by all four banks
       then joined cells in both channels straight across rows 1 and 2
   * - Capture flops and input drivers packed at the spine end of each channel
     - 10,489 (bank rows 8,492, channels 543 and 538), because every read and write net of a
       channel then ran along it to the spine and the channels overflowed

Open points
-----------

The remaining overflow lies on nets between a channel and the strip, or between the two
channels, whose legal route turns through the spine. The router keeps them across the rows.
A global route of the base placement with 60 congestion iterations in place of 30 (the same
``congestion.tcl`` with ``FLOW_GRT_ITERATIONS=60``) left 2,763 (bank rows 2,115, notch 210),
so more iterations do not clear it, and the channels and the spine mouth are short of tracks
for these nets as placed. The following
were not checked: detailed routing and its run time at the lighter adjustments, a 160 um
spine, the Metal5 straps over the macros (horizontal overflow over the bank rows is 12% of the
total on base and 19% on final), timing after placement, and any placement guidance other than the three above.
