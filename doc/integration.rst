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
waits. No CLEAN is sent when all four ways are lost, and the allocation is then cancelled. The
Interface document bounds the cycle in which CLEAN leaves.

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
proceed as long as the cores and the bus keep the contract, with ALLOCATED, or with
CANCELLED when all four ways of its set are lost:

* C3 lets a core write back a line whose store is stuck behind its own stalled allocation.
  Without it that set deadlocks (design review finding S1).
* C2 keeps the bus completing writebacks of other lines while it waits for an L1 to answer a
  snoop, so the writeback reaches the snoop channel.
* C4 keeps the line in one way, so the writeback releases the named way and no other.

The message model checks this progress with every clause in place and finds the deadlock
when C3 is left out (Model checking document, What the checks found). No time bound is
given, and the allocation waits for as long as the L1 and the bus take.

A lost way (an uncorrectable tag) stays valid and owned until ``rst_n``, because its line
cannot be found by a snoop and its owner may still store to it. A set whose four ways are lost
can therefore take no allocation until ``rst_n``. Each allocation into it is answered
CANCELLED in both revisions, and a snoop of any line of the set answers with all four poison
bits. After CANCELLED the line has no copy in the block, and the core sends no store for it.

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

Every signal pin is a 0.24 um wide shape that reaches 1.2 um into the block from its edge.
Both revisions use the same pins at the same positions. Bus bits follow one another from
bit 0 upward in the order of the table. The pin order file of the hand-off
gives each pin's edge, order, layer and shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Layer
     - Span (um)
     - Pitch
   * - West (x = 0), north to south
     - ``upd0_*``, ``upd1_*``, ``upd2_*``, ``upd3_*``, each port in its own 425 um
       section as ``req_valid``, ``req_ready``, ``req_alloc``, ``req_dw``, ``req_addr``,
       ``req_index``, ``req_data``, ``rsp_valid``, ``rsp_code``, ``rsp_index``
     - 480
     - Metal3
     - y = 1900.6 to 1500.5, 1426.4 to 1026.4, 951.8 to 551.8 and 477.7 to 77.6
     - 3.36 um
   * - Notch west edge (x = 960), north to south
     - ``snp_req_valid``, ``snp_req_ready``, ``snp_req_addr``
     - 34
     - Metal3
     - y = 1847.7 to 1764.3
     - 2.52 um
   * - Notch south edge (y = 960), west to east
     - ``snp_rsp_valid``, ``snp_rsp_ready``, ``snp_rsp_hit``, ``snp_rsp_poison``,
       ``snp_rsp_data``
     - 263
     - Metal4
     - x = 990.1 to 1744.9
     - 2.88 um
   * - South (y = 0), west to east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``rst_n``, ``clk``
     - 40
     - Metal4
     - x = 416.5 to 604.0
     - 4.8 um
   * - North, east
     - none
     -
     -
     -
     -

Every port is registered at the block's edge. The budgets below are the time left outside
the block, counted from the clock at the block's registers. Each input is budgeted for an
sg13g2_buf_4 driver and each output for the load given. The minimum outside delay of every
input and output is 0 ns, so any outside path that is not negative meets hold.

.. list-table:: Outside budgets by mode
   :header-rows: 1

   * - Pins
     - Clock
     - ``func``
     - ``shift``
     - Load
   * - ``upd*_req_*`` in, ``upd*_req_ready`` and ``upd*_rsp_*`` out
     - ``clk``
     - 3.65 ns of 7.299 ns
     - 10 ns of 40 ns
     - 20 fF
   * - ``snp_*``, in and out
     - ``clk``
     - 2.55 ns of 7.299 ns
     - 10 ns of 40 ns
     - 10 fF
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 20 ns of 50 ns
     - 10 ns of 40 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.0 ns (inputs only)
     - 10 ns of 40 ns
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 2.0 ns (inputs only)
     - 10 ns of 40 ns
     - 10 fF
   * - ``scan_en``
     - both
     - held at 0
     - 10 ns of 40 ns
     -
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, 7.299 ns inside
     - asynchronous, 40 ns inside
     -
   * - ``scan_mode``
     - none
     - held at 0
     - held at 1
     -

The budgets count from the clock at the registers, not at the ``clk`` pin. Your tree must
therefore reach the block's ``clk`` pin earlier than the port registers of the cores and of
the bus controller by the block's insertion delay (see Clocks). The SDC views give the same
budgets as plain delays from the clock pins, with the insertion delay already added.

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
and ``scan_mode`` is held at 1. The block is timed with a setup uncertainty of 0.22 ns and a
hold uncertainty of 0.05 ns on both clocks in both modes, which must cover the jitter of your
clock sources.

Each clock pin drives its own tree inside the block. The table gives the insertion delay from
the pin to the registers and macros, as the Liberty models give it for an ideal edge at the
pin, and the load that the pin presents. ``clk`` presents a large load, so drive it from a
strong clock buffer placed close to the pin.

