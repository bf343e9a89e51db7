Placed timing after the RTL restructuring
=========================================

The placed design is timed at slow_1p08V_125C with ``make place`` and ``make place-timing``
on four threads, once as placed and once after a setup repair pass. The figures before are
from commit 5cb757e and those after from commit 205d964, whose base netlist is the same as
that of 819fe8a.

.. list-table:: Worst setup slack, clk group (ns)
   :header-rows: 1

   * - Revision
     - Placed, before
     - Repaired, before
     - Placed, after
     - Repaired, after
   * - ``base``
     - −1.71
     - −0.24
     - −0.98
     - −0.06
   * - ``final``
     - −3.09
     - −0.59
     - −1.69
     - +0.00

The store and allocation acceptance path ran from ``u_arbiter.insert_index`` through the
entry lookup by index and the scrubber's watch into the buffer slots, about 30 levels. The
ownership check is now made as the beat enters the arbiter stage, and the stage carries one
bit. The snoop's hold compare has its own buffer comparators, the beat-0 hold of snoop cycle 2
comes from flops, the entry release is taken from flops a cycle after the response register,
and the scrubber gets its entry state from a flop. The clean request no longer waits on the
allocation index in the final revision.

After repair the worst base endpoint is ``u_snoop.snp_rsp_data[193]`` (−0.06 ns, SEC-DED
decode to the response in cycle 6). As placed, the worst families are::

    base   u_snoop.snp_rsp_data    -0.98   decode and merge in snoop cycle 6
    base   u_snoop.held_data       -0.85   hold compare in snoop cycle 4
    base   u_tags.pending_tag      -0.83   free-way choice and grant
    final  u_scrubber.due          -1.69   scrub start decision by entry lookup
    final  u_snoop.held_data       -1.29   hold compare in snoop cycle 4

Cycle 6 cannot take the spare eighth snoop cycle at the full snoop rate, as the snoop path
section of the specification explains. A version with an eight-cycle snoop answered 222
snoops per 1,000 cycles, and with a second response register it raised ``snp_req_ready``
while a response waited, which the testbench rejects.

A change that formed ALLOCATED from each port's own free way, selected the store check by the
decoded head set and counted data errors a cycle later was measured and taken out again. It
brought the final revision to −0.19 ns after repair but moved the base placement to −2.40 ns
placed and −1.16 ns repaired.

Not run: clock tree, routing, extraction, hold repair and the Murphi models. The pipeline
model has no new stage to model, because the snoop and update pipelines keep their cycles.
