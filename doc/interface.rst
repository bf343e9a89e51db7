Interface
=========

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line of the four
cores' L1 data caches. You write into it through four update ports, one per core, and you
read a line back, corrected and merged with pending updates, through the snoop channel.
Settings and error counters sit on the register ring. This page gives what you see at the
ports and registers, which is enough to verify the block from outside.

All ports of the ``clk`` domain are sampled and driven at the rising edge of ``clk``. A
transfer on a valid/ready pair takes place in a cycle in which both are high.

Addresses and entries
---------------------

Addresses are line addresses, physical address bits 36 to 5, so ``addr[31:0]`` names one
32-byte line. The block splits a line address as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - set
     - ``addr[5:0]``
     - one of 64 sets
   * - tag
     - ``addr[31:6]``
     - 26 bits, kept per way with 6 Hsiao check bits

An entry is one way of one set. Its index is ``{set, way}``, 8 bits, so entry ``index``
belongs to set ``index[7:2]`` and way ``index[1:0]``. A line holds doublewords 0 to 3,
doubleword ``dw`` being bytes ``8*dw`` to ``8*dw+7`` of the line. On the snoop response,
doubleword ``dw`` is ``snp_rsp_data[64*dw+63:64*dw]`` and its poison bit is
``snp_rsp_poison[dw]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``upd<i>_req_valid``
     - in
     - 1
     - update request from core ``i`` (``i`` = 0 to 3)
   * - ``upd<i>_req_ready``
     - out
     - 1
     - the port accepts the request
   * - ``upd<i>_req_alloc``
     - in
     - 1
     - 1 for a beat of an allocation, 0 for a store
   * - ``upd<i>_req_dw``
     - in
     - 2
     - doubleword number
   * - ``upd<i>_req_addr``
     - in
     - 32
     - line address, read on beat 0 of an allocation
   * - ``upd<i>_req_index``
     - in
     - 8
     - entry index, read on a store
   * - ``upd<i>_req_data``
     - in
     - 64
     - the doubleword
   * - ``upd<i>_rsp_valid``
     - out
     - 1
     - response to core ``i``, high for one cycle; the core always accepts it
   * - ``upd<i>_rsp_code``
     - out
     - 2
     - ALLOCATED (0), CANCELLED (1), CLEAN (2, final revision only)
   * - ``upd<i>_rsp_index``
     - out
     - 8
     - entry index
   * - ``snp_req_valid``
     - in
     - 1
     - snoop request from the coherence bus
   * - ``snp_req_ready``
     - out
     - 1
     - the block accepts the snoop
   * - ``snp_req_addr``
     - in
     - 32
     - line address
   * - ``snp_rsp_valid``
     - out
     - 1
     - snoop response
   * - ``snp_rsp_ready``
     - in
     - 1
     - the bus accepts the response
   * - ``snp_rsp_hit``
     - out
     - 1
     - the block holds a copy of the line
   * - ``snp_rsp_data``
     - out
     - 256
     - the corrected and merged line, zero on a miss
   * - ``snp_rsp_poison``
     - out
     - 4
     - one bit per doubleword: the copy is uncorrectable
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - reset of the ring domain, active low, asynchronous assertion
   * - ``ring_in_valid``
     - in
     - 1
     - ring byte valid, from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring byte
   * - ``scan_mode``
     - in
     - 1
     - test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, low while ``scan_mode`` is 0

Update ports
------------

Each core owns one update port. A port accepts at most one beat per cycle and holds up to
two accepted beats in its skid buffer. ``upd<i>_req_ready`` is low while the buffer is full
and while the ``clk`` domain is in reset. A port serves its beats in the order it accepted
them.

An allocation copies a line that has just turned dirty. It is four beats with
``req_alloc`` high and ``req_dw`` equal to 0, 1, 2 and 3 in that order. Beat 0 carries the
line address in ``req_addr``. The four beats of an allocation must not be interleaved with
any other beat of the same port, but ``req_valid`` may drop between them. When beat 0 is
served, the block takes the lowest free way of the line's set and answers ALLOCATED with the
entry index on ``upd<i>_rsp_index``. Without contention the response comes within four
cycles of the cycle in which beat 0 was accepted. With contention, the ports whose head beat
can enter the buffer are served round robin. If the set has no free way, beat 0 waits at the
head of its port until a way of the set is released. The other ports are served meanwhile.
If all four ways of the set are lost (see Scrubber walk), no release can free one, so the
allocation is cancelled instead: its beats are discarded, its port answers CANCELLED within
the same four cycles, nothing is counted, and the port goes on. The core must not issue a
store to the new entry before it has seen ALLOCATED.

