# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision after the timing ECO, seventh routed pass](runs/routed_base.png)

The picture shows the base revision after the seventh routed pass and its timing ECO (RTL of
2733c6c, placed and routed by the flow of 419312f, ECO of 8bb2e82), as the flow draws it: the L
outline with the notch for the bus controller at the north-east, the tag macros at the north of
the west arm, the four bank rows at the south-east, and the TopMetal1 supply straps. The white
crosses at the north-west corner of bank 3 are the flow's own router markers, which sign-off's
DRC and LVS do not find.

## Targets and results

The RTL was frozen at commit f8fa89c. After the third routed pass one register stage was added
to the snoop's cycle 6, whose path crossed the die in one cycle, using the one cycle of margin
under the 8-cycle limit (commits 23e3e57 and c199278): the response is now valid in cycle 8.
After the sixth routed pass the arbiter's room check was corrected (2733c6c), because a
one-bank store stream missed the stated rate (design review T8). Both revisions were then
placed and routed again in the seventh pass, with the decode flags of snoop cycle 6 held in the
strip during global placement (419312f). Each figure names the commit and the run that gave
it. The layout figures of both columns come from the whole sign-off runs of the seventh pass
with `--record` (runs record Seventh routed pass with the decode flags held in the strip), so
runs/signoff.csv holds them: base at d16c787 (ECO of 8bb2e82), final at fb68fb9 (ECO of
c14dc6e). The runs are recorded in runs/ (the table in runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 1,000 (994 before 2733c6c) | 1,000 | CI at 2733c6c, both revisions |
| Update throughput, one-bank store stream of ports 0 to 2, `test=ordering` | at least 750 beats per kcycle | 1,000 without snoops, 750 with a hit every four cycles (666 and 500 before 2733c6c) | 1,000, 750 | same runs |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | as the update throughput |
| Uncontended snoop latency | at most 8 cycles | 8 | 8 | as the update throughput |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.1% | 99.7%, 99.2% | CI at 2733c6c, both revisions |
| Mutants caught, all modules | at least 85% of 30 | 97% (29 of 30) | 93% (28 of 30) | CI at 2733c6c, both revisions |
| Mutants caught, control logic | at least 70% of 20 | 95% (19 of 20) | 100% (20 of 20) | same runs |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 50.9% | 54.1% | CI floorplan check at 0355548 |
| Setup at global route after its repair | within about 5% of the period (0.365 ns) | -1.048 ns, 228 endpoints (missed) | -1.587 ns, 1,727 endpoints (missed) | seventh pass at 419312f, both revisions |
| Router violations, sign-off | 0 | 2 Metal3 spacing faults at port pins (missed; 0 after the ECO of c14dc6e) | 1 short (missed) | whole sign-off of the seventh pass: base at d16c787, final at fb68fb9 |
| Kit DRC deck, LVS shorts | 0 | 2 (M3.b, the same two faults), 0 | 0, 1 (missed) | same runs |
| Antenna nets | 0 | 0 | 12 (missed) | same runs |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | -0.172 ns, 18 endpoints (missed; -0.057 ns, 5 endpoints after the ECO of c14dc6e) | -1.463 ns, 1,192 endpoints (missed) | same runs |
| Routed hold, worst corner, sign-off | WNS at least 0 | met | met (+0.035 ns) | same runs |
| Slew and capacitance | Liberty and SDC limits | none over (met) | 0 slew and 6 capacitance pins over (missed) | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | none over (met) | 6 pins, 282 ps (missed) | same runs |
| Utilization over the L after routing | about 51% (base), at most 55% (final) | 54.4% (inside the own check's 46 to 55%, above the plan's 51%) | 58.1% (missed) | `scripts/check_floorplan.py` on each 6_final.odb of the seventh pass |
| Static IR drop per rail | at most 3% | 0.13% (1.55 mV, VDD) | 0.07% (0.88 mV, VDD) | whole sign-off of the seventh pass |
| Power, `test=workload` at typ_1p20V_25C | none | 67.7 mW | 77.7 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,623 flops | pass, 6,113 flops | `make scan-sim STAGE=final`, seventh pass |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles | pass, 1,000 cycles | `make four-state STAGE=final`, seventh pass |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | whole sign-off of the seventh pass |
| Whole sign-off | SIGNOFF PASS | FAIL: 25 passed; routing and drc failed (two port-pin faults), electrical failed only on a pending row that no longer applied to base, slack open | FAIL: 23 passed; drc failed only on a pending row that no longer applied, routing, antenna, lvs, slack, clocks and electrical open | whole sign-off of the seventh pass |

The final revision's `[frozen]` check (pins, pin order and outline against the routed base)
passes in its run. Both runs passed the bench, coverage, mutants, equivalence, gate-level
simulation, crossings, IR drop and power.

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (twelve runs, all
passing on both revisions), coverage and mutants in CI, the constraints by mode, the flow from
synthesis through the timing ECO to GDS (`make final`) with its floorplan check and early
sign-off in CI, the hand-off views of both revisions from the seventh pass (`make views`),
routed databases, GDS and whole sign-off runs of both revisions at the RTL of 2733c6c, and the
scan shift simulation and the four-state check on both final netlists. On routed base every
check but routing, DRC and slack passes, and the routing and DRC faults are the same two
Metal3 spacing faults at port pins.

Changed in the seventh routed pass (runs record Seventh routed pass with the decode flags held
in the strip):

- The decode flags of snoop cycle 6 and of the scrub decode are held FIRM in the strip above
  the top bank row through global placement (design review C13). Their readers had pulled them
  and the decode's last gates to the south-west, and one bank's syndrome tree south of row 0.
  Base after the tree went from 41 failing register families to 12, and final at global route
  from -2.478 to -1.587 ns.
- The ECO buffers macro inputs over their slew limit beside the load, gives every SRAM output
  near its 64 fF limit a drive buffer, puts a delay cell on a hold miss that the repair leaves,
  and ends each of up to four closing rounds with diodes. The capacitance check is read from its
  plain report, since its violator count and `-violators` list named nothing where sign-off
  found 19 tag outputs over (C14). On base, capacitance, slew, hold and antenna now pass.
- Both revisions were rebuilt from the RTL of 2733c6c, and views/base and views/final hold the
  seventh pass's views; the final revision has its first whole sign-off since f8fa89c.

Changed after the seventh pass (runs record Eighth routed pass with the port buffers at their
pins), in the flow from 6d0d8be and 3e34538 on:

- The tag capture flops are held at their macros' pin edges through global placement (0843a24,
  design review C14). Base after the tree then had no failing endpoint (12 register families
  on the seventh pass), and routed setup before the ECO read -0.754 ns against -1.784 ns.
