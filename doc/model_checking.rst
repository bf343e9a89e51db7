Model checking
==============

Store and snoop ordering is the main job of the mirror buffer, so its protocol and its
pipelines are checked with two small Murphi models before the RTL of the buffer and the
snoop path is written. Both models sit in ``model/`` and are run by rumur (Debian package
``rumur``). You run them with::

   make model                  # every model with all of its rules, must pass
   make model-counterexamples  # each rule cleared in turn, must fail

The generated C is compiled with ``-O2 -mcx16`` and runs on four threads. Logs, traces and
binaries go to ``build/model/``. ``make model`` fails when a model reports an error, when
rumur or gcc is missing, and when a model runs for more than five minutes. Idle fields are
undefined in both models to keep the state count down.

Each rule that a model checks is a boolean constant at the top of its file. The checked
models set every constant to true. ``make model-counterexamples`` writes a copy with one
constant cleared into ``build/model/`` and requires that copy to fail, so you can see each
rule fail once and read its trace in ``build/model/<model>-no-<RULE>.log``.

Message model
-------------

``model/messages.m`` contains two cores with their L1s and update ports, the coherence bus
and the block, for one set of two ways and three line addresses. It covers allocation,
stores, the full-set stall, clean requests (final revision, one outstanding per set),
writebacks and snoops that release an entry, and a bus that holds a snoop while the owning
L1 answers. A message that a state does not expect is an error, for example a store that
the block would drop or an ALLOCATED response for a line that the L1 has given up.

The checks are:

* ownership: one dirty owner per line, one way per line, every dirty line has its own
  entry, and no valid way is left without an owner or a snoop in flight,
* data: a snoop finds every update that the L1 performed, either in its entry or in a skid
  buffer, and never an entry whose allocation data is missing,
* order: no store reaches a released entry, and no snoop meets a line that is only in an
  allocation without a way,
* deadlock: a ``quiet`` step stops all new work. In the final revision it also stops every
  eviction that an L1 would make on its own, so only clean requests and snoops can free a
  way. No quiet rule can fire forever, so a quiet state with nothing left to fire and work
  outstanding is a deadlock, which the stuck-state detection reports.

The ordering contract enters the model as five rules.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule of the contract
   * - ``ANSWER_AFTER_ACCEPT``
     - An L1 answers a snoop or writes a line back only after its port has accepted every
       update to that line, and it issues none afterwards.
   * - ``SNOOP_AFTER_ANSWER``
     - The bus presents a snoop on the snoop channel only after the owning L1 has answered.
   * - ``WRITEBACKS_CONTINUE``
     - While the bus waits for an L1 to answer, it keeps presenting writebacks of other
       lines.
   * - ``COMMIT_ON_ACCEPT``
     - An L1 performs a store to a line that is already dirty only when its port accepts
       the update. Until then the store is not performed, and a snoop or clean writeback
       goes ahead without it. The L1 performs the store again after a new miss.
   * - ``GRANT_AFTER_RESPONSE``
     - The bus gives a snooped or written-back line to any L1, the previous owner included,
       only after the snoop response for that line has transferred.

Pipeline model
--------------

``model/pipeline.m`` steps the update, drain, snoop and scrub pipelines one clock cycle at a
time, with two cores, one set of two ways, two line addresses, two doublewords per line and
a combining buffer of two entries (one per bank). Every cycle the model chooses the port
inputs, the snoop input, a scrub read and the arbiter's preferred port freely. An upset of a
stored doubleword or tag way, single or double, can occur once between two cycles. The model
holds every table of the plan: valid, owner, releasing and lost flops, the pending-tag
registers, the consumed marks in the skid buffers and the arbiter stage, the buffer entries
with their hold and weak marks, and the scrubber's read and watch state. It has only the
stalls and bypasses of the plan, together with the ones listed under Decisions.