A store copies one doubleword that the core has just written into a line that is already
dirty. It is one beat with ``req_alloc`` low, the entry index from the allocation in
``req_index``, the doubleword number in ``req_dw`` and the whole updated doubleword in
``req_data``. A store gets no response. A store is applied only if its entry is valid, not
being released, and owned by the store's port. Any other store is dropped and counted as a
protocol error, so a stale store can never reach an entry that has been given to another
core.

Beats to the same doubleword of the same entry are merged in the combining buffer, the
later one winning. The port sustains one beat per cycle while the combining buffer has
room. All four ports together sustain at least three beats every four cycles while the
snoop channel carries one snoop every four cycles and the scrubber runs at any interval.

Responses leave each port in the order of the allocations they answer. CLEAN requests are
not ordered against them. When an ALLOCATED or CANCELLED response and a CLEAN request fall
into the same cycle on one port, the CLEAN request is delayed by one cycle.
While ``upd<i>_rsp_valid`` is low, ``upd<i>_rsp_code`` and ``upd<i>_rsp_index`` carry no
meaning and may take any value.

Snoop channel
-------------

Every snoop that hits releases the entry after the read, because a line on the snoop
channel always stops being dirty in its L1 (writeback, downgrade or invalidation).
``snp_req_ready`` is high in at most one cycle of any four. It is also low in every cycle
that begins with three snoops outstanding, a snoop being outstanding from the cycle in which
its request is accepted until the cycle in which its response is accepted. You may hold
``snp_rsp_ready`` low for any number of cycles, and no snoop is lost. Responses leave in
request order. A response stays valid, with its data unchanged, until it is accepted.

If the request is accepted in cycle *t*, ``snp_rsp_valid`` is high from cycle *t* + 8, or
from the cycle after the previous response is accepted if that is later. Cycle *t* + 8 is the
specification's limit.
With ``snp_rsp_ready`` held high, the channel accepts one snoop every four cycles.

.. list-table:: Response contents
   :header-rows: 1

   * - Case
     - ``hit``
     - ``data``
     - ``poison``
   * - No way of the set holds the line, and no way of the set is lost
     - 0
     - 0
     - 0
   * - One way holds the line
     - 1
     - corrected line, merged with every update accepted before the snoop
     - per doubleword: uncorrectable in the copy and not replaced by an update
   * - No way holds the line, and the set holds a lost way
     - 1
     - 0
     - 1111
   * - The line is found only in an allocation that has no way yet
     - 1
     - 0
     - 1111
   * - More than one way holds the line
     - 1
     - 0
     - 1111

A doubleword counts as uncorrectable when its 72-bit code word has an uncorrectable
syndrome or when its poison mark reads set. In the last three cases the ordering contract
(see the integration notes) was broken or a tag was lost, and the protocol-error or
tag-uncorrectable counter counts it. In the allocation case the allocation is cancelled:
its beats are discarded and its port answers CANCELLED. When more than one way holds the
line, every matching way is released.

Register ring
-------------

The ring is a byte-wide daisy chain of nodes clocked by ``ring_clk``. Every byte that
enters on ``ring_in_valid`` and ``ring_in_data`` leaves on ``ring_out_valid`` and
``ring_out_data`` one ``ring_clk`` cycle later, changed only as described here. A frame is
six consecutive valid bytes. Frames may follow one another without a gap. A cycle with
``ring_in_valid`` low ends any partial frame, which is never acted on. Note that the bytes
of a partial frame for this node have already left by then, with the done bit set and, for
a read, with the read data in the bytes that were sent, because every byte leaves one cycle
after it arrives. A write takes effect only when its sixth byte arrives.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - header: bit 7 write, bit 6 done, bits 5 and 4 zero, bits 3 to 0 node number
   * - 1
     - register address
   * - 2 to 5
     - register data, least significant byte first