.. list-table:: Clock pins (make views, scripts of 7dfbe7e, second routed pass at f8fa89c)
   :header-rows: 1

   * - Pin and revision
     - Insertion at slow_1p08V_125C
     - Insertion at fast_1p32V_m40C
     - Pin capacitance at slow_1p08V_125C
   * - ``clk``, base
     - 1.86 to 2.55 ns
     - 0.90 to 1.32 ns
     - 245 fF
   * - ``clk``, final
     - 2.07 to 2.94 ns
     - 0.98 to 1.62 ns
     - 358 fF
   * - ``ring_clk``, base
     - 0.48 to 0.61 ns
     - 0.22 to 0.29 ns
     - 38 fF
   * - ``ring_clk``, final
     - 0.58 to 0.60 ns
     - 0.26 to 0.28 ns
     - 34 fF

The port budgets count from a register near the mean of each tree: for ``clk`` 2.19 ns
(base) and 2.45 ns (final) late at slow_1p08V_125C, 0.97 ns and 1.07 ns early at
fast_1p32V_m40C. The headers of the SDC views name that register and give its arrival.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its
own domain, so you may release it at any point of the clock. Each must be held low for at
least 200 ns. The other domain sees a reset through
a two-flop synchronizer on ``ring_clk``, which needs up to two 50 ns periods, and one more
period captures the change. 200 ns covers that with one period to spare. At 137 MHz it is
27 ``clk`` cycles, more than the core domain's synchronizer, the nine-cycle snoop pipeline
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
     - frames served from the fifth ``ring_clk`` edge after ``ring_rst_n`` rises, with
       ``ring_in_valid`` low before it

A snoop or allocation in flight when ``rst_n`` falls is lost without a response, so the
cores and the bus must be reset with the block or treat such transfers as lost. The table of
requests that meet in the Interface document gives the outcome of each reset, alone and
together.

The path from each reset pin to its synchronizer is bounded to 7.299 ns. With ``scan_mode``
high the synchronizers are bypassed and both reset pins drive the flops directly. In test
mode you must therefore hold both resets high during shift and capture, and change them only
while both clocks are stopped.

``scan_mode`` must be 0 in functional operation. It is not timed, so change it only while
both clocks are stopped, and drive it from a static test-mode signal. ``scan_en`` must also
be 0 in functional operation.

Scan chains
-----------

Every flop is a scan flop, on eight chains stitched by placement. Chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``. No chain crosses a clock domain. The lengths are those of
the scan stitch report of the fourth routed pass (runs record Fourth routed pass at 8750276).
``make scan-sim STAGE=final`` shifted every chain of the base's netlist of that pass. The final
revision's netlist of that pass was not built, and its chains were last shifted on the
second pass's netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops, base
     - Flops, final
   * - 0 to 2, 4, 5
     - ``clk``
     - 736 each
     - 806 each
   * - 3
     - ``clk``
     - 737
     - 806
   * - 6
     - ``clk``
     - 731
     - 802
   * - 7
     - ``ring_clk``
     - 475
     - 475
   * - all
     -
     - 5,623
     - 6,113

To test the block, hold ``scan_mode`` at 1 and both resets high, and drive both clock pins at
25 MHz. ``scan_en`` at 1 shifts every chain by one bit on each rising edge of its clock, and
at 0 the next rising edge captures. ``scan_en`` also enables the clock gates, so that gated registers shift.
The longest chain loads in 30 us (base) or 32 us (final). ``scan_out`` is held low while
``scan_mode`` is 0.

Register ring
-------------

The block is node 5 of the byte-wide register ring on ``ring_clk``. Connect ``ring_in_*``
to the previous node and ``ring_out_*`` to the next. Every byte leaves one ``ring_clk`` cycle
after it arrives, so the block adds one cycle to the ring's loop. The frame format and the
register map are given in the Register ring section of the Interface document.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and ``VSS``, 4 um wide,
each net at a 75.6 um pitch, with every ``VDD`` strap 24 um east of a ``VSS`` strap. There
are 25 straps of each net. West of x = 960 um they run the full height of the block, and east
of it they end below the notch. TopMetal2 belongs to the chip and the block draws no shape
on it.

The static IR-drop figure of the block rests on one assumption about the chip: TopMetal2
straps of each net every 100 um in both directions, so that every block TopMetal1 pin is fed
where a TopMetal2 strap of its net crosses it, at least every 100 um along its length. If
the chip's straps are sparser, the block's drop must be analysed again with the real feed
points. The feed points of the sign-off configuration take the ``VDD`` TopMetal2 straps at
y = 50 + 100k um and the ``VSS`` straps at y = 100k um in block coordinates, and are written
by ``scripts/feed_points.py`` (``make feed-points``).

The block's own limit is 3% per rail from those feed points. The chip's own grid down to TopMetal2 and
the package add to this drop, so the chip must keep its share within the rest of its budget.

