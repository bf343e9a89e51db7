# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision after the timing ECO, sixth routed pass](runs/routed_base.png)

The picture shows the base revision after the sixth routed pass and its timing ECO (placed and
routed with the spine lanes of 0355548, ECO of 0d4a7da), as the flow draws it: the L outline
with the notch for the bus controller at the north-east, the tag macros at the north of the
west arm, the four bank rows at the south-east, and the TopMetal1 supply straps. Sign-off's
routing, DRC, LVS and antenna checks pass on this database.

## Targets and results

The RTL was frozen at commit f8fa89c. After the third routed pass one register stage was added
to the snoop's cycle 6, whose path crossed the die in one cycle, using the one cycle of margin
under the 8-cycle limit (commits 23e3e57 and c199278): the response is now valid in cycle 8.
After the sixth routed pass the arbiter's room check was corrected (2733c6c), because a
one-bank store stream missed the stated rate (design review T8); the sixth pass's database
was built from the RTL before that change, and the bench figures below for 2733c6c come from
its own bench runs. Each figure names the commit and the run that gave it. The base column's layout figures are
those of the whole sign-off of the sixth routed pass, run at 03fee4c with `--record`, so
runs/signoff.csv holds them (runs record Spine lanes at the top bank row). That database was
placed and routed by the flow of 0355548 and went through the ECO of 0d4a7da. The final
column's layout figures are still those of its last whole sign-off (runs record Second routed
pass at f8fa89c, before the line register). The runs are recorded in runs/ (the table in
runs/runs.rst and one record per run).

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
| Setup at global route after its repair | within about 5% of the period (0.365 ns) | -0.514 ns, 503 endpoints (missed) | -2.478 ns, 2,124 endpoints (missed) | sixth pass at 0355548, both revisions |
| Router violations, sign-off | 0 | 0 | 2,687 and 663 shorts (missed) | base: whole sign-off at 03fee4c; final: f8fa89c |
| Kit DRC deck, LVS shorts | 0 | 0, 0 | 325, 41 (missed) | same runs |
| Antenna nets | 0 | 0 | 410 (missed) | same runs |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | -0.133 ns, 12 endpoints (missed) | -3.419 ns, 2,362 endpoints (missed) | same runs |
| Routed hold, worst corner, sign-off | WNS at least 0 | -0.0005 ns at fast, 1 endpoint (missed) | -0.034 ns at fast, 8 endpoints (missed) | same runs |
| Slew and capacitance | Liberty and SDC limits | 8 and 1 pins over (missed) | 163 and 44 pins over (missed) | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | 126.5 ps, none over (met) | 4 pins, 246 ps (missed) | same runs |
| Utilization over the L after routing | about 51% (base), at most 55% (final) | 53.4% (inside the own check's 46 to 55%, above the plan's 51%) | 56.8% (missed) | `scripts/check_floorplan.py` on base's 6_final.odb; final: f8fa89c |
| Static IR drop per rail | at most 3% | 0.072% (0.862 mV) | 0.095% (1.14 mV) | base: whole sign-off at 03fee4c; final: f8fa89c |
| Power, `test=workload` at typ_1p20V_25C | none | 65.8 mW | 83.5 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,623 flops (sixth pass) | pass, 5,839 flops (f8fa89c) | `make scan-sim STAGE=final` |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles (sixth pass) | pass, 1,000 cycles (f8fa89c) | `make four-state STAGE=final` |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | base: whole sign-off at 03fee4c |
| Whole sign-off | SIGNOFF PASS | OPEN: 27 passed; slack and electrical open, each on signoff/pending | FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks, electrical failed | base: whole sign-off at 03fee4c; final: f8fa89c |

The whole sign-off of base at 03fee4c ran before the one-bank stream was added to
`test=ordering` (05030b2) and before the RTL change of 2733c6c, so its layout figures belong to
the RTL of 03fee4c; `make signoff` at 2733c6c rebuilds both revisions from the changed RTL.

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (twelve runs, all
passing on both revisions), coverage and mutants in CI, the
constraints by mode, the flow from synthesis through the timing ECO to GDS (`make final`) with
its floorplan check and early sign-off in CI, the hand-off views (`make views`), routed
databases, GDS and whole sign-off runs of both revisions, and the scan shift simulation and
the four-state check on the final netlists (base in the sixth pass, final at f8fa89c). On
routed base in the sixth pass, routing, DRC, LVS, antenna, clocks, IR drop and every other
check but slack and electrical pass.

Changed in the sixth routed pass (runs record Spine lanes at the top bank row):

- The top of the spine has twelve 10 um lanes of soft blockage, from the foot of row 3 to 100
  um above it, so the bank decoders there leave half of the spine's columns to the lower banks'
  transit. Base routed to 1 router violation in 30 minutes, against 395 in 2 h 11 min before,
  all of which had sat in that corner (design review C1).
- The ECO's antenna rounds keep each repaired net on its global route from before the repair,
  and one closing timing round runs after them and the cleanup. The drive buffers' nets have
  names of their own, because the netlist readers refused nets named like their buffers. On the
  sixth pass the ECO took setup from -1.208 to -0.133 ns and 376 antenna nets to 0.
- views/base holds the sixth pass's views.

The tag race of `test=scrub` now holds every slot to the counts that the Interface's counter
rules give (design review T6). The specification now states that a snoop that matches no way,
or more than one, leaves its cycle 4 to the drain, `test=ordering` checks at the ports that
such a snoop changes no port's ready or accepted beats, and the drain mutant of
`data_read_next` is now caught on both revisions (T7). The pipeline model follows the same
rule. `test=ordering` ends with a one-bank store stream of ports 0 to 2, held to the
specification's three beats every four cycles. Both revisions failed it (666 and 500 beats
per kcycle) until the arbiter's room check counted the entry that the bank drains in the same
cycle (2733c6c, T8); they now read 1,000 and 750.

Open, each listed with its figure in signoff/pending:

- The sixth pass's database and views come from the RTL before 2733c6c, so base needs a
  routed pass of the changed RTL; the final revision needs one as well.
- Setup on base: -0.133 ns (12 endpoints), from bank 2's capture flops through the syndrome
  tree to `u_snoop.data_uncorrectable_words`; hold -0.0005 ns at one scan input of
  `u_entries.owner[43][0]`.
- Slew and capacitance on base: 8 slew pins, bank 3's read enable and bank 2's write data over
  routed wire round the spine; 1 capacitance pin (64.43 fF on a tag macro output against 64).
- The final revision: no whole sign-off since f8fa89c. With the spine lanes its repair at
  global route ended at -2.478 ns (2,124 endpoints), so it was not routed; its worst path runs
  from the syndrome gates in the east of the strip to `u_snoop.data_uncorrectable_words`
  placed in the west arm. The tree stage strings chains of single-load rebuffer cells (C12 in
  the design review), and the removal tried at a475f6b is not in the flow.
- Utilization after routing: 53.4% on base (own check's band 46 to 55%, plan 51%) and 56.8% on
  final at f8fa89c against 55%.
- views/final holds the second pass's final views.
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
    make signoff                   # both revisions through the ECO to GDS, every check, scan and four-state

`build/` holds every result and can be a link to a cache folder. `views/` holds the committed
hand-off views of both revisions, which sign-off holds to the ones just built. The documents
are in doc/: the specification, the interface, the integration notes, the model-checking notes
and the design review.