This block is node 5. A frame with node number 5 and done clear is served: a write frame
writes the register when its last byte has arrived, and a read frame leaves with the
register's value in bytes 2 to 5. The block sets the done bit of every frame it serves. A
frame for another node, or one with done already set, passes unchanged. An address that
names no register is served as a read of zero, and a write to it has no effect.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x4D42_0001 (base), 0x4D42_0002 (final)
     - block and revision
   * - 0x04
     - ``SCRUB_INTERVAL``
     - read, write
     - 0
     - bits 15:0: cycles between scrub reads; 0 stops the scrubber
   * - 0x08
     - ``INJECT_DATA_LO``
     - read, write
     - 0
     - error injection mask, bits 31:0 of a stored doubleword
   * - 0x0C
     - ``INJECT_DATA_HI``
     - read, write
     - 0
     - error injection mask, bits 63:32 of a stored doubleword
   * - 0x10
     - ``INJECT_CHECK``
     - read, write
     - 0
     - bits 15:0: error injection mask over the stored check word
   * - 0x14
     - ``INJECT_TAG``
     - read, write
     - 0
     - error injection mask over the stored 32-bit way: bits 25:0 tag, bits 31:26 check bits
   * - 0x18
     - ``INJECT_CONTROL``
     - read, write
     - 0
     - writing 1 to bit 0 arms a data injection, to bit 1 a tag injection, and writing 0 has
       no effect; reading gives the armed state
   * - 0x20
     - ``DATA_CORRECTED``
     - read, write clears
     - 0
     - doublewords corrected on snoop reads
   * - 0x24
     - ``DATA_UNCORRECTABLE``
     - read, write clears
     - 0
     - doublewords returned with poison because of their stored copy
   * - 0x28
     - ``TAG_CORRECTED``
     - read, write clears
     - 0
     - tags corrected on snoop lookups
   * - 0x2C
     - ``TAG_UNCORRECTABLE``
     - read, write clears
     - 0
     - ways marked lost, by a snoop lookup or a scrub read
   * - 0x30
     - ``SCRUB_CORRECTED``
     - read, write clears
     - 0
     - doublewords and tags corrected by the scrubber
   * - 0x34
     - ``SCRUB_UNCORRECTABLE``
     - read, write clears
     - 0
     - doublewords marked poisoned by the scrubber
   * - 0x38
     - ``PROTOCOL_ERRORS``
     - read, write clears
     - 0
     - dropped stores, allocations cancelled by a snoop, and multiple matches

Bits that a row does not name read as zero, and writes to them have no effect. A setting or
an arm written while the ``clk`` domain runs takes effect there within 2 us of the sixth byte
of its frame.

The counters are 16 bits wide and stop at 0xFFFF. They count in the ``clk`` domain and are
copied to the ring domain continuously, so a read returns a value at most 2 us old. After
a write that clears a counter, wait 2 us before you rely on a read of it, and events in
those 2 us may or may not be counted.

An armed data injection inverts the masked bits of the next doubleword that the block
writes to a data bank, with the masks as they stand in that write, in its 64 data bits and
its 16-bit check word. If several banks write in that cycle, the lowest-numbered bank takes
it. An armed tag injection inverts the masked bits of the next tag way written, with the mask
as it stands in that write. Each injection disarms itself once applied. An arm never takes
effect before the masks written ahead of it.

Stored check word
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 7:0
     - Hsiao check bits of the 72-bit code word
   * - 10:8
     - poison mark, three copies, read by majority
   * - 15:11
     - written as zero and ignored on read

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain. Each must be
held low for at least 200 ns, four ``ring_clk`` cycles, so that the other domain sees it.

While ``rst_n`` is low, and for up to four cycles after it rises, no update port or snoop
request is accepted and no response is valid. Every entry is free afterwards. The ring
keeps running: frames for this node are served, settings written meanwhile are kept and
take effect once the ``clk`` domain has left reset, and counters read zero.

While ``ring_rst_n`` is low, the ring drops every frame (``ring_out_valid`` is low) and the
settings return to their reset values, which the ``clk`` domain also takes on: the
scrubber stops and armed injections are disarmed. Updates and snoops go on.