.. list-table:: Measured at typ_1p20V_25C (whole sign-off of both at 47461a9, eighth routed pass after the ECO's repair stage; runs record Repair stage on the eighth routed pass)
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Power, ``test=workload`` activity
     - 66.8 mW
     - 79.3 mW
   * - Supply current
     - 56 mA
     - 66 mA
   * - Static IR drop, worst rail
     - 1.29 mV (0.11%)
     - 1.35 mV (0.11%)

Clocks took 17.9 mW of the base revision's 65.3 mW in the fifth routed pass (base A). The grid was sized for 40 mW and still
drops less than 0.1% at the measured power.

Notch
-----

The notch is the north-east quarter of the 1920 x 1920 um box, x = 960 to 1920 um and
y = 960 to 1920 um, and it is reserved for the bus controller. The block draws no shape in
it: its own floorplan has a hard placement blockage and routing obstructions on every layer
there, and its rows and straps end at the notch's edges. The snoop pins face the bus
controller across the notch's west and south edges.

Note that the block's standard cells reach the notch's west edge (x = 960 um) and end 3.66 um
below its south edge, and that its pins sit on both edges. Give these edges the same halo for
your own cells that you give any hard macro's edge. The abstract covers only the L with
obstructions, so your router can use every layer inside the notch and keeps its spacing to
the block's shapes by itself.

Choosing a revision
-------------------

Both revisions have the same top module, ports, outline, pins, macro placement and power
grid, so their abstracts and pin order files are equal. They differ in behaviour and timing.

.. list-table::
   :header-rows: 1

   * - Revision
     - Behaviour
     - Use it when
   * - ``base`` (``ID`` 0x4D42_0001)
     - stalls an allocation to a full set until a way is released, never sends CLEAN, so
       bit 1 of every ``upd*_rsp_code`` stays 0
     - the cores do not answer CLEAN
   * - ``final`` (``ID`` 0x4D42_0002)
     - adds set-pressure cleaning: asks the owner of the oldest way of a full set to clean it
     - the cores answer CLEAN by writing the named line back

Take the GDS, netlists, Liberty and SDC of one revision together, because the trees and the
port timing differ. Base is signed off (SIGNOFF PASS at 47461a9, eighth routed pass after the
ECO's repair stage), and its views are the ones to integrate. Final passes routing, DRC, LVS,
antenna, electrical and IR but misses setup by 0.943 ns at slow_1p08V_125C and hold by 0.107
ns at fast_1p32V_m40C, with one clock slew pin over (sign-off at 47461a9, runs record Repair
stage on the eighth routed pass); its views serve floorplanning and early chip timing only.

Hand-off views
--------------

``make handoff VARIANT=base`` (or ``final``) writes the views of a revision from its routed
database and GDS (``HANDOFF_ODB`` and ``HANDOFF_GDS``, by default the flow's ``6_final.odb``
and the ``6_final.gds`` beside it) into ``build/handoff/VARIANT/``. ``make views`` does this for both revisions and copies the
abstract, the pin order, the Liberty models and the SDC into ``views/base/`` and
``views/final/``, where they are committed. Sign-off checks that the committed views equal
the ones just built, so run ``make views`` whenever a routed database changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``mirror_buffer.gds``
     - the flow's merged layout, with the SRAM layouts read from the installed kit
   * - LEF
     - ``mirror_buffer.lef``
     - 1920 x 1920 um with the L on the overlap layer, the pins, the TopMetal1 supply pins,
       and obstructions over the L on Metal1 to Metal5 and TopMetal1, kept clear of each pin
       by the layer's minimum spacing
   * - Pin order
     - ``mirror_buffer.pins``
     - every pin with its edge, order along the edge, layer and shape
   * - Liberty
     - ``mirror_buffer_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing model of ``func`` at each corner, with ``VDD`` and ``VSS`` as supply pins
   * - Netlists
     - ``mirror_buffer.v``, ``mirror_buffer.pg.v``
     - routed gate-level netlist with scan, without and with supply pins, filler cells left
       out
   * - SPEF
     - ``mirror_buffer.CORNER.spef``
     - extracted parasitics of the routed block for each corner
   * - SDC
     - ``mirror_buffer.func.sdc``, ``mirror_buffer.shift.sdc``
     - constraints of each mode in plain SDC, with every value resolved

Each Liberty model is written in an OpenROAD session of its own, with only its corner
loaded, because a session with several corners gives the fast model the slow corner's
clock-to-output times. The models are written from the ``func`` constraints without their
``set_driving_cell``, so that every arc starts at the block's pin and your driver is timed
once, by your own tools. Setup, hold and insertion delays are single values for an ideal
edge at the pin, and the output tables follow the load only.

The SDC views hold the block's own constraints with every budget turned into a delay from
the clock pin: the late arrival at slow_1p08V_125C is added to each ``-max`` input delay and
taken from each ``-max`` output delay, and the early arrival at fast_1p32V_m40C likewise for
``-min``. ``make handoff`` times each mode again with its SDC view and holds every port's
setup slack at slow_1p08V_125C and hold slack at fast_1p32V_m40C to that of the source
constraints within 1 ps. At the typical corner the budgets are off by the difference in
insertion delay.

Note the following limits of the views:

- The kit's platform rules for extraction hold a single model, so the three SPEF files hold
  the same nominal extraction, with the kit's via resistances.
- The LEF pins carry no antenna areas, so your router's antenna check does not see the gates
  that each pin drives inside the block.
- The GDS is the flow's merged layout, linked from the flow's results and not copied.
