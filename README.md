# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Routed base revision after the staged timing ECO, eighth routed pass](runs/routed_base.png)

The picture shows the base revision after the eighth routed pass and its staged timing ECO
(placement of 6d0d8be, ECO of 25ead7b), as the flow draws it: the L outline with the notch for
the bus controller at the north-east, the tag macros at the north of the west arm, the four bank
rows at the south-east, and the TopMetal1 supply straps. The white crosses at the north-west
corner of bank 3 are the router's violations there, which sign-off finds as routing, DRC and LVS
faults (design review C1).

## Targets and results

The RTL was frozen at commit f8fa89c. After the third routed pass one register stage was added
to the snoop's cycle 6, whose path crossed the die in one cycle, using the one cycle of margin
under the 8-cycle limit (commits 23e3e57 and c199278): the response is now valid in cycle 8.
After the sixth routed pass the arbiter's room check was corrected (2733c6c), because a
one-bank store stream missed the stated rate (design review T8). Each figure names the commit
and the run that gave it. The base column's layout figures come from the eighth routed pass:
base placed with the tag captures held and the port buffers at their pins (6d0d8be), its ECO run
in stages (25ead7b), and its whole sign-off with `--record` at 437bfea (runs record ECO in stages
on the eighth routed pass). The final column's come from the seventh pass's whole sign-off at
fb68fb9 (ECO of c14dc6e; runs record Seventh routed pass with the decode flags held in the
strip). runs/signoff.csv holds both. The runs are recorded in runs/ (the table in runs/runs.rst
and one record per run).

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
| Setup at global route after its repair | within about 5% of the period (0.365 ns) | -0.391 ns, 448 endpoints (missed) | -1.587 ns, 1,727 endpoints (missed) | base: eighth pass at 6d0d8be; final: seventh pass at 419312f |
| Router violations, sign-off | 0 | 156 rule faults and 80 shorts at bank 3's north-west corner, 2 elsewhere (missed) | 1 short (missed) | whole sign-off: base at 437bfea (eighth pass), final at fb68fb9 (seventh pass) |
| Kit DRC deck, LVS shorts | 0 | 16, 18, all at the same corner (missed) | 0, 1 (missed) | same runs |
| Antenna nets | 0 | 0 | 12 (missed) | same runs |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | +0.002 ns (met; -0.172 ns on the seventh pass) | -1.463 ns, 1,192 endpoints (missed) | same runs |
| Routed hold, worst corner, sign-off | WNS at least 0 | met (+0.014 ns) | met (+0.035 ns) | same runs |
| Slew and capacitance | Liberty and SDC limits | none over (met) | 0 slew and 6 capacitance pins over (missed) | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | 1 pin, 181 ps, behind a slot clock gate (missed) | 6 pins, 282 ps (missed) | same runs |
| Utilization over the L after routing | about 51% (base), at most 55% (final) | 53.4% (inside the own check's 46 to 55%, above the plan's 51%) | 58.1% (missed) | `scripts/check_floorplan.py` on the 6_final.odb of base's eighth pass and final's seventh |
| Static IR drop per rail | at most 3% | 0.11% (1.29 mV, VDD) | 0.07% (0.88 mV, VDD) | whole sign-off: base at 437bfea, final at fb68fb9 |
| Power, `test=workload` at typ_1p20V_25C | none | 66.4 mW | 77.7 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,623 flops | pass, 6,113 flops | `make scan-sim STAGE=final`: base eighth pass, final seventh |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles | pass, 1,000 cycles | `make four-state STAGE=final`: base eighth pass, final seventh |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | whole sign-off: base at 437bfea, final at fb68fb9 |
| Whole sign-off | SIGNOFF PASS | FAIL: 25 passed; routing, drc, lvs (bank 3's corner) and clocks (one pin) failed | FAIL: 23 passed; drc failed only on a pending row that no longer applied, routing, antenna, lvs, slack, clocks and electrical open | whole sign-off: base at 437bfea, final at fb68fb9 |

The final revision's `[frozen]` check (pins, pin order and outline against the routed base)
passes in its run. Both runs passed the bench, coverage, mutants, equivalence, gate-level
simulation, crossings, IR drop and power.

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (twelve runs, all
passing on both revisions), coverage and mutants in CI, the constraints by mode, the flow from
synthesis through the staged timing ECO to GDS (`make final`) with its floorplan check and early
sign-off in CI, the hand-off views of both revisions (`make views`; base from the eighth pass,
final from the seventh), routed databases, GDS and whole sign-off runs of both revisions, and the
scan shift simulation and the four-state check on both final netlists. On routed base (eighth
pass) setup, hold, slew, capacitance, antenna, IR drop, power and every check of function and
logic pass; routing, DRC and LVS fail at one corner and the clock check at one pin.

Changed in the eighth routed pass (runs records Eighth routed pass with the port buffers at their
pins, and ECO in stages on the eighth routed pass):

- The tag capture flops are held at their macros' pin edges through global placement (0843a24,
  design review C14), and every port buffer is moved onto its pin after global placement
  (6d0d8be, C15). Base after the tree had no failing endpoint (12 register families on the
  seventh pass), -0.391 ns at global route and -0.754 ns routed before the ECO (-1.784 ns).
  Sign-off found no fault at a port pin.
