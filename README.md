# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision after the timing ECO, fifth routed pass](runs/routed_base.png)

The picture shows the base revision after the fifth routed pass and its timing ECO (placement
to detailed routing at 5dd384e, ECO at 56a3ca6), as the flow draws it: the L outline with the
notch for the bus controller at the north-east, the tag macros at the north of the west arm,
the four bank rows at the south-east, and the TopMetal1 supply straps. The one white cross,
beside the top bank row, is the flow router's last open short, a Metal2 wire against a VSS via;
sign-off's routing, DRC and LVS checks pass on this database.

## Targets and results

The RTL was frozen at commit f8fa89c. After the third routed pass one register stage was added
to the snoop's cycle 6, whose path crossed the die in one cycle, using the one cycle of margin
under the 8-cycle limit (commits 23e3e57 and c199278): the response is now valid in cycle 8.
Each figure names the commit and the run that gave it. The base column's layout figures are
those of the whole sign-off of the fifth routed pass's base A (runs record Fifth routed pass at
a95cf94, with `--record`, so runs/signoff.csv holds them). That database was placed and routed
by the flow of 5dd384e and went through the ECO of 56a3ca6; main has since moved the snoop's held
data after global placement (a95cf94). Figures marked "base B after the ECO rounds" come from
the routed database of a95cf94's flow after three rounds of the ECO of 585bb50, timed by
sign-off's slack, clocks and electrical groups only (runs record Timing ECO in rounds on base
B): that database still has 2,276 router violations, so it has no whole sign-off. The final
column's layout figures are still those of its last whole sign-off (runs record Second routed
pass at f8fa89c, before the line register). The runs are recorded in runs/ (the table in
runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 994 | 994 | CI at 6538c5a; base also whole sign-off, fifth pass |
| Update throughput, one-bank store stream of ports 0 to 2, `test=ordering` | at least 750 beats per kcycle | 666 without snoops, 500 with a hit every four cycles (missed) | 666, 500 (missed) | bench at 05030b2, both revisions |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | same runs |
| Uncontended snoop latency | at most 8 cycles | 8 | 8 | same runs |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.1% | 99.7%, 99.2% | same runs |
| Mutants caught, all modules | at least 85% of 30 | 97% (29 of 30) | 93% (28 of 30) | mutants check at e68b8ce, both revisions |
| Mutants caught, control logic | at least 70% of 20 | 95% (19 of 20) | 100% (20 of 20) | same runs |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 50.9% | 54.1% | CI floorplan check at 6538c5a |
| Setup at global route after its repair | within about 5% of the period (0.365 ns) | -0.572 ns (A, missed); -0.216 ns (B, held data moved, met) | -2.336 ns (missed) | fifth routed pass |
| Router violations, sign-off | 0 | 0 | 2,687 and 663 shorts (missed) | base fifth pass (A), final f8fa89c |
| Kit DRC deck, LVS shorts | 0 | 0, 0 | 325, 41 (missed) | same runs |
| Antenna nets | 0 | 0 | 410 (missed) | same runs |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | -1.478 ns, 852 endpoints (missed); -0.168 ns, 27 endpoints on base B after three ECO rounds (missed, timing groups only) | -3.419 ns, 2,362 endpoints (missed) | same runs |
| Routed hold, worst corner, sign-off | WNS at least 0 | +0.025 ns at fast (met); +0.051 ns on base B after the ECO rounds | -0.034 ns at fast, 8 endpoints (missed) | same runs |
| Slew and capacitance | Liberty and SDC limits | 21 and 13 pins over (missed); 10 and 1 on base B after the ECO rounds (missed) | 163 and 44 pins over (missed) | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | 1 pin, 303.7 ps (missed); 142.4 ps, none over, on base B after the ECO rounds (met there) | 4 pins, 246 ps (missed) | same runs |
| Utilization over the L after routing | about 51% (base), at most 55% (final) | 53.2% (inside the own check's 46 to 55%, above the plan's 51%; the own check gives 53.2% on base B after the ECO rounds) | 56.8% (missed) | same runs |
| Static IR drop per rail | at most 3% | 0.077% (0.93 mV) | 0.095% (1.14 mV) | same runs |
| Power, `test=workload` at typ_1p20V_25C | none | 65.3 mW | 83.5 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,623 flops (fifth pass, A) | pass, 5,839 flops (f8fa89c) | `make scan-sim STAGE=final` |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles (fifth pass, A) | pass, 1,000 cycles (f8fa89c) | `make four-state STAGE=final` |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | whole sign-off, fifth pass |
| Whole sign-off | SIGNOFF PASS | OPEN: 26 passed; slack, clocks and electrical open, each on signoff/pending | FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks, electrical failed | base fifth pass (A), final f8fa89c |

The final revision in the fifth pass (routed with base A's flow) read -3.257 / -1.584 ns after
the tree and its repair, no overflow and -3.625 / -2.336 ns at global route, 346 router
violations after detailed routing, and -3.560 ns setup, -0.322 ns hold and 366 antenna nets
routed, before its ECO. Its worst path is the cycle-6 poison, whose logic is placed beside the
held valid and missing flags, far from the decoders.

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (twelve runs, all
passing on both revisions except `test=ordering`, whose one-bank stream is open), coverage and mutants in CI, the constraints by mode, the flow from
synthesis through the timing ECO to GDS (`make final`) with its floorplan check and early
sign-off in CI, the hand-off views (`make views`), routed databases, GDS and whole sign-off
runs of both revisions, and the scan shift simulation and the four-state check on the final
netlists (base in the fifth pass, final at f8fa89c). On routed base in the fifth pass, routing, DRC, LVS, antenna, hold,
IR drop and every other check but slack, clocks and electrical pass.

Changed since the fifth routed pass (runs record Timing ECO in rounds on base B):

- The timing ECO works in rounds on extracted wires. A net that it reroutes keeps its old
  global route, so bank 2's data no longer detour round the spine after a repair (trial 1 of the
  record: +0.4 pF on each of those nets). Slow wires on failing paths and nets over a slew or
  capacitance limit get a buffer beside their driver, setup is repaired by sizing only, and
  `repair_design` is no longer run there, because its buffers split nets in the middle. On base
  B sign-off's timing went from -0.776 ns (282 endpoints) routed to -0.168 ns (27) after three
  rounds, with hold met.
- A register left on a branch clock net more than 100 um from its branch buffer gets its own
  leaf buffer in the ECO; sign-off's clock check passes on base B after the rounds (142.4 ps).
- `scripts/check_floorplan.py` reads routed databases (a wire decoder replaces `getShapes`),
  and on a copy with one signal wire on TopMetal1 it fails.

The tag race of `test=scrub` now holds every slot to the counts that the Interface's counter
rules give, so a wrong ``TAG_CORRECTED`` count in the slot where both counters count fails the
run (design review T6).

The specification now states that a snoop that matches no way, or more than one, leaves its
cycle 4 to the drain, and `test=ordering` checks at the ports that such a snoop changes no
port's ready or accepted beats. The drain mutant of `data_read_next` is now caught on both
revisions (design review T7).

`test=ordering` ends with a one-bank store stream of ports 0 to 2, held to the
specification's three beats every four cycles for 480 cycles without snoops and 480 with a hit
every four cycles. Both revisions fail it (design review T8).

Open, each listed with its figure in signoff/pending:

- The one-bank store stream of `test=ordering`: 320 beats in 480 cycles (666 per kcycle)
  without snoops and 240 (500) with a hit every four cycles, against 360 (750). The arbiter's
  room check does not count the slot that the bank drains in the same cycle, so a bank group of
  two entries takes a beat in two cycles of three (T8). The RTL is unchanged. Coverage and the
  mutants need every run to pass, so both checks stay open with it. A copy of 3a98842 whose
  one-bank windows only print their rate gives the figures of e68b8ce in the table on both
  revisions.

- Router violations in the ECO rounds. Each round's route left more in the spine corner at
  bank 3 (800, 1,540 and 2,276 after rounds 1 to 3), and the first antenna round's route rose
  to 3,145, so that run was stopped in that round, before its cleanup and fill. A cleanup round
  on the rounds' database, which routes the 331 nets of those violations afresh, left 9, but
  setup fell to -3.063 ns and hold to -0.337 ns: the corner cannot hold those nets on short
  routes (C1). Base A's database (routing, DRC, LVS and antenna passing) stays the signed-off
  one.
- Setup on base: -0.168 ns after the ECO rounds, from bank 2's capture flops through the decode
  to `u_snoop.line_data`; -1.478 ns on base A.
- Slew on base: 10 pins, bank 2's write data and read enable over 0.38 pF of routed wire round
  the spine, which a buffer at the driver cannot speed; capacitance 1 pin (64.72 fF on a tag
  macro output against 64).
- The final revision: no whole sign-off since f8fa89c. At a475f6b its repair at global route
  stayed at -2.493 ns, and its tree stage strings chains of up to 28 single-load rebuffer cells
  (C12 in the design review); removing them helped (-1.90 to -1.46 ns after the tree) but the
  repair built them again, and the removal is not in the flow.
- Utilization after routing: 53.2% on base (own check's band 46 to 55%, plan 51%) and 56.8% on
  final at f8fa89c against 55%.
- views/ holds base A's fifth-pass views and the second pass's final views.
- The mutant survivors: an inverted clear-toggle register in the ring bridge, which
  `make formal` proves equivalent to the RTL (both revisions), the response code of an idle
  update port (base), and the order in which blocked ports are visited for a clean request
  (final). The Interface document states that the last two are free.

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