A snoop compares in cycle 3 and holds updates in cycle 4, decodes into the line register in
cycle 6, loads the response register in cycle 7, and the entry is released in cycle 8, as in
the snoop path table of the specification. A snoop that hits one way holds the drain off the
data macros in its cycle 4, and one that misses or answers poison for the whole line leaves
that cycle to the drain. The bus may hold ``snp_rsp_ready`` low for any
number of cycles, and up to three snoops are then in flight. The capture and held registers
are shared by all snoops, as in the RTL, and a write to either before cycle 6 has used it is
an error, as is a snoop that moves into a stage that another snoop holds. The line is checked
against the L1 as it enters the line register: every doubleword that is not poisoned must
carry the last store that the owner's port accepted, poison needs an uncorrectable upset, and
a snoop of a line that no L1 holds dirty must miss, unless the set holds a lost way. The L1
gives the line up at the release, and the line stays busy for the bus until the response
transfers. A store that the owner check drops is an error,
because under the contract only consumed stores can arrive late. The ownership invariants
are the same as in the message model, with lost ways left out. After the ``quiet`` step every
L1 finishes and gives up its line and the bus snoops every answered line. The quiet model is
then deterministic, and a cycle that changes nothing before everything has drained is
reported as a pipeline deadlock.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule of the plan
   * - ``SAMPLE_IN_CYCLE_ONE``
     - The valid, releasing and lost flops and the pending-tag registers are sampled at the
       end of snoop cycle 1, together with the tag read and after that cycle's free-way
       choice. The lost flops are taken again in cycle 3, so a way that a scrub read marked
       lost after the sample is not marked again. The scrubber chooses no lost way and passes
       over a way that is lost at its decode.
   * - ``RELEASING_FLOPS``
     - A hit marks its way releasing in cycle 3. A releasing way is not valid for later
       lookups and is taken for the free-way choice.
   * - ``CONSUMED_MARKS``
     - Updates held by a snoop in cycle 4 are marked consumed and dropped silently later.
   * - ``SCRUB_WATCHES_BUFFER``
     - A weak scrub write is dropped if any update to its doubleword enters the combining
       buffer from the scrub read cycle on. When cleared, the model uses the plan's
       original rule, which watches updates accepted by a port after the read.
   * - ``SNOOP_MARKS_LOST``
     - In cycle 3, a valid way that is neither releasing nor pending and has an
       uncorrectable tag is treated as lost by the same snoop, and its lost flop is set.
   * - ``SCRUB_SKIPS_STALE_TAGS``
     - A scrub read does not check a tag way whose tag write was pending at the read.
   * - ``HOLD_BEHIND_RESPONSE``
     - While the response register waits for the bus, the line register holds, and while
       the line register holds, cycle 6 holds with the capture and held registers. A snoop
       is accepted only while at most two others are in flight.

Results
-------

Both models pass with every rule in place. The message model's figures are from ``make
model`` on four threads at commit 292eff7. The pipeline model's are from ``make model
MODEL_THREADS=2 MODEL_SECONDS=1200`` on two threads at commit 70a2cf2, in which the message model
took 405 s. The time limit was raised there because two threads take longer than the five
minutes that hold for four. The same command with ``MODEL_NAMES=pipeline`` at the commit
before gave the pipeline model 8,571,582 states in 469 s, the states of the four-thread run at
cb44b21 (243 s). The pipeline model has not been timed on four threads since 70a2cf2.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 19,969,064
     - 133,388,536
     - 225 s
   * - ``pipeline``
     - 8,529,822
     - 24,881,529
     - 456 s (two threads)

Every cleared rule gives a counterexample. The message traces are found within 100,000
states and the pipeline traces within 2.2 million, except the one without
``SCRUB_SKIPS_STALE_TAGS``, found at 5.1 million states. These counts are from the pipeline
model before the line register was added. Of the pipeline rules, only ``HOLD_BEHIND_RESPONSE``
has been cleared since (``make model-counterexamples PIPELINE_SWITCHES=HOLD_BEHIND_RESPONSE
MESSAGES_SWITCHES=``). A copy that keeps the line register's hold but never holds cycle 6
gives the same error.

