# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision with its open routing violations](runs/routed_base.png)

The picture shows the base revision of commit f8fa89c after six passes of detailed routing,
as the flow draws it: the L outline with the notch for the bus controller at the
north-east, the tag macros at the north of the west arm, the four bank rows at the
south-east, and the TopMetal1 supply straps. White crosses mark the 1,464 routing
violations still open, most of them in the spine beside the top bank row.
``runs/placement_base.png`` shows the same revision placed, with its cell groups.

## Targets and results

The RTL is frozen at commit f8fa89c. Each figure names the commit and the run that gave it;
the routed and sign-off figures come from the second routed pass of that RTL (runs record
Second routed pass at f8fa89c, flow settings of commit 4d86473). The runs are recorded in
runs/ (the table in runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 996 | 996 | whole sign-off, f8fa89c |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | same run |
| Uncontended snoop latency | at most 8 cycles | 7 | 7 | same run |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.1% | 99.7%, 99.2% | CI at e48ac3d |
| Mutants caught, all modules | at least 85% of 30 | 97% (29 of 30) | 93% (28 of 30) | same run |
| Mutants caught, control logic | at least 70% of 20 | 90% (18 of 20) | 95% (19 of 20) | same run |
| Logic cells, flow synthesis | planned 29,000, ceiling 58,000 | 40,406 | 43,974 | whole sign-off, f8fa89c |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 50.0% | 53.1% | CI floorplan check at e48ac3d |
| Utilization over the L after routing | same | 53.3% (missed) | 56.8% (missed) | whole sign-off, f8fa89c |
| Setup after the tree and its repair, placement parasitics | none | -0.034 ns | -0.371 ns | `make gds`, f8fa89c |
| Global-route overflow after the tree | 0 | 75 | 595 | same run |
| Routed setup at slow_1p08V_125C | WNS at least 0 | -2.706 ns, 1,902 endpoints (missed) | -3.419 ns, 2,362 endpoints (missed) | whole sign-off, f8fa89c |
| Routed hold, worst corner | WNS at least 0 | -0.245 ns, 8 endpoints (missed) | -0.034 ns at fast, 8 endpoints (missed) | same run |
| Slew and capacitance | Liberty and SDC limits | 61 and 18 pins over (missed) | 163 and 44 pins over (missed) | same run |
| Router violations, kit DRC deck, LVS shorts | 0 | 1,440, 207, 45 (missed) | 2,687, 325, 41 (missed) | same run |
| Antenna nets | 0 | 357 (missed, not repaired) | 410 (missed, not repaired) | same run |
| Static IR drop per rail | at most 3% | 0.085% (1.02 mV) | 0.095% (1.14 mV) | same run |
| Power, `test=workload` at typ_1p20V_25C | none | 75.4 mW | 83.5 mW | same run |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,349 flops | pass, 5,839 flops | `make scan-sim STAGE=final`, f8fa89c |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles | pass, 1,000 cycles | `make four-state STAGE=final`, f8fa89c |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | `signoff run --only lock,goals,bench,placement`, 7934928 |
| Whole sign-off | SIGNOFF PASS | FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks, electrical failed | FAIL: 22 passed; the same seven failed | same run |

## Since the second routed pass

The flow has changed since the routed figures above, and no routed pass has run with the
changes yet. They were judged after the tree and at global route on base (runs record Third
floorplan trial) or on copies of the routed databases:

- Bank 3 faces the decoder strip, so its read data no longer climb the spine beside the top
  bank row, and channel B is 70 um. Global route takes 30 congestion iterations, which route
  bank 2's data round through the spine with no overflow.
- Tie cells are shared by up to eight nearby pins (5,012 ties to 1,398 on base), the clock
  tree is built of sg13g2_buf_8 (half the area of the sg13g2_buf_16 that the builder chose),
  and the tree's leaf buffers are moved next to their registers after the tree, which took
  the worst placed slot-clock slew from 147 to 62 ps on a copy of the tree database.
- The port buffers are kept out of every later repair.
- Placement and its repair use a wire model fitted to the routed base (runs record Wire
  model at f8fa89c), which halves the placed error against the routed slack.
- The final revision starts from the base's floorplan DEF, sign-off's `[frozen]` holds its
  routed pins, pin order and outline to the base's, and `make compare-frame` holds its macros
  and supply straps to the base's (runs record Final revision from the base's floorplan).
- `make views` writes the hand-off views of both revisions; the small ones are committed in
  views/ and held to the built ones by sign-off's `rebuilt` check (runs record Hand-off views
  at f8fa89c).

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, frozen at f8fa89c, the self-checking testbench
(twelve runs, eleven of them passing on both revisions), coverage and mutants in CI, the constraints by
mode, the flow from synthesis to GDS (`make gds`) with its floorplan check and early
sign-off in CI, a routed database, a GDS and a whole sign-off run of both revisions, the
scan shift simulation and the four-state check on the final netlists.

Open, each listed with its figure in signoff/pending:

- Routing. Six passes of detailed routing leave 1,440 (base) and 2,687 (final) violations,
  most in the spine beside the top bank row, where bank 3's read data climb to the decoder
  strip. These are the drc and lvs misses too. Bank 3 now faces the strip, which has not yet
  been routed in detail.
- Timing. Routed setup misses by 2.7 ns (base) and 3.4 ns (final) on the snoop's cycle-3
  tag compare and the tag rewrite data, which run from the tag channel to logic placed far
  from it, and a few hold, slew, capacitance and clock-slew misses remain. One run of the
  timing ECO stage (`make eco`) on routed base met hold, repaired every antenna and buffered
  the bare ports, but left setup at -2.713 ns and raised the router violations to 2,055
  (runs record Timing ECO on the routed base at f8fa89c). The figures above are from before it.
  With the fitted wire model, the placed base reads -0.92 ns after the tree at a density of
  0.50 and -0.02 ns at 0.62, and global route then reads -2.56 and -0.72 ns after its repair;
  the denser placement overflows 304 gcells (runs record Third floorplan trial).
- Antennas were not repaired in the routed pass; the ECO run repaired them on base only.
- Utilization after routing is over the target on both revisions.
- On base, the repair at global route removed the input buffers of ten `scan_in` ports.
- `test=scrub_drop` fails on both revisions: a stale store dropped in the arbiter stage still
  keeps a scrub write-back to its bank group out, which the Interface document does not allow.
  Coverage and mutants stop at that run, so CI gives no figure for them until it passes.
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
