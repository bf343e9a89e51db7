# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision with its open routing violations](runs/routed_base.png)

The picture shows the base revision after the third routed pass and its timing ECO (flow
commit 5e45af1), as the flow draws it: the L outline with the notch for the bus controller at
the north-east, the tag macros at the north of the west arm, the four bank rows at the
south-east, and the TopMetal1 supply straps. White crosses mark the 2,404 routing violations
still open, in two places: over the lower tag macro, and in the spine beside the top bank row.
``runs/placement_base.png`` shows an earlier placement of the same RTL with its cell groups.

## Targets and results

The RTL is frozen at commit f8fa89c. Each figure names the commit and the run that gave it.
The base's routed and sign-off figures come from the third routed pass (runs record Third
routed pass at 5e45af1), with the flow of commits 440f294 to 5e45af1 and its timing ECO. The
final revision was routed and taken through the ECO in the same pass, but its whole sign-off
was not run, so its sign-off figures are still those of the second routed pass (runs record
Second routed pass at f8fa89c, flow of commit 4d86473), and the third pass's own figures for
it are given where the flow measured them. The runs are recorded in runs/ (the table in
runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 996 | 996 | whole sign-off of base at 5e45af1; final at f8fa89c |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | same runs |
| Uncontended snoop latency | at most 8 cycles | 7 | 7 | same runs |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.1% | pass | CI at 3e90742 |
| Mutants caught, all modules | at least 85% of 30 | 97% (29 of 30) | 93% (28 of 30) | same run |
| Mutants caught, control logic | at least 70% of 20 | 90% (18 of 20) | 95% (19 of 20) | same run |
| Logic cells, flow synthesis | planned 29,000, ceiling 58,000 | 40,406 | 43,974 | whole sign-off, f8fa89c |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 50.1% | 53.5% | CI floorplan check at 3e90742 |
| Utilization over the L after routing | same | 52.8% (missed) | 56.8% (missed) | base 5e45af1, final f8fa89c |
| Setup after the tree and its repair, fitted wire model | none | -0.414 ns | -4.346 ns | third routed pass |
| Global-route overflow after the tree | 0 | 0 | 82 | same pass |
| Setup at global route after its repair | within about 5% of the period | -1.176 ns (missed) | -3.496 ns (missed) | same pass |
| Routed setup at slow_1p08V_125C | WNS at least 0 | -1.768 ns, 816 endpoints (missed) | -3.419 ns, 2,362 endpoints (missed) | base 5e45af1, final f8fa89c |
| Routed hold, worst corner | WNS at least 0 | -0.062 ns, 10 endpoints (missed) | -0.034 ns at fast, 8 endpoints (missed) | same runs |
| Slew and capacitance | Liberty and SDC limits | 15 and 11 pins over (missed) | 163 and 44 pins over (missed) | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | 3 pins, 668 ps (missed) | 4 pins, 246 ps (missed) | same runs |
| Router's rule faults and shorts, kit DRC deck, LVS shorts | 0 | 876 and 190, 80, 10 (missed) | 2,687 and 663, 325, 41 (missed) | same runs |
| Antenna nets | 0 | 0 (met) | 410 (missed) | same runs |
| Static IR drop per rail | at most 3% | 0.084% (1.00 mV) | 0.095% (1.14 mV) | same runs |
| Power, `test=workload` at typ_1p20V_25C | none | 65.3 mW | 83.5 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,349 flops | pass, 5,839 flops | `make scan-sim STAGE=final`, base 5e45af1, final f8fa89c |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles | pass, 1,000 cycles | `make four-state STAGE=final`, same runs |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | `signoff run --only lock,goals,bench,placement`, 7934928 |
| Whole sign-off | SIGNOFF PASS | FAIL: 22 passed; routing, drc, lvs, slack, clocks, electrical open | FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks, electrical failed | base 5e45af1, final f8fa89c |

## Since the third routed pass

Global route now keeps every route below Metal5 off the ten macros (commit 3e90742). The SRAM
abstracts leave gaps between their supply stripes on Metal2 and Metal4, and the third pass
routed the tag compare's nets over the lower tag macro there, where 446 of the base's router
violations after six passes, and 1,523 after the ECO's reroutes, were left. Judged on the
third pass's tree database of base, global route then ends with no overflow and the same worst
slack. It has not been routed in detail.

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, frozen at f8fa89c, the self-checking testbench
(twelve runs, all passing on both revisions), coverage and mutants in CI, the constraints by
mode, the flow from synthesis through the timing ECO to GDS (`make final`) with its floorplan
check and early sign-off in CI, the hand-off views (`make views`), a routed database, a GDS
and a whole sign-off run of both revisions, the scan shift simulation and the four-state
check on the final netlists. On routed base, antennas, IR drop and 22 other checks pass.

Open, each listed with its figure in signoff/pending:

- Routing. The third pass left 1,206 router violations on base after six passes and 1,870 on
  final, and the ECO's reroutes and antenna rounds raised base to 2,404. They sit over the
  lower tag macro, where the global router used the gaps between the macro's supply stripes,
  and in the spine beside the top bank row, where bank 3's turn toward the strip took the
  count from 1,026 to 755. These are the drc and lvs misses too. Global route now keeps off
  the macros, which has not yet been routed.
- Timing. Routed base misses setup by 1.77 ns (816 endpoints), led by the snoop's cycle-6
  data path from the bank capture flops and its cycle-4 compare into the held data. The tag
  compare, which led at -2.7 ns, is at -0.37 ns after the tag channel's blockage and the
  SRAM clock change. Ten hold endpoints miss by 0.06 ns at most. The final revision placed
  its entry manager and combining buffer apart and reads -3.50 ns at global route, and its
  ECO ended at -8.39 ns from -4.70 ns routed, for a cause not yet read, so its third pass is
  far from closure, and its whole sign-off was not run.
- Slew, capacitance and clock slew: 15, 11 and 3 pins on base, the clock slew on a bank
  capture clock leaf.
- Utilization after routing is 52.8% on base against about 51%, and 56.8% on final at
  f8fa89c against 55%.
- The mutant survivors (listed in the runs records): an inverted clear-toggle register in the
  ring bridge, which `make formal` proves equivalent to the RTL (both revisions), a snoop
  that blocks the drain for a miss as well as a hit, which the specification allows (both),
  the response code of an idle update port, and the order in which blocked ports are visited
  for a clean request (final), both of which the Interface document states are free.

The design is not signed off.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`, and `make formal` needs SymbiYosys (`sby`) with Yices.

## Use

    make ci                        # the landing checks, also run by .ci/run
    make bench VARIANT=final       # lock, design and bench checks of one revision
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
    make signoff                   # both revisions through the ECO to GDS, every check, scan and four-state

`build/` holds every result and can be a link to a cache folder. `views/` holds the committed
hand-off views of both revisions, which sign-off holds to the ones just built. The documents
are in doc/: the specification, the interface, the integration notes, the model-checking notes
and the design review.