- The ECO runs as three stages, each a make target with a saved database: the timing rounds
  (`flow/eco.tcl`), the antenna diodes (`flow/eco_antenna.tcl`) and the closing rounds with fill
  (`flow/eco_closing.tcl`). In the session of the timing rounds the antenna repair had taken
  some 900 nets without a diode off their wires and routed them again round bank 3's corner, 1.6
  to 2.5 mm longer (setup -0.148 to -2.838 ns, hold -1.292 ns, C7); in its own stage it changes
  no other net, and every net gets its global route from before the repair back. The diodes
  took 299 nets to 0 with setup unchanged.
- A closing round delays the clock of a register that still misses setup where its outputs and
  inputs have slack to spare (one `sg13g2_dlygate4sd1_1` per leaf clock net): eight registers of
  the snoop's cycle-6 decode, which missed by up to 0.147 ns on the syndrome paths from bank 0.
  The capacitance violators are read from the violator list as well (four pins, where the plain
  report named one a round). The ECO's cleanup of the router's last violations is off
  (dfe4d9f).
- Base's sign-off at 437bfea: setup +0.002 ns and hold +0.014 ns, the first routed base with
  setup met; 25 checks pass. views/base hold this build's views.
- The final revision with the tag captures held and the port buffers moved read -2.894 ns at
  global route (dfe4d9f; -1.587 ns on the seventh pass). Routed with this flow (3 router
  violations, 47 minutes) it read -4.343 ns before the ECO and -1.172 ns before the staged
  ECO's third closing round, with the clocks of 40 to 43 leaf nets a round delayed; that run
  had not finished and has no sign-off, so its figures above remain the seventh pass's.

Open, each listed with its figure in signoff/pending:

- Routing, DRC and LVS on base: the detailed router leaves a cluster north-west of bank 3's data
  macro (126 lines of its report after routing, 328 after the ECO's routes), where the spine's
  transit turns over the macro's pin edge on Metal5 and the cells of the combining buffer's
  group 2 and the snoop's merge crowd the Metal2 tracks. Sign-off finds 156 rule faults and 80
  shorts there, 16 faults of the kit's deck and 18 LVS shorts, and two Metal2 shorts to VSS at
  (401, 367) um. The router's count was still falling in its last passes (484, 222 and 126
  after passes 9 to 11), and each of the ECO's routes ends after five passes (C1).
- Clock slew on base: 181 ps at typ_1p20V_25C against 150 at one register behind a slot clock
  gate (`u_buffer.g_group[1].g_slot[0].data_q[45]`): its leaf buffer drives six registers on
  both sides of bank 2's check macro over 985 um of wire, and the ECO's leaf-buffer step looks
  only at nets that also drive branch buffers (C6).
- The final revision after the ECO of c14dc6e (seventh pass): setup -1.463 ns (1,192 endpoints;
  the allocation path of set-pressure cleaning, the snoop's line register and the tag write), 1
  short (routing and LVS), 12 antenna nets, 6 capacitance pins, 6 clock slew pins at 282 ps and
  a port skew of 1.232 ns in shift against 1.2. It was routed outside the rule of global route
  within 5% of the period, after three attempts at global route, so that it has current views
  and a sign-off.
- The final revision's timing: the allocation and response path of set-pressure cleaning runs 25
  to 30 levels of logic from the tag compare to `u_entries` and the ports' response registers,
  up to 1.5 mm apart, and the snoop's decode paths that base meets by tens of picoseconds miss
  by up to 1.6 ns after the tree on final's denser placement. Three placement changes (decode
  flags held, tag captures held, port buffers at their pins) have not closed it; a registered
  stage in the cleaning path, which the Requirements allow after freeze with a report, is the
  next step.
- Utilization after routing: 53.4% on base (own check's band 46 to 55%, plan 51%) and 58.1% on
  final against 55%.
- Run time: each route of the ECO works on the router's cluster at bank 3's corner again (15 to
  25 minutes a route on the eighth pass). Base's eighth pass took 32 minutes from synthesis to
  global route, 1 h 29 min of detailed routing, 55, 45 and 47 minutes for the ECO's three
  stages and 26 minutes of sign-off, at seven or eight threads: about five hours for base
  alone from an empty build folder.
- The mutant survivors: an inverted clear-toggle register in the ring bridge, which
  `make formal` proves equivalent to the RTL (both revisions), the response code of an idle
  update port (base), and the order in which blocked ports are visited for a clean request
  (final). The Interface document states that the last two are free.

The design is not signed off, and release 1.0 has not been made. The figures come from the
commits and runs named in the table; the README describes the repository at the commit that
contains it.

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