.. list-table::
   :header-rows: 1

   * - Model without
     - Reported error
   * - ``ANSWER_AFTER_ACCEPT``
     - ALLOCATED for a line the L1 does not hold
   * - ``SNOOP_AFTER_ANSWER``
     - snoop of a dirty line missed
   * - ``WRITEBACKS_CONTINUE``
     - deadlock
   * - ``COMMIT_ON_ACCEPT``
     - deadlock
   * - ``GRANT_AFTER_RESPONSE``
     - invariant "one way per line" failed
   * - ``SAMPLE_IN_CYCLE_ONE``
     - snoop matched two ways
   * - ``RELEASING_FLOPS``
     - snoop hit a line that no L1 holds dirty
   * - ``CONSUMED_MARKS``
     - store dropped as a protocol error
   * - ``SCRUB_WATCHES_BUFFER``
     - snoop did not return the last accepted store
   * - ``SNOOP_MARKS_LOST``
     - snoop of a dirty line answered miss
   * - ``SCRUB_SKIPS_STALE_TAGS``
     - poison without a lost way
   * - ``HOLD_BEHIND_RESPONSE``
     - snoop overran a held stage

What the checks found
---------------------

The contract as first written in the specification is not enough for the final revision.
Without ``COMMIT_ON_ACCEPT`` a core that owns the oldest way of a full set and has a store to
it queued behind its own stalled allocation can never answer the clean request, and the
set deadlocks. Without ``GRANT_AFTER_RESPONSE`` the new owner's allocation of a line can
take a second way before the old owner's snoop arrives. Both rules must be added to the
ordering contract in the integration notes. With them, a snoop never matches two ways, so
the multiple-match row of the response table is reachable only when the contract is broken.

The plan's weak scrub rule lets a scrub write overwrite a store that was in the arbiter
stage at the scrub read, and the next snoop then returns stale data without poison. A snoop
that itself finds an uncorrectable tag answers miss for a dirty line unless cycle 3 marks
the way lost. Both fixes are in the checked model.

Once a scrub read checks all four tag ways of its set, a way that was allocated just before
the read has its new tag written before the decode, while the macro returned the old tag. A
stale two-bit error in that old tag then marked the new line lost. The scrubber therefore
leaves out every way whose tag write was pending at the read.

Decisions
---------

The following choices were made while the models were written. Each one must hold in the RTL
and be stated in the specification.

* An allocation is reduced to a first and a last beat, with a one-entry skid buffer. This
  keeps the property of the real port that the last beat of an allocation is accepted only
  after beat 0 has its way, which holds because the skid buffer (two entries) is shorter
  than an allocation (four beats). The skid buffer must therefore stay below four entries,
  or the contract must name the ALLOCATED response instead of the port's acceptance.
* A CLEAN request never reaches an L1 before the ALLOCATED response of its entry. The model
  delivers responses at once and in order.
* An L1 that no longer holds the entry named by a CLEAN request ignores it. The request
  ends anyway when the snoop already in flight releases the way.
* A beat in the arbiter stage waits when its bank's buffer group is full and holds no entry
  for its doubleword. The arbiter grants nothing while it waits.
* A weak scrub write that finds its bank's group full is dropped, not queued. A later scrub
  pass corrects the doubleword.
* A pending tag is written in the first cycle in which neither a snoop cycle 1 nor a scrub
  read uses the tag macro. The pending-tag register stays loaded until then.
* A corrected tag or a lost mark from the scrubber is dropped when an allocation chose the
  way after the scrub read, or when the way is releasing or pending at the write.

Bench cases
-----------

Each counterexample becomes a directed test. The cases below are written for the top-level
testbench. "Set S" is any set, and lines X, Y and Z map to it.

#. Contract broken by an early answer. Send beats 0 and 1 of an allocation of X on port 0 and
   hold beats 2 and 3. Snoop X. The snoop must answer hit with poison 1111, port 0 must
   answer CANCELLED, and ``PROTOCOL_ERRORS`` must count one. Send beats 2 and 3 afterwards
   and check that no entry is allocated.
