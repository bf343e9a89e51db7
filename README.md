# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision of the mended RTL after the timing ECO's sizing stage, SIGNOFF PASS at fe259c3](runs/routed_base.png)

The picture shows the base revision of the mended RTL (f43c457), laid out by `make signoff`
from a clean clone with an empty build folder through the ECO's repair stage, then by `make
final` through the ECO's chain and sizing stages (a26ffba, 9235506) in the same build folder:
the database of the whole sign-off at fe259c3, which ends in SIGNOFF PASS, as the flow draws
it. It shows the L outline with the notch for the bus controller at the north-east, the tag
macros at the north of the west arm, the four bank rows at the south-east, and the TopMetal1
supply straps. No router violation is left to mark.

## Targets and results

The RTL was frozen at commit f8fa89c and has changed since only to mend faults and to shorten
paths that missed timing, with the function unchanged: a register stage in the snoop's cycle 6
(c199278), the arbiter's room check (2733c6c), five mends found by verification from the ports
(design review V1 to V5, 769c33f to f43c457), and two timing changes after final's sign-off at
cbb0070 (runs record Tag match and grant order). The snoop now matches each way's stored tag
ahead of the SEC-DED correction (4b1d654), and the update arbiter takes each grant from the
eligible flags with the port order from the round-robin pointer alone (077a7d0). `make
formal` proves the tag match equal to the compare of the corrected tag, and a sequential
miter proved the new grant equal to the old.

The bench, coverage, mutant and placement rows come from CI on this RTL. The last complete
layouts and sign-offs are of the RTL before the two timing changes (f43c457), and their rows
say so. Two builds of this RTL by `make signoff` from clean clones, of 5dc6997 and of 481eb54,
read the same figures through every stage that both reached. The first was stopped in the ECO.
The second, resumed once from its saved stages, ended with exit 2 on both revisions when the
detailed router crashed inside the ECO: final in its closing stage, base in its repair stage.
The rows for them name the stage reached. The runs are recorded in runs/ (the table in
runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 1,000 | 1,000 | CI at 481eb54, both revisions |
| Update throughput, one-bank store stream of ports 0 to 2, `test=ordering` | at least 750 beats per kcycle | 1,000 without snoops, 750 with a hit every four cycles | 1,000, 750 | same runs |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | same runs |
| Uncontended snoop latency | at most 8 cycles | 8 | 8 | same runs |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.4% | 99.8%, 99.5% | same runs |
| Mutants caught, all modules | at least 85% of 30 | 97% (29 of 30) | 97% (29 of 30) | same runs |
| Mutants caught, control logic | at least 70% of 20 | 100% (20 of 20) | 100% (20 of 20) | same runs |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 52.4% (51.4% at f43c457) | 54.1% (54.8% at f43c457) | CI floorplan check at 481eb54 |
| Setup after the tree and its repair | none | -1.770 ns (-0.431 ns at f43c457) | 0.000 ns (-1.043 ns at f43c457) | build of 5dc6997 (flow's repair table) |
| Setup at global route after its repair | within about 5% of the period (0.365 ns) | -1.915 ns (missed; -1.096 ns at f43c457) | -0.458 ns (missed; -2.340 ns at f43c457) | same build |
| Router violations after detailed routing, flow | none | 8 (21 at f43c457) | 342, 329 of them in one 200 um square north-west of bank 3 (55 at f43c457) | same build |
| Routed setup before the ECO, ECO extraction | none | -3.185 ns (-1.676 ns at f43c457) | -1.900 ns, 1,621 endpoints (-2.776 ns at f43c457) | same build |
| ECO stage reached | every stage | repair stage: router crash (signal 11) in closing round 12's first route, with 2 violations left; -0.359 ns (223 endpoints) and hold -0.762 ns before that round, -0.310 ns at best before rounds 6 to 11, 0 router violations after rounds 1 to 10 | closing stage: router crash (signal 11) in closing round 4's first route, after 4,518 violations; -1.255 ns before that round; 3,970 violations after round 3, 2,185 of 2,206 after round 2 in one 200 um square north-west of bank 3 | build of 481eb54, resumed at 448ab5a (final ended at 00:41, base at 02:03) |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | +0.010 ns (met) | -1.576 ns, 880 endpoints (missed) | f43c457: base at fe259c3, final at cbb0070 |
| Routed hold, worst corner, sign-off | WNS at least 0 | +0.051 ns (met) | +0.032 ns (met) | same runs |
| Router violations, DRC deck, LVS shorts, antenna nets, sign-off | 0 each | 0 (met) | 0 (met) | same runs |
| Slew and capacitance | Liberty and SDC limits | none over (met) | 2 pins over (missed): 3.608 and 3.052 ns against 2.507 at slow_1p08V_125C | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | worst 139.8 ps (met) | worst 101.3 ps (met) | same runs |
| Clock arrival at the port registers | within 0.5 ns (func) and 1.2 ns (shift) of their mean | 0.379 and 0.796 ns (met) | 0.369 and 1.068 ns (met) | same runs |
| Utilization over the L after routing | about 51% (base), at most 55% (final) | 54.4% (above the plan) | 59.3% (missed) | `scripts/check_floorplan.py` on the databases of the same runs |
| Static IR drop per rail | at most 3% | 0.12% (1.43 mV) | 0.18% (2.12 mV) | same runs |
| Power, `test=workload` at typ_1p20V_25C | none | 68.0 mW | 83.7 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,635 flops | pass, 6,125 flops | `make scan-sim STAGE=final`, same databases |
| Four-state run, no unknown control output after reset | none unknown | pass | pass | `make four-state STAGE=final`, same databases |
| Whole sign-off | SIGNOFF PASS | PASS, 30 checks | FAIL, 28 passed (slack, electrical) | f43c457: base at fe259c3, final at cbb0070 |

## Status

Closed: the specification, interface and integration notes, the design review, the Python
reference model, the two Murphi models (`make model`), the complete RTL of both revisions at
full size, the self-checking testbench (twelve runs, all passing on both revisions), coverage
and mutants in CI, the formal checks (`make formal`), the constraints by mode, the flow from
synthesis through the six ECO stages to GDS and the hand-off views (`make final`, `make
views`), with its floorplan check and early sign-off in CI, and the scan shift and four-state
checks. On the RTL of f43c457 base signs off (SIGNOFF PASS at fe259c3). The committed views
are of that RTL: base's from fe259c3's database, final's from cbb0070's.

Open, each listed with its figure in signoff/pending:

- Sign-off of this RTL. No `make signoff` of this RTL has ended with a sign-off. From clean
  checkouts of 16713c7 it exited with 2 in the builds of both revisions (runs record Build
  stops in the ECO's later stages). In the build of 481eb54, resumed once, both builds ended with
  exit 2 when openroad crashed (signal 11) in a detailed route of the ECO: final after about
  nine hours of flow, in its closing stage, at the end of a route that had left 4,518 router
  violations; base after about ten and a half, in the last round of its repair stage, in a
  route with 2 violations left. Neither reached the chain stage. The ECO's routes
  took final's router violations from 342 after detailed routing to 1,859 after the timing
  stage and, from the antenna stage's 562, to 3,970 after the third closing round, almost all
  in one 200 um square north-west of bank 3, where placement had packed the snoop's and the
  combining buffer's flops and placement buffers to 81% and 101% of two 50 um squares. These crashes, not stage stops, are the
  likely end of the runs of 16713c7; what in the routes sets them off was not found. Spreading that corner changes placement and
  needs a whole new build of final; it has not been tried. The chain and sizing stages now
  repair their own routes, a stage that leaves router violations no longer stops the build,
  and a revision that built is signed off when the other did not (d4ec8e2); these have not
  run on a real database. The RTL of the committed
  views is not this RTL, so sign-off's `rebuilt` check will fail until the views of such a
  build are committed.
- Final's timing. At its last sign-off (cbb0070, RTL of f43c457) setup was -1.576 ns with 880
  failing endpoints: the tag decode and compare in front of the releasing marks, the clean
  request and the ports' responses (504 endpoints), the entry manager's valid flops behind the
  grant (231), and a row of eleven ECO load buffers on the worst path. The tag match
  ahead of the correction, the grant order and the load buffers half way back address these
  three. In the build of 5dc6997 final had no failing endpoint after the tree and read -0.458
  ns at global route.
- Final's two slew pins at cbb0070 (3.608 and 3.052 ns against 2.507), the first of the row of
  load buffers above.
- Base's timing in the build of 5dc6997, which went the other way from placement on: -1.770 ns
  after the tree, -1.915 ns at global route and -3.185 ns routed, on the snoop's data path from
  the data captures through the held data. Its ECO took it back to -1.071 ns before the first
  closing round (runs record Tag match and grant order).
- Final's detailed route in the builds of 5dc6997 and 481eb54 took three hours and left 342
  violations, 329 of them north-west of bank 3, which the ECO's routes took to 3,970 in the
  build of 481eb54 (see Sign-off of this RTL above).
- Utilization after routing: 54.4% on base (plan 51%) and 59.3% on final (at most 55%) at the
  last sign-offs. At placement the build of 5dc6997 reads 52.4% on base and 54.1% on final.
- Run time. A make from an empty build folder takes longer than eight hours: the build
  of f43c457 took about nine and a half hours to sign-off in several parts, and no single make
  has yet run both revisions through every ECO stage and sign-off.
- The mutant survivor: an inverted clear-toggle register in the ring bridge, which `make
  formal` proves equivalent to the RTL.

Release 1.0 has not been made. The README describes the repository at the commit that contains
it, and each figure names the commit and the run that gave it.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`, and `make formal` needs SymbiYosys (`sby`) with Yices.