Error counters
--------------

Each counter register counts the events below, one per event, in the ``clk`` domain. You
can predict every count from the traffic, the injected errors and the scrubber's walk.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts one for
   * - ``DATA_CORRECTED``
     - each doubleword of a snoop that hits one way, when its stored code word has a one-bit
       error, its poison mark reads clear, and no held update replaces it
   * - ``DATA_UNCORRECTABLE``
     - each doubleword of a snoop that hits one way, when its stored code word is
       uncorrectable or its poison mark reads set, and no held update replaces it
   * - ``TAG_CORRECTED``
     - each snoop lookup and each way of the looked-up set that is valid, not releasing, not
       lost and has no pending tag, when its stored tag has a one-bit error. A snoop does not
       rewrite the tag, so every lookup of the set counts it again until the scrubber has
       rewritten it
   * - ``TAG_UNCORRECTABLE``
     - each way marked lost, once, whether a snoop lookup or a scrub read found it
   * - ``SCRUB_CORRECTED``
     - each doubleword and each tag way of a scrub read that the scrubber corrects (a
       one-bit error, or poison mark copies that disagree while the majority is clear),
       counted at the read even when the write-back is dropped later
   * - ``SCRUB_UNCORRECTABLE``
     - each doubleword of a scrub read whose poison mark reads clear and whose code word is
       uncorrectable, counted at the read
   * - ``PROTOCOL_ERRORS``
     - each dropped store or dropped allocation beat 1 to 3, each allocation that a snoop
       cancels (once, not per beat), and each snoop that matches more than one way

Updates that a snoop has merged and beats of a cancelled allocation are dropped without a
count. A doubleword whose poison mark already reads set is left alone by the scrubber and is
not counted again. On a hit of one way, the data of a poisoned doubleword is not specified,
and the bus must not use it.

A code word with one flipped bit, in its 64 data bits or its 8 check bits, is corrected. A
code word with two flipped bits is uncorrectable. The poison mark reads set when at least two
of its three copies are set. Injections of three or more bits into one code word or one tag
way give an outcome that this page does not define, so a testbench must not use them.

Scrubber walk
-------------

The scrubber handles one entry at a time, in increasing index order, wrapping from 255 to 0.
It visits every entry that is valid and not lost, and passes over the others. The walk starts
at entry 0 after ``rst_n`` and goes on from where it stopped when the scrubber is started
again. The first read comes at least ``SCRUB_INTERVAL`` cycles after the setting takes
effect. The entry is chosen
in the cycle before its read, and no lost mark can be set between the choice and the read.
A way that a snoop marks lost in snoop cycle 3 in the read cycle or the cycle after it counts
as lost for that read. Its tag is not checked, and if it is the read entry's own way, the
entry's doublewords are neither corrected, written back nor counted. A way that the read
itself finds uncorrectable does not stop that read from handling the entry's doublewords. Each read
covers the entry's four doublewords and the four tag ways of its set. The next read comes
no earlier than ``SCRUB_INTERVAL`` cycles after the previous one, and only after the
previous write-back has entered the combining buffer or been dropped and every tag rewrite
of the previous read has been written or dropped. The scrubber passes over an entry whose
allocation beats have not all been written to the SRAMs and over every doubleword that the
combining buffer holds.

A tag way is checked when it is valid, not releasing and not lost, had no pending tag write
at the read, and has not been taken by an allocation since the read. A corrected doubleword
is written back with fresh check bits and a clear mark. An uncorrectable doubleword is
written back as it was read, with the three mark copies set. A corrected tag is rewritten
with fresh check bits. When one read corrects several ways of the set, their tags are
rewritten one way per free tag-write cycle, lowest way first. An uncorrectable tag marks its
way lost. Each write-back is weak: the rules under Requests that meet decide when it is
dropped.

Clean requests (final revision)
-------------------------------

Every set keeps a 3-bit pseudo-LRU age. Bit 0 names the older pair (0 for ways 0 and 1, 1
for ways 2 and 3), bit 1 the older way of the first pair (0 for way 0) and bit 2 the older
way of the second pair (0 for way 2). A way is touched when an allocation takes it and when a
store to it is applied. Touching a way sets the bits to point away from it. The ages are 0
after reset.

