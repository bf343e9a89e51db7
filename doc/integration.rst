Integration notes
=================

The mirror buffer sits between the four cores' L1 data caches and the coherence bus
controller, which fills the notch at the block's north-east corner. Each core drives one
update port down the west edge, the bus controller drives the snoop channel across the
notch's two inner edges, and the register ring and scan enter on the south edge. The ports
and registers themselves are given in the Interface document.

Ordering contract
-----------------

The block does not order stores against snoops by itself. It relies on the cores and the bus
keeping the following rules, and its snoop path never waits for an update.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Contract
   * - C1
     - An L1 answers a snoop of a line only after its update port has accepted every update
       to that line that the core issued, and it issues none after the answer.
   * - C2
     - The bus presents a snoop on the snoop channel only after the owning L1 has answered,
       and it keeps completing writebacks of other lines meanwhile.
   * - C3
     - An L1 commits a store to an already dirty line only when its update port accepts the
       update. Until then the store counts as not performed, and snoops and clean writebacks
       of the line proceed without it.
   * - C4
     - The bus gives a snooped or written-back line to any L1, the previous owner included,
       only after the snoop response for that line has transferred.
   * - C5
     - A core issues no store to a new entry before its port has answered ALLOCATED, and
       sends the four beats of an allocation in order with no other beat of its port
       between them.

C4 keeps a line in at most one way. Without it a new owner could allocate the line before
the old owner's snoop reaches the block, and the snoop would match two ways with no means to
tell which to release.

The block detects a broken contract where it can and answers with all four poison bits, a
cancelled allocation or a dropped store, each counted in ``PROTOCOL_ERRORS``. These answers
keep the block consistent. They do not repair the line.

In the final revision a core must also answer CLEAN, as given in the next section.

Clean requests (final revision)
-------------------------------

In the final revision the block asks a core to write a line back when an allocation waits on
a full set. The base revision never does. The handshake below awaits the core team's approval.

The request
~~~~~~~~~~~

A clean request is a response on the owner's update port with ``upd<i>_rsp_code`` set to
CLEAN (2) and the entry index of the line on ``upd<i>_rsp_index``. Like every response it is
valid for one cycle, and the core always accepts it.

The block sends CLEAN when beat 0 of an allocation finds its set full, no way of the set is
releasing, and no clean request is outstanding for the set. It names the oldest way of the
set by the set's pseudo-LRU age, passing over lost ways as the Interface document gives under
Clean requests, and it goes to that way's owner. The owner can be the core whose allocation
waits. No CLEAN is sent when all four ways are lost.

The request stays outstanding until its way is released or marked lost, so at most one is
outstanding for a set. If an allocation still waits then, the next CLEAN is chosen by the
same rule. The block does not repeat a request.

A CLEAN never reaches an L1 before the ALLOCATED response of its entry. Apart from that it is
not ordered against the ALLOCATED and CANCELLED responses of its port, and when it meets one
of them in the same cycle it leaves one cycle later.

What the L1 must do
~~~~~~~~~~~~~~~~~~~

The L1 of the named core writes the named line back over the bus. The bus presents that
writeback on the snoop channel, and the snoop releases the way. The rules of the ordering
contract apply to this writeback as to any other:

* As for a snoop answer under C1, the L1 writes the line back only after its port has accepted
  every update to the line that the core issued, and it issues no update to the line
  afterwards.
* Under C3 a store to the line that waits in the port, for example behind the core's own
  stalled allocation, counts as not performed. The L1 writes the line back without it and
  performs the store again once it has fetched the line anew.
* Under C4 the bus gives the line to an L1 again only after the snoop response of the
  writeback has transferred.

An L1 that no longer holds the named entry ignores the request. A writeback or snoop of the
line is then already on the way, and the request ends when that snoop releases the way.

Progress
~~~~~~~~

The waiting allocation takes the first way of its set that is released, which need not be
the cleaned one, and the other ports are served meanwhile. The allocation is guaranteed to
proceed as long as the cores and the bus keep the contract:

* C3 lets a core write back a line whose store is stuck behind its own stalled allocation.
  Without it that set deadlocks (design review finding S1).
* C2 keeps the bus completing writebacks of other lines while it waits for an L1 to answer a
  snoop, so the writeback reaches the snoop channel.
* C4 keeps the line in one way, so the writeback releases the named way and no other.

The message model checks this progress with every clause in place and finds the deadlock
when C3 is left out (Model checking document, What the checks found). No time bound is
given, and the allocation waits for as long as the L1 and the bus take.

``rst_n`` clears every clean request together with the ages.

