Mirror buffer specification
===========================

The mirror buffer holds an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches. The L1s keep only parity. When a snoop or a writeback
finds a parity error in an L1, the coherence bus forwards this block's copy instead, and a
copy that cannot be corrected is returned marked poisoned. The block sits between the four
L1s and the coherence bus controller and is built in IHP SG13G2 with the kit's standard
cells and ten single-port SRAM macros, at 137 MHz in the slow corner.

You reach the block through four update ports, one per core, a snoop channel from the bus,
and the register ring. The ports, codes, frames, registers and resets are given in the
Interface document, and the ordering contract with the cores and the bus in the Integration
notes. This document describes how the block is built.

Level and revisions
-------------------

The design is one flat level with no hardened partition. The plan counted about 29,000
cells. The flow's synthesis at ``COMBINE_DEPTH`` 8 gives 36,863 logic cells in the base
revision and 41,404 in the final revision (buffers and ties aside), so the block is 27% and
43% larger than planned. Ten macros and this many cells still route flat in about the time
one partition would take, and sign-off timing is then already flat timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Level and top module
     - ``mirror_buffer``
   * - Revisions (sign-off variants)
     - ``base``, ``final``
   * - Revision select
     - RTL define ``SET_CLEANING``, set only for ``final``
   * - ``ID`` register
     - 0x4D42_0001 (base), 0x4D42_0002 (final)
   * - Clocks
     - ``clk``, ``ring_clk``
   * - Resets, active low
     - ``rst_n`` (``clk`` domain), ``ring_rst_n`` (ring domain)
   * - Modes
     - ``func``, ``shift``
   * - Supply nets
     - ``VDD``, ``VSS`` (SRAM ``VDDARRAY`` joins ``VDD``)
   * - Parameter
     - ``COMBINE_DEPTH`` on the top, default 8, legal 8, 12, 16 and 20

The base revision stalls an allocation whose set is full. The final revision adds
set-pressure cleaning. Both revisions share the top module, ports, outline, pins, macro
placement and power grid. The final revision must close in the base's floorplan.

RTL freeze
~~~~~~~~~~