#. Snoop presented before the answer. Allocate X on port 0 and, in the cycle after beat 3 is
   accepted, snoop X while a store to X is still in the skid buffer. The snoop must return
   the store's data. Repeat with the snoop one cycle before beat 3 and expect the response
   of case 1.
#. Writebacks during a held snoop. Fill set S with X (core 0) and Y (core 1). Send an
   allocation of Z on port 1 and hold it at the full set. Then snoop Y as a writeback. The
   allocation of Z must complete within 8 cycles of the snoop response and take Y's way.
#. Final revision, store behind a stalled allocation (design review). Fill set S
   with X in way 0 (core 1, the oldest) and Y (core 0). On port 1 send an allocation of Z,
   then a store to X. Expect CLEAN with X's index on port 1. Snoop X as a writeback without
   the store, which the L1 has not performed. The snoop must return X without the store, the
   allocation of Z must take way 0, and the store, if sent later, must be dropped and
   counted.
#. New owner allocating before the old owner's snoop (design review). Allocate X on
   port 0 (way 0). Allocate X again on port 1 before any snoop of X. The block must not give
   two ways one line silently: the later snoop of X must answer hit with poison 1111,
   ``PROTOCOL_ERRORS`` must count it, and the response table of the specification decides
   which ways are released.
#. Allocation during a lookup. Release the way of X with a snoop, then snoop X again four
   cycles later while core 1 allocates Y and its beat 0 wins the arbiter in the second snoop's
   cycle 1 or 2. The second snoop must miss, and the next snoop of Y must return Y's data.
#. Back-to-back snoops of one entry. Allocate X, then snoop X twice, four cycles apart. The
   first must hit and the second must miss. Allocate Y into the freed way in the cycle after
   the first release and check that Y is intact on its own snoop.
#. Stale store after a release. Allocate X on port 1 and send a store to X that waits in the
   skid buffer, because port 0 wins the arbiter in the same cycles. Snoop X so that its cycle
   4 finds the store in the skid buffer. The snoop must return the store's data, the store
   must then be dropped without a protocol error, and an allocation by core 0 that takes X's
   way must keep its own data.
#. Scrub write over a newer store (design review). Allocate X and let it drain. Inject
   a one-bit error into doubleword 0 of X. Set ``SCRUB_INTERVAL`` so that the scrub read of X
   falls in the cycle in which a store to doubleword 0 of X is in the arbiter stage. Snoop X
   afterwards. It must return the store's data without poison, and ``SCRUB_CORRECTED`` must
   count the correction at the read although the write-back is dropped.
#. Uncorrectable tag found by a snoop (design review). Set ``SCRUB_INTERVAL`` to 0.
   Allocate X and inject a two-bit error into its tag way. Snoop X. It must answer hit with
   poison 1111, ``TAG_UNCORRECTABLE`` must count one, and the way must stay allocated and be
   skipped by later allocations.

Coverage and limits
-------------------

Both models were cut down to finish within five minutes, and the following are left out.

* Message model: no data values (the freshness of a snoop is checked by where the updates
  are), no parity errors, upsets or lost ways, one set with two ways, three lines and two
  cores, a snoop channel two deep whose responses the bus always accepts, and no reset.
* Pipeline model: one set (so the bank is the doubleword number), two ways, two lines, two
  cores with one line each, one store per line per owner, a one-entry skid buffer, one scrub
  read and one upset per run, no CLEAN requests, no reset and no ring. Snoops are issued
  only for a line whose L1 has answered, once as the owner's snoop and once more while that
  snoop is in flight. The bus holds a response only before the run's upset and scrub read.
  Setting the constant ``LATE_STALLS`` lifts that cut for a longer run outside the time
  limit of ``make model``.
* The pipeline model accepts a snoop whenever fewer than three are in flight at the start
  of its cycle 1, while the RTL decides a cycle earlier, with the response transfers of that
  cycle. The model therefore admits every acceptance of the RTL and some more.
* Neither model has the four-bank rotation, the scrub interval timer or the throughput
  targets, which the testbench covers.
