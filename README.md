# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision with its open routing violations](runs/routed_base.png)

The picture shows the base revision of commit 776b8b1 after a time-boxed detailed route of
three passes, as the flow draws it: the L outline with the notch for the bus controller at the
north-east, the tag macros at the north of the west arm, the four bank rows at the south-east,
and the TopMetal1 supply straps. White crosses mark the 18,841 routing violations still open.
``runs/placement_base.png`` shows the same revision placed, with its cell groups.

## Targets and results

Each figure names the commit and the run that gave it. The runs are recorded in runs/ (the
table in runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Setup at slow_1p08V_125C, placed, after one repair pass | WNS at least -0.36 ns | 0.000 ns | -0.083 ns | `make place-timing`, commit 776b8b1 (Routing of both revisions at 776b8b1) |
| Setup, placed, before repair | none | -1.565 ns | -1.554 ns | same run |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 996 | 996 | `make ci` bench step, commit 776b8b1 |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | same run |
| Uncontended snoop latency | at most 8 cycles | 7 | 7 | same run |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 49.8% | 53.0% | `make check-floorplan`, commit 776b8b1 |
| Global-route overflow of the placement | 0 | 7 | 784 | `make global-route`, commit 776b8b1 |
| Logic cells, flow synthesis | planned 29,000, ceiling 58,000 | 36,863 | 41,404 | Trial synthesis and combining-buffer depth (commit a715ad3) |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.1% | 99.7%, 99.2% | `make ci` bench step, commit 776b8b1 |
| Mutants caught, all modules | at least 85% of 30 | 93% (28 of 30) | 90% (27 of 30) | same run |
| Mutants caught, control logic | at least 70% of 20 | 85% (17 of 20) | 95% (19 of 20) | same run |
| Setup after the tree and its repair | sign-off | -0.287 ns, hold met (250 buffers) | -0.435 ns, hold met (94 buffers) | `make cts`, commit 776b8b1 (Routing of both revisions at 776b8b1) |
| Detailed-routing violations after three passes | 0 | 18,841 (missed) | 20,259 (missed) | same record |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | -5.305 ns, 1,969 endpoints (missed) | -4.529 ns, 2,286 endpoints (missed) | `signoff run`, commit 776b8b1 databases (same record) |
| Routed hold, sign-off | WNS at least 0 | -0.211 ns at fast, 142 endpoints (missed) | -0.377 ns at slow, 36 endpoints, and -0.240 ns at fast (missed) | same run |
| Whole sign-off | SIGNOFF PASS | no verdict: 19 checks passed, structure, antenna, electrical, slack, routing and lvs failed, 7 unfinished | no verdict: 18 passed, antenna, electrical, slack and clocks failed, 10 unfinished | same run |

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (eleven runs, passing
on both revisions), coverage and mutants in CI, the constraints by mode, and the flow through
placement on the L floorplan, with its floorplan check and early sign-off in CI. Both
revisions' placed timing is within 5% of the period after one repair pass. The flow continues
through the clock trees, global and detailed routing, a timing ECO on the extracted routed
block, fill and GDS (`make final`), and writes the hand-off views (`make handoff`).

Open:

- Routing. Both revisions have a routed database and a GDS from a first, time-boxed pass
  (three detailed-routing passes, no antenna repair, no timing repair after the tree), with
  18,841 and 20,259 open routing violations, about 380 antenna violations each and routed
  setup far from closure (runs record Routing of both revisions at 776b8b1). The timing
  ECO stage that ``make final`` runs has not yet run on a routed database of this design.
- The whole sign-off runs of that pass, and every miss that they list (see the record).
- The scan shift simulation and the four-state check on the final netlist (both pass on the
  placed netlist of 776b8b1).
- The global router leaves a residual overflow, mostly over the bank rows of the final
  revision, where no vertical track exists. The detailed router is left to resolve it.
- The survivors of the mutant check at 776b8b1, each of which needs a better test: an inverted
  clear-toggle register in the ring bridge whose effect shows only in the cycle after a reset,
  when the clear is masked (both revisions), the pending-tag condition of the scrubber's tag
  check (both), a tag-store write that ignores a snoop lookup in its cycle (base), the order in
  which blocked ports are visited for a clean request, which the Interface document leaves free
  (final), a snoop that blocks the drain for a miss as well as a hit, which the specification
  allows (both), and the response code of an idle update port, which the specification leaves
  free (base).
- RTL freeze has not been declared.

The design is not signed off.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`.

## Use

    make ci                        # the landing checks, also run by .ci/run
    make bench VARIANT=final       # lock, design and bench checks of one revision
    make model                     # Murphi models, outside CI
    make place VARIANT=base        # synthesis, floorplan and placement
    make place-timing VARIANT=base # slow-corner slack before and after a repair pass
    make global-route VARIANT=base # congestion by region
    make final VARIANT=base        # tree, routing, timing ECO, fill and GDS
    make handoff VARIANT=base      # LEF, Liberty, netlists, SPEF and SDC of the routed block
    make port-skew VARIANT=base    # clock arrival at the port registers after the tree
    make signoff                   # every check on both revisions

`build/` holds every result and can be a link to a cache folder. The documents are in doc/:
the specification, the interface, the integration notes, the model-checking notes and the
design review.