- Every port buffer is moved onto its pin after global placement (design review C15). The west
  edge's port buffers had lain a median 237 um and up to 1,433 um from their pins, so the
  ports' own nets ran along the edge, took antenna diodes and an ECO hold cell, and their
  reroute made the two Metal3 faults at the pins. Routed base's port nets now have at most
  34.1 um of wire.
- The ECO delays a hold miss with setup slack to spare at its load before the hold repair,
  which would put its cell on an input port's net.
- The ECO's cleanup of the router's last violations is off (dfe4d9f). On the eighth pass it
  removed none of them, and its new global routes took two nets at bank 3's corner to 3.4 and
  3.7 mm, and setup from -2.889 ns after the diodes to -6.809 ns. The diode rounds themselves
  took a clock net of the capture tree there from 1.2 to 3.6 mm (hold -1.308 ns), which is
  open; the first closing round then met hold and left setup at -1.200 ns.
- Base was routed with these changes (-0.391 ns at global route, 126 router violations in the
  corner at bank 3's north-west, -0.148 ns after two ECO rounds), but its ECO without the
  cleanup, whose routes take 14 to 18 minutes each there, had not finished, and no sign-off has
  run on it. The
  figures above therefore remain the seventh pass's, and `make final` at this commit builds
  the eighth pass's placement, not the seventh's.
- The final revision with the tag captures held read -2.251 ns at global route (-1.587 ns on
  the seventh pass), and -2.894 ns with the port buffers moved as well (dfe4d9f); it was not
  routed.

Open, each listed with its figure in signoff/pending:

- Setup on base: -0.172 ns (18 endpoints) on the cycle-4 merge into `u_snoop.held_data`, from
  the update ports' skid-buffer compare at the west edge (-0.057 ns, 5 endpoints, after the ECO
  of c14dc6e, which left capacitance and antenna open).
- Routing and DRC on base: two Metal3 spacing faults at the update port pins
  `upd1_req_data[55]` and `upd2_req_data[26]` on the west edge, which the second ECO's
  reroutes made. The flow now moves the port buffers onto their pins (C15); no routed pass
  with it has been signed off.
- The final revision after the ECO of c14dc6e: setup -1.463 ns (1,192 endpoints; the
  allocation path of set-pressure cleaning, the snoop's line register and the tag write), 1
  short (routing and LVS), 12 antenna nets, 6 capacitance pins, 6 clock slew pins at 282 ps and
  a port skew of 1.232 ns in shift against 1.2. It was routed outside the rule of global route
  within 5% of the period, after three attempts at global route, so that it has current views
  and a sign-off.
- The cause of the tag outputs' capacitance: 66 tag capture flops lay south of the lower tag
  macro, and 29 of the 128 in the tag channel, while its pins face north (C14). The ECO's buffers pass the check on base.
  The flow now holds the tag capture flops at their pin edge, which on placed base cut the
  failing register families from 57 to 22 with ideal clocks; the eighth pass routed base with
  it, but has no sign-off yet.
- The final revision's allocation and response path of set-pressure cleaning: 25 to 30 levels
  of logic from the tag compare to `u_entries` and the ports' response registers, up to 1.5 mm
  apart, which three placement changes have not closed (-2.251 ns at global route on the
  eighth pass). A registered stage in that path is the next step.
- Run time: the detailed router leaves 51 (seventh pass) to 126 (eighth) violations at bank
  3's north-west corner, where cells fill 97% of the rows at the spine lanes' north-east end.
  Sign-off found none of them on the seventh pass, but each route of the ECO works on them
  again.
- Utilization after routing: 54.4% on base (own check's band 46 to 55%, plan 51%) and 58.1% on
  final against 55%.
- The mutant survivors: an inverted clear-toggle register in the ring bridge, which
  `make formal` proves equivalent to the RTL (both revisions), the response code of an idle
  update port (base), and the order in which blocked ports are visited for a clean request
  (final). The Interface document states that the last two are free.

The design is not signed off, and release 1.0 has not been made.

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
    make signoff                   # both revisions side by side through the ECO to GDS and their views, every
                                   # check with --record, scan shift, four-state and frame (two flows of 7 threads)
    make release                   # the release bars of sign-off on both revisions, after make signoff

`build/` holds every result and can be a link to a cache folder. `views/` holds the committed
hand-off views of both revisions, which sign-off holds to the ones just built. The documents
are in doc/: the specification, the interface, the integration notes, the model-checking notes
and the design review.