When beat 0 of an allocation finds its set full, no way of the set is releasing and no clean
request is outstanding for the set, the block sends CLEAN with the oldest way's index to that
way's owner. The oldest way is found by following the age bits. If that way is lost, its
pair partner is taken, and if both are lost, the other pair is searched the same way. When
all four ways are lost, no CLEAN is sent and the allocation is cancelled (see Update ports).
When an allocation takes a way and a store is applied in the same cycle, both touch the ages,
the store last.

While the set stays full, with nothing releasing and no way newly marked lost, the CLEAN
leaves at most 16 cycles after beat 0 finds the set so with no request outstanding, plus 20
cycles for each other port whose allocation waits on a full set. Its cycle within that bound
is free. A clean request stays outstanding until its way is released or marked lost. If an allocation still waits then, the next CLEAN follows the same
rule.
When allocations on several ports wait on full sets in the same cycle, the order in which
their sets' CLEAN requests are sent is free.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one entry, set, doubleword or
resource. Cycle numbers count from the cycle in which the snoop request transfers, which is
cycle 0, so the response is valid from cycle 8 without contention. An update is accepted
in the cycle in which its port's valid and ready are both high. Where the table says that
the order is free, each outcome listed is complete and the testbench must accept either of
them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Snoop and an accepted store to the snooped entry, still in the combining buffer
     - The store is merged into the response, the newest store to a doubleword winning. It
       is never written to the SRAM afterwards, and the syndrome of the doubleword it
       replaces is ignored.
   * - Snoop and a store of the owner's port accepted by cycle 3, still in the port's skid
       buffer or the arbiter stage
     - As for a buffered store. The store is marked consumed and dropped without a count
       when it reaches the arbiter.
   * - Snoop and a store to the snooped entry accepted in cycle 4 or later
     - The store is dropped and counted as a protocol error. The contract was broken.
   * - Snoop and a stale store (its entry is free, releasing, or owned by another port)
     - The store is never merged into any response, wherever it waits. It is dropped and
       counted as a protocol error when it reaches the arbiter.
   * - Snoop and an allocation of the snooped line whose way was chosen by the end of
       cycle 1
     - The snoop hits that way. Every beat accepted by cycle 3 is merged. A doubleword whose
       beat was not accepted by cycle 3 is returned poisoned. The port still answers
       ALLOCATED. The entry is released, so later beats of the allocation are dropped and
       counted like stores.
   * - Snoop and an allocation of the snooped line whose beat 0 waits without a way at the
       end of cycle 1
     - ``hit`` 1, data 0, ``poison`` 1111. The allocation is cancelled: its beats, including
       those accepted later, are discarded, its port answers CANCELLED, and one protocol error
       is counted. The set is not changed. If a way also holds the line, the snoop answers
       from that way instead, and the waiting allocation goes on unchanged.
   * - Snoop of a line whose beat 0 was accepted, the set having a free way, but whose
       ALLOCATED did not leave before cycle 1
     - The order is free between the two rows above. The response code on the port tells
       you which one happened.
   * - Two snoops of one line, four cycles apart
     - The first hits and releases the way. The second finds the way releasing and answers
       as for a line with no copy (a miss, or ``poison`` 1111 if the set holds a lost way).
       Only the first counts anything.
   * - Snoop lookup and an allocation of another line into the same set, chosen in cycle 2
       or later
     - The snoop never matches the new way, and its response does not change.
   * - Allocation and a snoop release of a way of its set in the same cycle
     - A releasing way counts as taken. The released way can be chosen from the cycle after
       the response is valid (cycle 9).
   * - Allocation against a full set, base revision
     - Beat 0 waits at the head of its port until a way of the set is released, and the
       other ports are served meanwhile. When several ports wait on one set, every release
       serves one of them, and the order among them is free.
   * - Allocation against a set whose four ways are lost, either revision
     - The allocation is cancelled without a count: its beats are discarded and its port
       answers CANCELLED. If a snoop finds the waiting beat 0 at the end of its cycle 1, the
       snoop's row above applies instead, and the port answers CANCELLED once.
   * - Allocation against a full set, final revision
     - As in the base revision, and a CLEAN request is sent as given under Clean requests. A
       CLEAN that meets ALLOCATED or CANCELLED on one port leaves one cycle later. The
       waiting allocation takes the first way released, which need not be the cleaned one.
   * - Scrub read and a doubleword held in the combining buffer
     - The doubleword is passed over: not corrected, counted or written.
   * - Scrub read and an entry whose allocation beats have not all reached the SRAMs
     - The entry's doublewords are passed over. Its tag is checked by the read of any other
       entry of its set.
   * - Scrub write-back and any update to the same doubleword
     - The write-back is dropped if the buffer holds the doubleword when the write-back
       would enter it, or if any update to the doubleword has entered the buffer at the clock
       edge that ends the scrub read cycle or later. This holds for an update that its port
       or the arbiter accepted before the read, so a scrub never overwrites a store.
   * - Scrub write-back and a bank group with few free entries
     - The write-back enters only while its group keeps one entry free for the next normal
       beat. It needs two free entries, or three when a beat for the same group is in the
       arbiter stage in the same cycle, and it does not enter in a cycle in which a snoop
       releases an entry. The beat in the arbiter stage counts also when it is a stale store
       that the stage drops. Otherwise the write-back is dropped, the doubleword keeps its
       error, and a later pass of the scrubber corrects it.
   * - Scrub tag rewrite and an allocation of the same way
     - The rewrite is dropped if an allocation has taken the way since the scrub read. A way
       whose tag write was pending at the read is not checked by that read.
   * - Scrub read that finds an uncorrectable tag in a valid way
     - Every checked way of the read set with an uncorrectable tag is marked lost and counted
       once. It stays valid until reset, its owner's
       stores still land in it, a clean request naming it ends, and CLEAN never names it.
       When all four ways of a set are lost, allocations into the set are cancelled.
       A snoop that matches no way of that set answers ``hit`` 1, data 0, ``poison`` 1111.
   * - Snoop lookup that finds an uncorrectable tag in a way that is valid, not releasing,
       not lost and has no pending tag
     - The way is marked lost by this same snoop and counted once. If another way matches,
       the snoop hits it as usual. Otherwise it answers ``hit`` 1, data 0, ``poison`` 1111,
       and no way is released.
   * - Snoop lookup and scrub read that find the same uncorrectable tag way
     - The way is marked lost and counted once, by whichever decides first. A scrub read
       decides two cycles after its read cycle, and a snoop decides in its cycle 3. A snoop
       accepted in the scrub read cycle decides one cycle after the scrub read, answers as
       for a lost way and does not count it again.
   * - Snoop that matches more than one way
     - ``hit`` 1, data 0, ``poison`` 1111. Every matching way is released and its held
       updates are dropped, and one protocol error is counted.
   * - Update whose bank's group of the combining buffer is full
     - The beat waits in its port, whose ready falls when its skid buffer is full. Ports
       whose beats go to other banks are served. No beat is lost, each port keeps its own
       order, and the order between ports is free. Scrub reads wait while any group is full.
   * - Ring write while ``rst_n`` is low
     - The frame is served. Settings written then take effect once the ``clk`` domain has
       left reset. An injection armed then is armed after the reset, with the masks written
       before it. An arm whose frame ends less than 300 ns before ``rst_n`` falls may or may
       not be armed after the reset. A counter clear has no effect, because the counters are
       zero.
   * - ``rst_n`` low alone
     - Every entry is freed, the buffer, skid buffers and snoop pipeline are emptied, and
       no response is given for them (no CANCELLED). Counters, ages, lost marks and clean
       requests are cleared, and armed injections are disarmed. The ring keeps serving
       frames and keeps the settings.
   * - ``ring_rst_n`` low alone
     - The ring drops every frame. The settings return to their reset values in both
       domains, so the scrubber stops and injections are disarmed. Counters keep counting
       and keep their values. Updates and snoops go on. ``ring_in_valid`` must be low at the
       first four rising edges of ``ring_clk`` after ``ring_rst_n`` rises, and frames that
       start after them are served. A counter read within 2 us of the release may return
       zero.
   * - ``rst_n`` and ``ring_rst_n`` low together
     - Both of the above. The domains may leave reset in either order, and the ``clk``
       domain takes the settings from the ring once both have.
