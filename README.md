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
commit 5e45af1, before the line register), as the flow draws it: the L outline with the notch
for the bus controller at the north-east, the tag macros at the north of the west arm, the
four bank rows at the south-east, and the TopMetal1 supply straps. White crosses mark the 2,404
routing violations then open, over the lower tag macro and in the spine beside the top bank
row. The fourth routed pass has no picture of its own yet.
``runs/placement_base.png`` shows an earlier placement, before the line register, with its cell
groups.

## Targets and results

The RTL was frozen at commit f8fa89c. After the third routed pass one register stage was added
to the snoop's cycle 6, whose path crossed the die in one cycle, using the one cycle of margin
under the 8-cycle limit (commits 23e3e57 and c199278): the response is now valid in cycle 8. Each
figure names the commit and the run that gave it. The last whole sign-off of base is the
third routed pass's (runs record Third routed pass at 5e45af1, RTL before the line register),
and that of final the second pass's (runs record Second routed pass at f8fa89c). The fourth
routed pass (runs record Fourth routed pass at 8750276) took base with the line register
through global route, and its detailed routing had not finished; its figures are the flow's
own, and its sign-off has not run. The runs are recorded in runs/
(the table in runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 994 | 994 | CI at 3896989 |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | same run |
| Uncontended snoop latency | at most 8 cycles | 8 | 8 | same run |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.1% | 99.7%, 99.2% | same run |
| Mutants caught, all modules | at least 85% of 30 | 97% (29 of 30) | 93% (28 of 30) | same run |
| Mutants caught, control logic | at least 70% of 20 | 90% (18 of 20) | 95% (19 of 20) | same run |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 50.9% | 54.1% | CI floorplan check at 3896989 |
| Setup after the tree and its repair, fitted wire model | none | -0.727 ns | -1.507 ns | fourth routed pass |
| Global-route overflow after the tree | 0 | 0 | 0 | same pass |
| Setup at global route after its repair | within about 5% of the period (0.365 ns) | -0.578 ns (missed) | -1.574 ns (missed) | same pass |
| Router violations in detailed routing (flow's count) | 0 | 144 (routing not finished) | not routed | same pass |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | -1.768 ns, 816 endpoints (missed) | -3.419 ns, 2,362 endpoints (missed) | base 5e45af1, final f8fa89c |
| Routed hold, worst corner, sign-off | WNS at least 0 | -0.062 ns, 10 endpoints (missed) | -0.034 ns at fast, 8 endpoints (missed) | same runs |
| Slew and capacitance | Liberty and SDC limits | 15 and 11 pins over (missed) | 163 and 44 pins over (missed) | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | 3 pins, 668 ps (missed) | 4 pins, 246 ps (missed) | same runs |
| Router's rule faults and shorts, kit DRC deck, LVS shorts | 0 | 876 and 190, 80, 10 (missed) | 2,687 and 663, 325, 41 (missed) | same runs |
| Antenna nets | 0 | 0 (met) | 410 (missed) | same runs |
| Utilization over the L after routing | same as placement | 52.8% (missed) | 56.8% (missed) | same runs |
| Static IR drop per rail | at most 3% | 0.084% (1.00 mV) | 0.095% (1.14 mV) | same runs |
| Power, `test=workload` at typ_1p20V_25C | none | 65.3 mW | 83.5 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,349 flops | pass, 5,839 flops | `make scan-sim STAGE=final`, same runs |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles | pass, 1,000 cycles | `make four-state STAGE=final`, same runs |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | `signoff run --only lock,goals,bench,placement`, 7934928 |
| Whole sign-off | SIGNOFF PASS | FAIL: 22 passed; routing, drc, lvs, slack, clocks, electrical open | FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks, electrical failed | base 5e45af1, final f8fa89c |

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (twelve runs, all
passing on both revisions), coverage and mutants in CI, the constraints by mode, the flow from
synthesis through the timing ECO to GDS (`make final`) with its floorplan check and early
sign-off in CI, the hand-off views (`make views`), routed databases, GDS and whole sign-off
runs of both revisions, and the scan shift simulation and the four-state check on the final
netlists. On routed base at 5e45af1, antennas, IR drop and 22 other checks pass.

Changed by the fourth routed pass:

- The global router had underflowed (GRT-0113) wherever its cut of the logic arms covered a
  macro or the notch's edge, and counted 14.5 million Metal3 tracks instead of 0.47 million.
  The third pass's global routes and the judgements after it, with their zero overflow,
  rested on those tracks, and the 446 router violations over the lower tag macro came from
  them. With
  the cut clear of the macros and the notch, the tag macro is free of violations, and the
  third pass's base tree routed to 580 violations in six passes instead of 1,206.
- The snoop's cycle 6 ends in a line register, the response is valid in cycle 8, and the
  channel keeps one snoop in four cycles with a stalling bus (pipeline model, `test=ordering`).
- A hard blockage keeps cells out of the gap between bank rows 1 and 2.

Open, each listed with its figure in signoff/pending (the rows there are those of the last
whole sign-off of each revision):

- Routing. The fourth pass's detailed routing of base went from 34,335 violations to 144
  after pass 13 and had not finished when the working day ended, because from the eighth pass on the router
  works the last violations, all in one stretch of the spine beside rows 2 and 3, on one
  thread (9 to 30 minutes per pass). The flow now stops after pass 11. The cells stand at 53
  to 58% density there, many of them repair buffers and slots of the combining buffer; a soft
  blockage over that stretch cost 1.4 ns at global route and was not kept. The last measured
  sign-off counts (base at 5e45af1: 876 rule faults and 190 shorts, 80 DRC, 10 LVS shorts) are
  the drc and lvs misses too.
- Timing. After the line register, base reads -0.578 ns at global route after repair, led by
  the cycle-4 compare of the skid buffers along the west edge into the held data beside the
  strip. The final revision reads -1.574 ns at global route with a hold miss of
  0.376 ns at a check macro's address pin, and its detailed routing was stopped for time.
- Slew, capacitance and clock slew: 15, 11 and 3 pins on base at 5e45af1, the clock slew on
  the capture clock buffer that sat in the gap between rows 1 and 2, which the blockage now
  keeps empty.
- Utilization after routing is 52.8% on base at 5e45af1 against about 51%, and 56.8% on final
  at f8fa89c against 55%.
- The whole sign-off, hand-off views, scan shift and four-state runs of the fourth pass have
  not run. views/ still holds the third pass's base views and the second pass's final views.
- The mutant survivors: an inverted clear-toggle register in the ring bridge, which
  `make formal` proves equivalent to the RTL (both revisions); a snoop that reads the data
  macros for a miss as well as a hit, whose read nothing uses and which only holds the drain
  off the macros for a cycle, so it is treated as equivalent but has no proof (both); the
  response code of an idle update port, and the order in which blocked ports are visited for
  a clean request (final), both of which the Interface document states are free.
- In `test=scrub`, the tag race's slot 3 now counts both a scrub correction and a tag
  correction, and the check accepts any scrub count there without looking at the tag count.
  Whether the Interface allows both counts has not been read.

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