The RTL of both revisions is frozen at commit f8fa89c. From there on, an RTL change needs a
reason from a sign-off or flow report, a review finding or a failing test, and its commit
names that reason. The frozen outline is the L of the Floorplan section: a 1920 x 1920 um
die with the north-east 960 x 960 um quarter cut out, the core inset by 10.08 um in x and
11.34 um in y, and the pins, macro placement and grid given there, the same for both
revisions. The locked limits of the sign-off configuration were written before the freeze
and do not hold the outline. Its figures stand in the flow settings (``DIE_AREA`` and
``CORE_AREA``), and the floorplan check in CI holds its shape, the notch's keep-outs, the pin
sides and the macro placement. The final revision starts from the base's floorplan database, as
given under Floorplan of the final revision.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 7.299 ns (137 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``clk``

Every clock has a setup uncertainty of 0.22 ns and a hold uncertainty of 0.05 ns in both
modes. Setup is timed at slow_1p08V_125C with maximum RC, and hold at fast_1p32V_m40C with
minimum RC. Cells and nets carry 5% OCV derates, early and late. The typical corner
(typ_1p20V_25C) is used for power and IR drop.

In ``func``, ``scan_mode`` and ``scan_en`` are held at 0 by case analysis. In ``shift``,
``scan_mode`` is held at 1, the tester drives both clock pins at 25 MHz, and ``scan_en`` is
a timed input, so shift and capture are both timed at 40 ns. No clock mux is used.

Each reset is asserted asynchronously and released through ``reset_sync`` in its own domain,
two edges after the pin rises. With ``scan_mode`` high the synchronizer is bypassed and the
reset pin drives the flops directly. Paths between the two domains exist only inside
``ring_bridge``, through ``sync_cell`` synchronizers and held data, and are the only
asynchronous clock-group exception.

Settings cross as one held word with a request toggle and its acknowledge, and are sent again
after every link-up, when the core domain has left reset. An injection arm crosses on a toggle
of its own, which the ring side sends only once the core side has acknowledged the current
settings, so that an arm never takes effect before its masks. The ring side learns of an
``rst_n`` assertion up to three ``ring_clk`` cycles late, so it sends again after link-up an
arm that it sent in the four cycles before it saw the reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``update_port`` (4)
     - two-entry skid buffer, the port's open allocation (index, beats seen), consumed
       marks, response register
   * - ``update_arbiter``
     - round robin over the ports, one beat per cycle, passes over a port whose head is
       blocked
   * - ``entry_manager``
     - valid, owner, releasing and lost flops for 64 sets of 4 ways, free-way choice,
       release, and in the final revision the ages and clean requests
   * - ``tag_store``
     - two tag SRAMs, tag encode, per-way correction and compare, pending-tag registers
   * - ``combine_buffer``
     - ``COMBINE_DEPTH`` doubleword entries in four bank groups, merge, snoop compare and
       hold, per-bank drain, check-bit encode
   * - ``data_store``
     - four banks of one 256x64 data and one 256x16 check SRAM, capture registers, write
       select, data injection
   * - ``snoop_pipeline``
     - snoop acceptance, lookup sequence, decode, correction, merge, poison, response,
       release
   * - ``scrubber``
     - interval timer, entry walk, weak write-back through the combining buffer
   * - ``secded_72_64``, ``secded_32_26``
     - Hsiao encoders and decoders, combinational
   * - ``error_counters``
     - seven 16-bit saturating counters
   * - ``ring_node``, ``ring_bridge``
     - ring frames and registers (ring domain), crossings of settings and counters
   * - ``sram_64x64``, ``sram_256x64``, ``sram_256x16``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     - wrappers of the kit's macros and cells

Update path
-----------

A beat accepted by its port in cycle *a* waits in the port's skid buffer. The arbiter takes
one beat per cycle, round robin over the ports, into its pipeline register. For beat 0 of an
allocation the free-way choice is made in that same cycle (*a* + 1 at the earliest): the set's
four valid bits are read, the lowest free way is taken, and it is marked valid with its owner
at the clock edge, so an allocation to the same set in the next cycle sees it. A releasing
way counts as taken. Only one allocation is chosen per cycle. ALLOCATED leaves in the cycle
after the choice.

The tag is encoded and written to the tag SRAM in a later cycle that no snoop lookup or scrub
read owns. From the choice until the tag can be read back, the allocation sits in its port's
pending-tag register (tag and index), and every snoop lookup compares it.

For a store, and for beats 1 to 3 of an allocation, the entry must be valid, not releasing
and owned by the beat's port in the cycle in which the beat sits in the arbiter's pipeline
register. A beat that fails is dropped and counted as a protocol error. The check is made as
the beat is taken, from each port's head entry as it will stand after that clock edge: a
releasing mark or a release of the entry in the same cycle fails it, and a pending owner
write is seen. The pipeline register then carries one bit, so the entry lookup stays off the
buffer insert. Beat 0 takes a free way, which is never releasing, and is not checked. A port
is served in order, so its own stale store always reaches the arbiter before its next
allocation could reuse the entry.

A full set leaves beat 0 at the head of its port, and the arbiter serves the other ports
meanwhile. A set whose four ways are all lost can never free one, so its beat 0 is cancelled
instead, and the port answers CANCELLED and discards the allocation's later beats as for a
snoop's cancel, without a count. The port takes the set's lost state from the beat's second
cycle at the head, which keeps the set compare off the grant, and not while a snoop holds the
beat, because that snoop may cancel it as well. The same applies to a beat whose bank group in
the combining buffer is full and which would need a new entry. The arbiter keeps one entry of
the group for the beat in its stage, and counts an entry that the group's bank drains in the
same cycle as free, because the granted beat enters the buffer a cycle after the stage's beat.
At the default depth a group holds two entries, and without that count a one-bank stream was
granted in only two cycles of three.

Combining buffer and drain
--------------------------

Every accepted beat enters the combining buffer one cycle after the arbiter took it. A beat
whose entry and doubleword already have a buffer entry merges into it and overwrites the
doubleword. Entries are grouped by bank, ``COMBINE_DEPTH``/4 to a group, so the drain choice
is a pick between two entries at the default depth of 8 and among five at the largest.

Doubleword ``dw`` of an entry in set ``s`` is kept in bank ``dw ^ s[1:0] ^ s[3:2] ^ s[5:4]``,
at row = index. A line's four doublewords still sit in four banks at one row, and a stream of
stores to one doubleword position of consecutive lines spreads over all four banks.

In every cycle that no snoop or scrub read owns the data macros, each bank writes its oldest
buffered doubleword to its data and check SRAM together. A snoop that hits one way owns them
in its cycle 4, when it reads the line. A snoop that matches no way, or more than one, reads
no data, and the banks drain in its cycle 4 as in any other cycle. The check bits are encoded
on the way out of the buffer, and the check word is written whole, so no update reads the
SRAM.

The required rate is three beats every four cycles (750 per 1,000 cycles) while a snoop
arrives every four cycles. The buffer takes one beat per cycle. When each snoop hits, a bank
can still write in three cycles of four, which is 3,000 doublewords per 1,000 cycles over four
banks against the 750 required. A one-field stream of consecutive lines puts 188 per 1,000
cycles on each bank. The worst stream puts every beat in one bank and needs exactly that
bank's 750. A scrub read therefore waits while any bank group is full, so the scrubber yields
to saturating traffic instead of taking a write cycle from it.

Snoop path
----------

The channel accepts at most one request every four cycles. Cycle 0 is the cycle in which
``snp_req_valid`` and ``snp_req_ready`` are both high, and the address is registered at its
end.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - The set index goes to both tag SRAMs. The set's valid, releasing and lost flops and
       the pending-tag registers are sampled as they stand after this cycle's free-way
       choice. The address is compared with every beat 0 waiting in a skid buffer, and the
       result is registered.
   * - 2
     - Tag data leave the SRAMs (5.2 ns at slow) and are captured in flops at the macro pins.
       A beat 0 that matched in cycle 1, and every beat 0 that a port accepted in cycle 1, is
       held from service. The compare is repeated and registered, and a matching beat 0 is
       held from service in cycle 3.
   * - 3
     - Four-way tag correction and compare, qualified by the flops sampled in cycle 1, a
       pending tag replacing its way's SRAM tag. The compare does not wait for the
       correction: a way matches when its stored tag differs from the address in no bit and
       its check bits from the address's own in at most one, or the tag in one bit and the
       check bits in none. A hit marks its way releasing. A way that is
       valid, not releasing, not lost, has no pending tag and has an uncorrectable tag is
       marked lost now and counted. The lost flops used here include a mark that a scrub
       read sets at the end of cycle 2. If no way matches, a held beat 0 is cancelled, and
       its port answers CANCELLED in the next cycle. Otherwise it is let go.
   * - 4
     - On a hit the row index goes to all eight data SRAMs. The hit entry is compared with every
       accepted update not yet drained: the skid buffers (stores and open-allocation beats
       of the owner's port only), the arbiter stage and the buffer entries. The matches are
       held, marked consumed and registered, newest first.
   * - 5
     - 320 bits leave the data SRAMs and are captured in flops at the macro pins.
   * - 6
     - Bank order undone, syndromes, correction, merge with the held doublewords, poison,
       registered in the line register together with the hit, the entry's set and matching
       ways. The capture and held registers are free from the end of this cycle.
   * - 7
     - The line register loads the response register. The data counters count.
   * - 8
     - ``snp_rsp_valid`` is high. The entry is released and its held and consumed updates
       are dropped. The release is taken from flops loaded with the response, so it always
       falls in the cycle after the response register is loaded, also when the response
       waited.

Cycle 6 and the response register were one cycle until the routed base missed setup by
1.768 ns from the bank capture flops to the response register, because the data crossed about
2 mm of the die and the whole decode in that cycle (runs record Third routed pass at 5e45af1).
The line register uses the eighth cycle of the limit for that split.

While ``snp_rsp_ready`` is low with the response register full, the line register holds, and
while the line register holds, a snoop in cycle 6 holds with its capture and held registers.
Cycles 1 to 5 never wait, because they act on the tag macros, the entry flops and the updates
in fixed cycles. A new snoop must therefore never reach cycle 4 while an older one holds cycle
6. ``snp_req_ready`` leaves a flop and is high in at most one cycle of any four, and only when
at most two accepted snoops are still waiting for their response transfer at the end of the
cycle before. At most three snoops are then outstanding, one for each stage that can hold. A
snoop holds cycle 6 only while the line and response registers are both full, so it is the
third outstanding one and no later snoop has been accepted. With ``snp_rsp_ready`` high, the
decision for cycle 8 is made in cycle 7 with the snoops of cycles 0 and 4 outstanding, and the
channel keeps one snoop every four cycles.

The scrubber is offered a cycle only when no snoop is in cycles 3 to 6 or the line register,
no release is under way and ``snp_req_ready`` is low. A scrub read then never meets a held
cycle 6 at the capture registers, and its write-back never falls in a release cycle.

A snoop never waits for an update. By the ordering contract every update to its line has
been accepted before the snoop, and the cycle-4 compare finds each one wherever it waits. The
owner check in the skid buffer compare keeps a stale store of another core out of the
response. The syndrome of a doubleword that a held update replaces is ignored, so the stale
row under a new allocation is neither counted nor poisoned. Beats of a new allocation that
were not accepted by cycle 3 are answered as poisoned doublewords.

A snoop that matches no way answers ``hit`` 1 with all four poison bits when the line waits
in a beat 0 without a way (the allocation is cancelled and counted) or when the set holds a
lost way. A snoop that matches more than one way answers the same, releases every matching
way and counts a protocol error. The Interface document gives each of these outcomes in its
table of requests that meet.

Scrubber
--------

Every ``SCRUB_INTERVAL`` cycles the scrubber reads the next valid entry that is not lost,
together with its set's four tag ways, in a cycle that owns the data and tag macros. The read
waits while any bank group of the buffer is full. The entry walk, the skip rules and the
write-back rules are given in the Interface document.

A correctable doubleword is written back as a weak buffer entry. The scrubber watches the
buffer input from its read cycle on, and a beat to the same entry and doubleword spoils the
weak entry. The read cycle is included because a beat on the input then is not yet in the
buffer that the read checks. The weak entry is also dropped if the buffer holds the
doubleword when the weak entry arrives. Watching the buffer input, and not the ports, covers
an update that sat in a skid buffer or the arbiter stage during the read. Each tag way of the
set that is valid, not releasing and not lost, had no pending tag write at the read and has
not been allocated since, is checked. A corrected tag is rewritten under the same rule against
allocations of that way. The tag store holds the corrections of one read and writes one way
in each free tag-write cycle, lowest way first, and the next scrub read waits until they are
written or dropped. An uncorrectable doubleword
is written back with its poison mark set, under the weak rule, so that a later upset cannot
turn it into a wrong correction. A doubleword whose poison mark already reads set is passed
over, neither written back nor counted. An uncorrectable tag in a checked way marks the way
lost. A lost way stays valid until reset, so its owner's stores still land in it and never in
another line.

Final revision
--------------

The final revision keeps a 3-bit pseudo-LRU age for each set, touched by allocations and by
applied stores. Both touches are taken a cycle late, and when an allocation's and a store's
fall into one cycle both are applied, the store's second. An allocation that finds its set
full waits as in the base revision and, in addition, sends CLEAN with the oldest way's index
to that way's owner, on the owner's response port. At most one clean request is outstanding
for a set. It ends when its way is released or marked lost, and the choice never names a lost
way. The owner then writes the line back over the bus, and that writeback on the snoop channel
releases the way. The age encoding and the choice are given under Clean requests in the
Interface document.

The entry manager visits the ports in turn, one cycle for a port that does not wait and at
most four for one that waits on a full set: one to find it, one to read its set (two when a
snoop owns the set read in that cycle) and one to send. A request leaves the port three
cycles after it is sent, or four when it meets an ALLOCATED or CANCELLED response, and the
port's flag that waits on a full set is set a cycle after beat 0 finds the set full. So a
CLEAN leaves at most 14 + 3\ *n* cycles after that, where *n* is the number of other ports
that wait on full sets. A visit can fail once for each of them, when the previous visit sent a
request to the same owner whose port still holds it, and each failed visit costs one more
turn of at most 7 + 3\ *n* cycles. For *n* = 3 this gives at most 71 cycles, within the
Interface document's 16 + 20\ *n*. ``test=full_set`` and ``test=contract`` hold every CLEAN
whose start is known from the ports to that bound. At 6f3158b the largest of the 83 checked
took 10 cycles from beat 0's acceptance, with no other port waiting.

This adds about 8% of logic, on the allocation path: 192 age flops, one outstanding way per
set (192 flops with its valid bit), the oldest-way choice and the response merge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Contents
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 784.48 x 64.36
     - row = set. Macro 0 holds ways 0 and 1, macro 1 ways 2 and 3, each way 32 bits
       written by bit mask
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - 784.48 x 118.78
     - bank *k*, row = index
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 4
     - 236.8 x 118.78
     - check word of bank *k*, row = index

.. list-table:: Word layouts
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - tag way
     - 25:0
     - tag, line address bits 31:6
   * -
     - 31:26
     - Hsiao (32,26) check bits
   * - check word
     - 7:0
     - Hsiao (72,64) check bits of the doubleword
   * -
     - 10:8
     - poison mark, three copies, read by majority
   * -
     - 15:11
     - written as zero, ignored on read

The ten macros cover 586,209 um2. Their read access at slow_1p08V_125C is 5.0 to 5.3 ns
after the clock, so every SRAM output goes straight into a flop placed at its pin edge, with
no logic between. In the wrappers the ``A_BIST_*`` pins are tied inactive and ``A_DLY`` is
tied high.

Timing plan
-----------

.. list-table:: Cycle budget at slow_1p08V_125C
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.299
   * - Setup uncertainty
     - −0.22
   * - Left after uncertainty
     - 7.079
   * - Left after the 5% late derate (7.079 / 1.05)
     - 6.74
   * - Scan flop clock-to-output and setup, about
     - −0.65
   * - Logic and wire per stage
     - about 6.1

The SRAM read leaves the least. With an access of 5.25 ns at the capture flop's load, derated
to 5.51 ns, and a setup of about 0.30 ns for the SRAM's output slew, 7.079 − 5.51 − 0.30 =
1.27 ns remains for the wire from the macro pin to the capture flop and for the clock derate.
That is why the capture flops sit in the channels at the pin edges. The data SRAM address and
write data reach the macros across up to 1.2 mm of wire, with the SRAM's negative setup as
margin. The SRAM clock pins may be clocked early on purpose, because their inputs have slack
and their outputs do not.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Interface
     - Outside
     - Inside (period − outside − 0.22 ns)
   * - Update ports
     - 3.65 ns
     - 3.43 ns
   * - Snoop channel
     - 2.55 ns
     - 4.53 ns
   * - Register ring
     - 20 ns of 50 ns
     - 29.78 ns

Every data port is registered at the block edge. Inputs enter a skid buffer and outputs leave
straight from flops, so the 3.43 ns inside the update ports holds only the input buffer, the
wire to the first flop and its setup, or clock-to-output and the wire to the pin. In
``shift`` every port has 10 ns outside of the 40 ns period.

Two decisions are single-cycle by requirement and have their own pipeline stage: the snoop's
compare against every undrained update (cycle 4), and the free-way choice with its busy
marking. The RTL is changed, while that is cheap, until placed timing at slow, with scan
flops, clock gates, OCV and uncertainty, is within 5% of the period.

Floorplan
---------

The outline is an L: a 1920 x 1920 um box with its north-east 960 x 960 um quarter cut out
for the bus controller. The L covers 3,686,400 - 921,600 = 2,764,800 um2. The notch has a
hard placement blockage and routing obstructions on every layer, and rows and straps end at
its edges. The core is inset by 10.08 um in x and 11.34 um in y, on the site and row grid.

The plan sized a 1700 um box for 520,000 um2 of standard cells. The placed design holds about
758,000 um2 of cells in the base revision and 874,000 um2 in the final revision, because
every flop of the kit has a reset pin and the scan flop is 63.5 um2, the flow's synthesis
maps to more and smaller cells, and the final revision adds about 12% of cells. The box was
therefore sized from the placed area (runs record Outline size from the trial placement).

The table gives the placement of commit b879b3f (runs record Tie cells and channel
blockages against the bank-row overflow).

.. list-table:: Utilization over the L
   :header-rows: 1

   * - Item
     - Base
     - Final
   * - Macros
     - 586,209 um2
     - 586,209 um2
   * - Standard cells after placement
     - 785,400 um2
     - 872,400 um2
   * - Utilization after placement
     - 49.6%
     - 52.8%
   * - Limit
     - about 51%
     - 55%

The tree and timing repair add cell area after placement, so the figure after placement is
kept below the limits. Flops are about half of the cell area, most of them in the entry state,
the port skid buffers, the snoop capture, line and response registers and the ring bridge.

The eight data macros form four rows of one check macro (C) and one data macro (B), placed
flush against the east core edge. A row is 236.8 + 240 + 784.48 = 1261.3 um wide, the 240 um
being the spine, so the rows start at x = 648.6 and reach into the corner square west of the
notch.

.. list-table:: Bank stack, south to north
   :header-rows: 1

   * - Item
     - Orientation
     - y (um)
   * - row 0 (C0, B0)
     - MX, pins up
     - 11.34 to 130.12
   * - channel A
     -
     - 130.12 to 230.12
   * - row 1 (C1, B1)
     - R0, pins down
     - 230.12 to 348.90
   * - gap
     -
     - 348.90 to 358.90
   * - row 2 (C2, B2)
     - MX, pins up
     - 358.90 to 477.68
   * - channel B
     -
     - 477.68 to 547.68
   * - row 3 (C3, B3)
     - MX, pins up
     - 547.68 to 666.46
   * - decoder strip
     -
     - 666.46 to 960

The C column spans x = 648.64 to 885.44, the spine 885.44 to 1125.44 and the B column
1125.44 to 1909.92. No pin faces the 10 um gap between rows 1 and 2, so a hard placement blockage
over the gap beside both columns keeps every cell out of it. A cell there reaches either
channel only round a bank row, and in the third pass a clock buffer of the capture flops placed
there drove 517 fF round bank 1. Banks 0 and 1 face their pin edges across channel A, bank 2 faces
channel B, and bank 3 faces the decoder strip. Bank 3 faced channel B in the first two routed
passes, and its read data then climbed the spine beside row 3 to the strip together with the
reads of the three lower banks. That tile of the spine held most of the detailed router's
violations (runs record Second routed pass at f8fa89c). Turned toward the strip, bank 3's
data reach the decoders without passing the spine, and channel B, which serves one row
alone, is 70 um tall. The 75 capture flops of each bank (64 data bits, 8 check bits and the three
poison copies) are placed in the rows next to its pins before global placement, in pin order,
and are legalized with the rest. The 64 capture flops of each tag macro are placed the same way
in the tag channel, beside the macro's pin edge. Left to global placement, 66 of them lay
south of the lower tag macro, whose pins face north, and 29 in the channel, and 19 of its outputs were over their 64 fF
limit at sign-off (runs record Seventh routed pass with the decode flags held in the strip). Soft blockages keep logic out of the 40 um mouths of the
channels at the west end of the C column, so that their tracks serve the write data that
enter there, and out of the middle of each channel. Bands of three rows beside each pin edge
stay open for the capture flops, the write-data buffers and the tie cells of the SRAM test
pins. The spine is open to logic, and the bank decoders are placed there, on the way from the
channels to the strip. From the foot of row 3 to 100 um above its top, every second 10 um
column of the spine is a soft blockage (twelve lanes, x = 895.44 to 1125.44 in steps of 20 um).
Every read and write bit of the lower banks climbs the spine there, and with the decoders at
about half the area beside row 3 and in the strip's corner above it, their pins took the
Metal2 tracks that the transit needed: every violation of base's routed pass at a95cf94 lay in
that corner. The lanes keep half of the spine's columns free of pins there, so the decoders
spread north into the strip (runs record Spine lanes at the top bank row). Every tie cell is moved beside the pin that it drives before detailed
placement, because the placer spreads these one-pin cells freely and a tie of an SRAM test
pin then reaches its pin across a bank row. Before that, tie cells whose pins lie within one
30 um square share one tie, up to eight pins each. The flow gives every tied pin its own tie
(the reset pins of flops that have no reset, and the SRAMs' test pins), which was over 5,000
cells on base.

The snoop's held data (``u_snoop.held_*``, 264 flops) close cycle 4, the merge of the update
ports' skid buffers, the arbiter's stage and the combining buffer, and are read only at the
end of cycle 6, by the line register. Global placement put them beside their readers in the
decoder strip, about 1 mm from the merge, and the path into them was the worst at global route.
After global placement each held flop is moved onto the cell that drives its data input, and
legalization puts it beside that cell, before the chains are stitched (``flow/held_flops.tcl``).

The decode flags of cycle 6 (``u_snoop.data_uncorrectable_words``, ``data_corrected_words``,
``line_poison``) and of the scrub decode (``u_scrubber.marked_q``, ``corrected_q``), 20 flops,
end the syndrome trees of all four banks, but their only readers are the error counters and
the scrubber in the south-west. Left free, global placement put them beside those readers and
drew the last gates of the decode with them, so that the syndrome paths crossed the block
twice in one cycle, and on the base of 2733c6c it put one bank's syndrome tree south of row 0.
They are therefore held FIRM through global placement in two rows 15 rows above the top bank
row, centred 100 um west of the mean position of the capture flops, and released after it
(``flow/decode_flops.tcl``). Their readers have the next cycle for the wire.

Each port buffer is moved onto its pin after global placement, and detailed placement legalizes
it there (``flow/port_buffers.tcl``). Global placement pulls a port buffer to the logic that it
serves, so that the port's own net, which no cell inside the block drives, ran along the die
edge to it: on placed base the west edge's 480 port buffers lay a median 237 um and up to
1,433 um from their pins. Such a net needs antenna diodes, and the ECO put them and its hold
cells on it; the reroute of two of these nets after the ECO left the two Metal3 spacing faults
at the pins of base's seventh pass (runs record Eighth routed pass with the port buffers at
their pins). With the buffer at the pin, the buffer drives the long wire, and the repair after
placement sizes and buffers it.

Over a data or check macro there is no vertical track, and only Metal5 runs horizontally.
Global route holds back 65% of Metal2 and half of Metal3 in the two logic arms below the tag
macros, in two rectangles kept 10 um clear of every macro, of the notch and of each other. A
cut over a macro or along the notch, where the obstructions have already taken the layer's
capacity, or a gcell covered by two cut regions, makes the global router underflow (GRT-0113):
it then counts 65,535 tracks in the gcell. Until the fourth routed pass the cut covered the tag
macros and the notch's edge, and the router counted 14.5 million Metal3 tracks instead of 0.47
million and ran the tag compare's nets over the lower tag macro, where the detailed router
could not finish them (runs record Fourth routed pass).
Every wire between a channel and the decoder strip, or between the two channels, must
therefore pass the spine or run west of the C column. The plan's 160 um spine has 333 tracks
on each of Metal2 and Metal4, about 516 after the global router's adjustments, against 536
nets between the channels and the strip and 139 between the two channels in the placed
design. The spine is therefore 240 um wide. The rows still fit the south arm, and the strip
above row 3 is 294 um tall. The spine beside the rows was also tried as a transit area with
logic kept out by soft blockages. The bank unscramble of snoop cycle 6, which needs the data of
all four banks, was then placed west of the stack, and the snoop's data path read -5.9 ns after
the tree, so the spine stays open to logic (runs record Third floorplan trial). Blocking the
spine from row 1 to row 3 gave the same result again (-5.9 ns with placement parasitics), which
is why the top of the spine has lanes rather than one blockage.

The two tag macros face each other across an 80 um channel at the north end of the west arm,
T0 (R0, pins down) above T1 (MX, pins up), from x = 92.8 to 877.3. The tag channel opens east
onto the snoop request pins and west toward the update ports. A soft blockage keeps logic out of
the channel between the two bands of three rows beside the pin edges, as in the bank channels.
Without it, cells of the tag compare were placed both in the channel and below T1, and each net
between them ran round the end of T1, about 1 mm, up to three times on one path (runs record
Third routed pass). The snoop control, tag
correction and entry manager fill the west arm below the tags. The combining buffer sits west
of the bank rows and feeds the write data into the channels from the west. The neck of the L
around x = 600 to 960, y = 650 to 1000 carries the buffer's drain and merge data.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West, north to south
     - ``upd0_*``, ``upd1_*``, ``upd2_*``, ``upd3_*``, one quarter of the edge each, Metal3
     - 480
   * - Notch west edge (x = 960), beside the tag channel, y = 1762 to 1847
     - ``snp_req_*``, Metal3
     - 34
   * - Notch south edge (y = 960), x = 990 to 1747
     - ``snp_rsp_*``, Metal4
     - 263
   * - South, x = 417 to 609
     - ``ring_*``, ``scan_*``, ``clk``, ``rst_n``, Metal4
     - 40

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um (every row edge)
     - standard-cell rails
   * - Metal5
     - horizontal, over the SRAMs only
     - 2.0 um
     - 20 um, VDD and VSS 8 um apart
     - crosses the SRAMs' vertical Metal4 supply pins and joins them to TopMetal1
   * - TopMetal1
     - vertical
     - 4.0 um
     - 75.6 um, VDD and VSS 24 um apart
     - block supply pins, fed by the chip's TopMetal2

Signals route on Metal1 to Metal5, and TopMetal2 belongs to the chip. The rails are joined to
TopMetal1 by via stacks at every crossing. The static IR-drop limit is 3% per rail, measured
from the feed points, and the TopMetal2 strap pitch assumed for those points is stated in the
Integration notes. The grid is sized for 40 mW at 1.20 V (33 mA), about twice the early
estimate. A rail segment of 75.6 um between two feeds, under the densest logic, then drops
well under 1 mV, and the via stacks add about 0.5 mV, against the 36 mV allowed. The
measured figure replaces this estimate.

Floorplan of the final revision
-------------------------------

The final revision is not floorplanned on its own. After the base revision's floorplan stage,
make writes the base's floorplan database without its netlist as a floorplan DEF
(``floorplan.def`` beside the base's ``2_floorplan.odb``). The final revision's floorplan
stage reads its own netlist and then this DEF with ``read_def -floorplan_initialize``. The DEF
gives it the die and core, the rows, the tracks, every pin shape with its placement status,
the ten macros, the placement blockages, the notch's routing obstructions and the grid with
its vias. The pin, outline, macro, track and grid scripts therefore run for the base revision
only.

Three things do not come with the DEF, and the final revision's own floorplan hooks add them.
The reader skips the pins and special wiring of nets that the netlist lacks, so ``VDD`` and
``VSS`` and their ports are created before the DEF is read. The DEF cannot tell a locked macro
from a fixed one, so each macro then takes its placement status from the base database. The
supply connections of the final netlist are made in place of the grid stage. The same hook
stops the build if a macro, row, track grid, blockage, obstruction, pin shape or supply shape
read from the DEF differs from the base database in number or place, and then replaces the
flops by scan flops as in the base revision.

``make floorplan VARIANT=final``, and every later target of the final revision, first runs
``make floorplan VARIANT=base``, which does nothing when the base's floorplan is up to date.
When the base's floorplan DEF is newer than the final revision's first floorplan database,
that database is removed, so that the final revision is floorplanned again with every stage
after it. CI synthesizes the final revision while the base revision is synthesized and
floorplanned, and then places both revisions side by side.

Three checks hold the final revision to the base's floorplan:

* the floorplan check in CI compares the die, core, pins, macro placement and grid of the two
  placed databases,
* ``make compare-frame`` compares every macro's master, location and orientation, and every
  supply shape and via on Metal5 and TopMetal1 with its net, on the placed databases in CI
  and on the final databases in ``make signoff``,
* the sign-off check ``frozen`` holds the final revision's routed pins, their order and its
  outline to the base's routed database.

Clock tree and scan
-------------------

There is one tree for ``clk`` and one for ``ring_clk``, each rooted at its pin on the south
edge, with clusters of at most 8 sinks, the kit's fanout limit. ``clock_gate`` (on
sg13g2_slgcp_1, test enable from ``scan_en``) gates the buffer entries, the capture
registers, the response register and the counters.

The tree builder balances the SRAM clock pins against the registers with chains of delay
buffers, and it left the tag macros clocked about 0.3 ns after the registers' mean arrival at
fast_1p32V_m40C. Their write pins then needed delay cells for hold, which cost up to 3.7 ns of
setup at slow on the tag write data after global route. After the tree, every delay buffer that
serves SRAM clock pins alone is removed, nearest the pin first, until no SRAM is clocked after
the mean arrival of the registers of ``clk``. An SRAM's inputs can give up setup margin, while its
read data leave the macro 5.0 to 5.3 ns after the clock.

Every tree buffer is sg13g2_buf_8. A tree buffer drives at most eight sinks or buffers, and the
builder's own choice, sg13g2_buf_16 throughout, took 70,000 um2 on base for the same tree.
The buffers that the flow puts at the ports after global placement are marked do-not-touch,
so that no later repair removes or resizes them. The test ports are reached only when the
chains are stitched, after that, so the stitch buffers them itself: ``scan_in`` and
``scan_out`` get an sg13g2_buf_1 each, and the new gates' ``scan_mode`` pins are moved behind
its port buffer.

Every flop is a scan flop. Eight chains are stitched by placement: chains 0 to 6 on ``clk``
and chain 7 on ``ring_clk``. The ``clk`` flops are shared out evenly, 736 per chain on base
(737 in chain 3 and 731 in chain 6, because a chain never ends right after a glued flop) and
806 on final (802 in chain 6), and chain 7 holds the 475 ring flops on both. Chain
*k* runs from ``scan_in[k]`` to ``scan_out[k]``. No chain crosses a clock domain, and none ends
on a synchronizer's first stage. At 25 MHz a chain of 806 flops loads in 32 us. ``scan_out`` is
held low in ``func`` by ``scan_mode``.

Routing and timing ECO
----------------------

Detailed routing stops after pass 11. The timing ECO (``make eco``, ``flow/eco.tcl``) then works
on the routed database in rounds. Each round extracts the database per corner and repairs on
the extracted wires, and only the first round buffers bare ports and the clock:

- A register that the tree left on a branch net, among the leaf buffers and farther than the
  tree's buffer distance (100 um) from the branch buffer, gets a leaf buffer beside it.
- Every net over a slew or capacitance limit, and every wire on a failing setup path whose driver
  slews slower than 0.5 ns, gets an ``sg13g2_buf_8`` beside its driver, which then drives the
  whole wire. Many of the decoder's gates exist only in the smallest size, so sizing alone cannot
  speed such a wire.
- A macro input over its slew limit (0.595 ns on the SRAMs), or a load on a wire that such a
  buffer already drives, gets the buffer beside the load instead. Behind a long wire the slew
  at the far end is set by the wire's own resistance, and the wire then ends in a standard
  cell input, whose limit is 2.5 ns.
- Setup is repaired by sizing and pin swaps only, and hold by delay cells. A hold miss that the
  repair leaves, at a pin with at least 1 ns of setup slack, gets an ``sg13g2_dlygate4sd1_1``
  beside that pin, also at a macro's input (final's one hold miss at sign-off at 47461a9, bank
  0's ``A_DIN[34]`` at -0.107 ns, had been left because macro pins were skipped).

The new and resized cells are then legalized, the wires come off every net whose pins changed or
whose cells moved, and those nets are routed globally and in detail (five passes). A net that
existed before the round keeps its old global route, with a bridge to each pin that the route
does not reach. Rerouting such nets afresh around the wires that stay sent them round the
crowded spine (bank 2's captured data gained 0.4 pF each), and repair buffers that split a net
in the middle had the same effect on the far part, so the timing repair neither inserts buffers
along a wire nor uses ``repair_design``. The rounds end after three or when nothing fails.

The ECO runs as six stages, each a make target with a saved database: the timing rounds
(``flow/eco.tcl``, ``5_4_eco_route.odb``), the antenna diodes (``flow/eco_antenna.tcl``,
``5_5_eco_antenna.odb``), the closing rounds (``flow/eco_closing.tcl``,
``5_6_eco_closing.odb``), the repair stage with fill (``flow/eco_repair.tcl``), the chain stage
(``flow/eco_chains.tcl``) and the sizing stage (``flow/eco_sizing.tcl``), the last three each
writing ``6_1_fill.odb``, with their shared procedures in ``flow/eco_common.tcl`` and the route
repair in ``flow/route_repair.tcl``. Antennas are
repaired with diodes in up to three rounds while their count falls. The repair routes its diode
connections with the global router, and in the same session as the timing rounds it took some
900 more nets off their wires and routed them again round bank 3's corner, 1.6 to 2.5 mm longer
(setup from -0.148 to -2.838 ns on the eighth pass); in a session of its own it changed no
other net. After each repair every net also gets the global route that it had before the repair
back, and each net given a diode a bridge to it.

The detailed router's own passes stay inside the global route's guides, so a net whose guide
runs through a crowded stretch keeps meeting the same neighbours there. A cleanup
(``flow/drc_cleanup.tcl``, ``ECO_CLEANUP_ROUNDS``) can take the wires off every signal net named
in the router's last report of violations and route those nets globally again around the wires
that stay; it is off, because on the seventh and eighth passes it removed none of the
violations and its fresh routes cost up to 3.9 ns of setup. Up to four closing rounds of timing
repair follow the diodes, each ending with diodes for what it rerouted. A closing round first
delays the clock of a register that misses setup where its outputs have 1 ns of setup slack and
its inputs other than the scan data pin 0.17 ns of hold slack (a hold miss at the scan data pin
is repaired there, where the scan path has setup slack to spare): one ``sg13g2_dlygate4sd1_1`` (0.227 ns at slow_1p08V_125C,
0.106 ns at fast_1p32V_m40C) between its leaf clock net and the clock pins of such registers on
that net, followed by an ``sg13g2_buf_8`` that drives them, since the delay cell driving the
registers itself left their clock pins at up to 457 ps of slew at slow.
A clock gate whose enable misses setup has its clock delayed the same way, with 0.5 ns of
setup slack at the registers behind it and 0.1 ns of hold slack. No clock is delayed where a
register that it clocks would then arrive later than the mean clock arrival of its clock by more
than sign-off's bar less 0.1 ns, with 0.35 ns taken for the delay and its buffer at slow: 0.5 ns
for a register on a functional port path (a port, other than the clocks, ``scan_mode`` and
``scan_en``, in the fanin of any input but the clock, scan enable and reset pins, or in the
fanout of an output) and for a clock gate whose enable has a port in its fanin, and 1.2 ns for
any other, since in shift every scan register is on ``scan_en``'s path. The registers behind
such a gate are not on its port path: sign-off read final's functional arrival within 0.486 ns
of the mean while the snoop's line register behind ``u_snoop.u_line_gate`` (enable from
``snp_rsp_ready``) arrived up to 1.0 ns after it on the ECO's extraction. Without it, the
repair stage's delays on two slot clock gates and on slot registers put
``u_buffer.g_group[1].g_slot[1].data_q[45]`` 1.297 ns after the mean in shift at slow
(sign-off at 0b5a01b).
Before that, a closing round takes every register that already arrives later than its bar
(read on the ECO's extraction, which read the mean 0.022 ns and that register 0.05 ns later
than sign-off) off the nearest closing-round delay above it and below any clock gate: its clock
pin joins the delay cell's input net, delay cells and tree buffers left without a load are
removed, and the changed nets are routed and extracted again before the round's other repairs.
A clock cell that an ECO round adds (a closing round's delay and its buffer, a leaf buffer) and
that the legalizer puts in the box of the spine's lanes beside the top bank row is moved to the
nearest side of that box clear of the macros and legalized there under a hard blockage, which
is then removed. The router cannot give such a late cell's pins access through the transit that
climbs the spine on Metal2 there: a whole run of base's repair stage on the eighth pass stalled
twice at 10 and 11 Metal2 violations at a delay and its buffer that had been placed in a free
column of the lanes for two of the snoop's ``held_data`` registers, and three route repairs
left them. With those cells kept out of the lanes, the next whole run stalled at 4 Metal2
violations beside a clock buffer that had been moved to the lanes' north side, through a route
repair on new global routes, which is why the repair stage also moves its own cells off a small
cluster of violations (below).

The repair stage first gives every register whose clock pin slews slower than 0.20 ns at
slow_1p08V_125C on the extracted wires a leaf buffer beside it, which also takes the loads of
its clock net within 30 um (its diodes among them), whatever drives the net. Sign-off's limit is 150 ps at typ_1p20V_25C,
and on the eighth pass the worst register clock pins read 1.38 to 1.62 times their typical slew
at slow. The first stage gives leaf buffers only on branch nets, and on the eighth pass one slot
clock's leaf buffer drove six registers on both sides of bank 2's check macro over 985 um.
The same check runs again when a round of the stage changes nothing, on that round's extraction,
and a leaf buffer it adds is routed by one more round: the rounds' clock delays and their
arrival-bar repair change clock nets after the stage's start, and on final's repair stage at
47461a9 ``u_buffer.g_group[0].g_slot[1].data_q[54]`` ended at 269.6 ps at slow (158.1 ps at
typ_1p20V_25C at sign-off).

It then works in up to twelve rounds, each a route repair when the last route left violations
and a closing round, until neither changes anything. A route repair routes the nets named in the
last route's violations again with 20 passes of the detailed router; with at most 20 violations
left, the nets whose global routes cross a violation on its layer are routed with them, and
a cell that the stage added (no diode) within 5 um of a violation on Metal1 or Metal2 is first
moved at least 15 um off it, legalized under hard blockages over the violations that are then
removed, and its nets get new global routes; so is any cell, other than a port buffer, tie, tap
or diode, under such a violation that the last route repair left where it was. A net whose driver has more
than 0.5 ns of setup slack gets a new global route round the crowded gcells; any other keeps its
old global route, widened by three gcells (21.6 um) and copied to the layers beside each of its
layers, so that the detailed router can move it off its neighbours without a detour. On the
eighth pass the router's cluster north-west of bank 3's data macro stayed at 164 violations
through six more passes of the router in the old guides, and new global routes for all its nets
cleared it but took their guides to two to nine times their size. Fill cells follow.

The chain stage removes each placement, fanout or repair buffer on the failing paths that
another buffer drives alone, buffers a long wire half way along its global route and puts a
buffer beside a slow gate that exists in one size only. The sizing stage gives each slow buffer
on the failing paths the next size, and a buffer beside a gate as slow at its largest size. Each
of their rounds is followed by a closing round, and when their last route has violations, they
run the repair stage's route repairs, each with a closing round, in up to twelve rounds. A chain
or sizing stage whose route still ends with more violations than it started with saves its
start database as its result, because a short costs more at sign-off than the setup slack that
the stage gained. Violations that the ECO leaves are not a stop of the build: the database goes
on to sign-off, whose routing, DRC and LVS checks judge it.

The slew and capacitance misses are read from the reports of ``report_check_types``. On the
routed lanes' base the capacitance check's own violator count and its ``-violators`` list both
missed a tag macro's ``A_DOUT[59]`` at 64.4 fF against 64 fF, which the plain report names; on
the eighth pass the list named four pins where the plain report named one. The ECO reads both.

Measured figures
----------------

The figures below come from the trial synthesis, CI's placement and the second to eighth
routed passes, each named by its record in runs/. In the seventh pass both revisions were
placed and routed at the RTL of 2733c6c with the decode flags held in the strip; base was signed
off after the ECO of 8bb2e82 and final after the ECO of c14dc6e. In the eighth pass base was
placed with the tag captures held and the port buffers at their pins, and signed off after the
staged ECO of 25ead7b and its repair stage at 47461a9 (SIGNOFF PASS); final was placed with the
same flow and signed off after its repair stage at 47461a9 as well (runs record Repair stage on
the eighth routed pass). Placed figures are read at
slow_1p08V_125C with placement parasitics, and routed figures by the sign-off run on the
extracted layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Logic cells, flow synthesis (base, final)
     - 29,000
     - 40,406 / 43,974 (Second routed pass at f8fa89c)
   * - Flops (base, final)
     - 5,800
     - 5,623 / 6,113 with the line register (Fourth routed pass at 8750276)
   * - ``COMBINE_DEPTH``
     - 16
     - 8, the legal depth nearest the planned size (Trial synthesis and combining-buffer
       depth)
   * - Utilization over the L after placement (base, final)
     - 51% / 53%
     - 50.9% / 54.1% (CI floorplan check at 3896989)
   * - Utilization over the L after routing (base, final)
     - 51% / 55% at most
     - 53.6% / 58.3% (Repair stage on the eighth routed pass)
   * - Worst setup slack after the tree and its repair, fitted wire model (base, final)
     - within the period
     - -1.191 / -0.649 ns (Seventh routed pass with the decode flags held in the strip)
   * - Global-route overflow after the tree (base, final)
     - 0
     - 0 / 0 (same record)
   * - Setup slack at global route after its repair (base, final)
     - within about 5% of the period
     - -1.048 / -1.587 ns (same record)
   * - Routed setup slack at slow_1p08V_125C, sign-off (base, final)
     - 0 or more
     - +0.034 / -0.943 ns (Repair stage on the eighth routed pass)
   * - Routed hold slack, worst corner, sign-off (base, final)
     - 0 or more
     - +0.032 / -0.107 ns (same record)
   * - Spread of clock arrival at the port registers, sign-off (base, final)
     - none planned
     - 0.505 ns (Fifth routed pass, base A) / 0.547 ns (Second routed pass); furthest register
       from the mean at slow, func and shift: 0.412 and 1.054 ns / 0.486 and 1.071 ns (Repair
       stage on the eighth routed pass)
   * - Static IR drop, worst rail (base, final)
     - under 2 mV
     - 1.29 / 1.35 mV (Repair stage on the eighth routed pass)
   * - Power, ``test=workload`` activity at typ_1p20V_25C (base, final)
     - 20 mW
     - 66.8 / 79.3 mW (same record)

The power is over three times the early estimate, because clocks take 17.9 mW of the base's
65.3 mW and the flops 24.0 mW (fifth routed pass, base A). The grid was sized for 40 mW and still drops less than 0.1%.

Protocol model checking
-----------------------

The message model and the pipeline model are described, with their run times and their
counterexamples, in the Model checking document. Both pass with every rule of this
specification in place, and each rule that is cleared gives a counterexample.

The models found two gaps in the ordering contract as first written. A core that owns the
oldest way of a full set and has a store to it queued behind its own stalled allocation could
never answer the clean request, so the final revision deadlocked. A new owner could allocate
a line before the old owner's snoop arrived, so that the snoop matched two ways. The
Integration notes therefore add two clauses: an L1 performs a store to a dirty line only when
its port accepts it, and the bus gives a snooped or written-back line to any L1 only after
the snoop response for that line has transferred. With them a snoop never matches two ways,
and the multiple-match answer of the Snoop path section is reached only by a broken contract.

They also found two gaps in the plan's pipelines, both fixed in this specification. The
scrubber's weak write must watch every update that enters the combining buffer from the
scrub read on, not only those accepted by a port after it, because a store in the arbiter
stage at the read would otherwise be overwritten. A snoop that finds an uncorrectable tag in
a valid way that is neither releasing nor pending marks the way lost in cycle 3 and answers
with poison, instead of missing.

The choices made while the models were written are part of this specification. The skid
buffer stays shorter than an allocation, so the last beat of an allocation is accepted only
after beat 0 has its way. A CLEAN never reaches an L1 before the ALLOCATED response of its
entry, and an L1 that no longer holds the named entry ignores it. A beat in the arbiter stage
waits while its bank's group is full and holds no entry for its doubleword, and the arbiter
grants nothing meanwhile. A weak scrub write is taken only while its group keeps a free
entry for the next normal beat, so that scrubbing never stalls a store, and is otherwise
dropped. A later pass then corrects the doubleword. A pending tag is written in the first cycle in which
neither snoop cycle 1 nor a scrub read uses the tag macro. A corrected tag or a lost mark
from the scrubber is dropped when an allocation chose the way after the scrub read, or when
the way is releasing or pending at the write.

Reference model
---------------

The Python reference model follows this specification and the Interface document at the
level of accepted transfers. It keeps the entries, the combining buffer as an ordered list
with bank groups, the ports' waiting beats and the stored check state of every doubleword and
tag way, and it predicts every response and counter. You run its directed cases, one or more
for each row of the table of requests that meet, with::

    python3 model/test_model.py

The model applies an armed data injection when a doubleword is written to its SRAM, as the
block does. A testbench that compares with it must therefore let the injected update drain
before it snoops the line, and keep the scrubber stopped while an injection is armed. Where
the order is free, the model takes one of the allowed outcomes. It does not model cycle
timing, ready, or the one-cycle delay of a CLEAN.

Verification
------------

The self-checking testbench is written from this specification by someone other than the
RTL's author. Its runs are ``test=workload``, ``test=ordering``, ``test=ecc``,
``test=scrub``, ``test=scrub_ways``, ``test=scrub_drop``, ``test=full_set``,
``test=contract``, ``test=ring``, ``test=reset_alone``, ``test=reset_both`` and
``test=reset_crossing``. ``make formal`` adds two proofs outside CI, for the cases that
no bench traffic reaches, and a third, over every stored tag word, that the snoop's tag match
ahead of the correction equals the compare of the corrected tag. The workload run offers full load on all
ports and a snoop every four cycles, includes a one-field store stream with the scrubber at
its shortest interval, and prints ``FIGURE update_beats_per_kcycle``,
``FIGURE snoops_per_kcycle`` and ``FIGURE uncontended_snoop_latency_cycles``. The review
findings and the run that covers each are listed in the Design review.