## Use

    make ci                        # the landing checks, also run by .ci/run
    make bench VARIANT=final       # lock, design and bench checks of one revision
    make bridge-test               # the ring bridge alone, settings and arms crossed at 24 clk phases
    make model                     # Murphi models, outside CI
    make formal                    # formal checks of the RTL, outside CI (about 5 minutes)
    make place VARIANT=base        # synthesis, floorplan and placement
    make place VARIANT=final       # the same, starting from the base's floorplan
    make compare-frame             # macros and supply straps of the placed final revision against the base's
    make place-timing VARIANT=base # slow-corner slack before and after a repair pass
    make global-route VARIANT=base # congestion by region
    make gds VARIANT=base          # tree, routing, fill and GDS
    make eco VARIANT=base          # timing, slew and antenna ECO on the routed database
    make final VARIANT=base        # report, merged GDS and netlist of the ECO database
    make handoff VARIANT=base      # GDS, LEF, pin order, Liberty, netlists, SPEF and SDC of the routed block
    make views                     # hand-off of both revisions, small views copied into views/
    make port-skew VARIANT=base    # clock arrival at the port registers after the tree
    make signoff                   # both revisions side by side through the ECO to GDS and their views, every
                                   # check with --record, scan shift, four-state and frame (two flows of 7 threads)
    make release                   # the release bars of sign-off on both revisions, after make signoff

`build/` holds every result and can be a link to a cache folder. `views/` holds the committed
hand-off views of both revisions, which sign-off holds to the ones just built. The documents
are in doc/: the specification, the interface, the integration notes, the model-checking notes
and the design review.