Differences between the revisions
---------------------------------

Both revisions have the same ports, pins, pin positions, supply pins and timing budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final
   * - ``upd<i>_rsp_code``
     - ALLOCATED (0) or CANCELLED (1), so bit 1 is always 0
     - CLEAN (2) as well
   * - ``upd<i>_rsp_valid``
     - one response for every allocation
     - one response for every allocation and one for every clean request
   * - Order of responses on a port
     - the order of the allocations
     - ALLOCATED and CANCELLED in the order of the allocations, CLEAN not ordered against
       them
   * - ``ID`` register, read over the ring
     - 0x4D42_0001
     - 0x4D42_0002

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - West
     - ``upd0_*`` at the north end, then ``upd1_*``, ``upd2_*`` and ``upd3_*`` toward the
       south, each port in its own 425 um section
   * - Notch west edge, north part
     - ``snp_req_valid``, ``snp_req_ready``, ``snp_req_addr[31:0]``
   * - Notch south edge
     - ``snp_rsp_valid``, ``snp_rsp_ready``, ``snp_rsp_hit``, ``snp_rsp_data[255:0]``,
       ``snp_rsp_poison[3:0]``
   * - South, west part
     - ``ring_*``, ``scan_*``, ``clk``, ``rst_n``
   * - North, east
     - none

The pin order file in the hand-off gives every pin's exact position. Both revisions use the
same pins and positions. Place the drivers of the update ports so that the 3.65 ns outside
budget holds with an sg13g2_buf_4 driver and a 20 fF load, and the snoop channel's so that
2.55 ns holds with a 10 fF load.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and ``VSS``, 4 um wide,
each net at a 75.6 um pitch, with every ``VDD`` strap 24 um east of a ``VSS`` strap. TopMetal2
belongs to the chip and the block draws no shape on it.

The static IR-drop figure of the block rests on one assumption about the chip: TopMetal2
straps of each net every 100 um in both directions, so that every block TopMetal1 pin is fed
where a TopMetal2 strap of its net crosses it, at least every 100 um along its length. If
the chip's straps are sparser, the block's drop must be analysed again with the real feed
points. The feed points of the sign-off configuration take the ``VDD`` TopMetal2 straps at
y = 50 + 100k um and the ``VSS`` straps at y = 100k um in block coordinates, and are written
by ``scripts/feed_points.py`` (``make feed-points``).

The block's own limit is 3% per rail from those feed points. The chip's own grid down to TopMetal2 and
the package add to this drop, so the chip must keep its share within the rest of its budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 137 MHz
     - 25 MHz
     - core clock
   * - ``ring_clk``
     - 20 MHz
     - 25 MHz
     - asynchronous to ``clk``

You may run the two clocks at any phase relation. In scan shift the tester drives both pins,
and ``scan_mode`` is held at 1.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its
own domain. Each must be held low for at least 200 ns. The other domain sees a reset through
a two-flop synchronizer on ``ring_clk``, which needs up to two 50 ns periods, and one more
period captures the change. 200 ns covers that with one period to spare. At 137 MHz it is
27 ``clk`` cycles, more than the core domain's synchronizer, the eight-cycle snoop pipeline
and a setting crossing in flight need.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect when asserted alone
     - Ports again
   * - ``rst_n``
     - frees every entry, empties the ports and pipelines without responses, clears the
       counters, ages and lost marks, and disarms injections. The ring keeps running and keeps
       the settings.
     - accepted from the fifth ``clk`` cycle after ``rst_n`` rises
   * - ``ring_rst_n``
     - drops every ring frame, and returns the settings to their reset values in both domains,
       which stops the scrubber and disarms injections. Updates, snoops and counters go on.
     - frames served from the fifth ``ring_clk`` cycle after ``ring_rst_n`` rises

A snoop or allocation in flight when ``rst_n`` falls is lost without a response, so the
cores and the bus must be reset with the block or treat such transfers as lost. The table of
requests that meet in the Interface document gives the outcome of each reset, alone and
together.

Hand-off views
--------------

``make handoff VARIANT=base`` (or ``final``) writes the following views of a revision from its
final database into the flow's results folder, under ``handoff/``. The Liberty models are of
``func``, each corner written in an OpenROAD session of its own. One extraction, with the
platform's rules and the kit's via resistances, is written for each corner.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - the L outline, pins, TopMetal1 supply pins and the obstructions of Metal1 to Metal5
   * - Liberty
     - timing model of the block at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - Netlist
     - Verilog gate-level netlist with scan
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for ``func`` and ``shift``
   * - Pin order
     - every pin's edge and position, as given by the LEF
