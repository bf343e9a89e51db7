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

The RTL was frozen at commit f8fa89c. After the third routed pass one register stage was added
to the snoop's cycle 6, whose path crossed the die in one cycle, using the one cycle of margin
under the 8-cycle limit (commits 23e3e57 and c199278): the response is now valid in cycle 8.
After the sixth routed pass the arbiter's room check was corrected (2733c6c), because a
one-bank store stream missed the stated rate (design review T8). After the eighth routed pass
the RTL of both revisions was mended for five defects that verification from the ports found
(design review V1 to V5, commits 769c33f to f43c457). The bench, coverage, mutant and
placement rows below come from CI at a084cdc on the mended RTL. Each figure names the commit
and the run that gave it. The layout and sign-off figures of both columns come from the mended
RTL, built by `make signoff` from a clean clone of f43c457 with an empty build folder (runs
record Layout of the mended RTL). Base then went through the ECO's chain and sizing stages by
`make final` in that build folder, and its whole sign-off with `--record` at fe259c3 ends in
SIGNOFF PASS. Final's repair stage was run again whole by `make eco` at 7ff8a90 in the same
build folder. Its chain and sizing stages were not run to their end, and its final report, GDS
and views were made from the repair stage's database by the flow's own targets. Its whole
sign-off with `--record` at cbb0070 fails on setup and on two slew pins. runs/signoff.csv holds
base's rows from fe259c3 and final's from cbb0070. The runs are recorded in runs/ (the table in
runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 1,000 (994 before 2733c6c) | 1,000 | CI at a084cdc, both revisions |
| Update throughput, one-bank store stream of ports 0 to 2, `test=ordering` | at least 750 beats per kcycle | 1,000 without snoops, 750 with a hit every four cycles (666 and 500 before 2733c6c) | 1,000, 750 | same runs |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | as the update throughput |
| Uncontended snoop latency | at most 8 cycles | 8 | 8 | as the update throughput |
| Lines and branches covered by the bench | at least 90% each | 99.7%, 99.1% | 99.8%, 99.2% | CI at a084cdc, both revisions |
| Mutants caught, all modules | at least 85% of 30 | 97% (29 of 30) | 93% (28 of 30) | CI at a084cdc, both revisions |
| Mutants caught, control logic | at least 70% of 20 | 100% (20 of 20) | 100% (20 of 20) | same runs |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 51.4% (50.9% at 0355548) | 54.8% (54.1% at 0355548) | CI floorplan check at a084cdc |
| Setup at global route after its repair | within about 5% of the period (0.365 ns) | -1.096 ns (missed; -0.391 ns on the eighth pass) | -2.340 ns (missed; -2.894 ns on the eighth pass) | layout of the mended RTL at f43c457, both revisions |
| Router violations, sign-off | 0 | 0 (met; 764 by the flow before the repair stage) | 0 (met; 598 by the flow before the repair stage) | base: whole sign-off at fe259c3 (after the chain and sizing stages); final: whole sign-off at cbb0070 (after the repair stage) |
| Kit DRC deck, LVS shorts | 0 | 0, 0 (met) | 0, 0 (met) | same runs |
| Antenna nets | 0 | 0 | 0 | same runs |
| Routed setup at slow_1p08V_125C, sign-off | WNS at least 0 | +0.010 ns (met; -0.193 ns at daebe9e after the chain stage's first form, -0.336 ns at 9f5ff1b after the repair stage) | -1.576 ns, 880 endpoints (missed; -0.943 ns on the eighth pass) | same runs |
| Routed hold, worst corner, sign-off | WNS at least 0 | met (+0.051 ns at fast_1p32V_m40C) | met (+0.032 ns at fast_1p32V_m40C; -0.107 ns on the eighth pass) | same runs |
| Slew and capacitance | Liberty and SDC limits | none over (met) | 2 pins over (missed): 3.608 ns and 3.052 ns against 2.507 at slow_1p08V_125C, the inputs of two of the ECO's load buffers | same runs |
| Clock slew at typ_1p20V_25C | 150 ps | none over (met; worst 139.8 ps) | none over (met; worst 101.3 ps) | same runs |
| Clock arrival at the port registers, every mode and corner | within 0.5 ns (func) and 1.2 ns (shift) of their mean, as sign-off reads it | 0.379 ns in func and 0.796 ns in shift at slow_1p08V_125C (met) | 0.369 ns and 1.068 ns (met) | same runs |
| Utilization over the L after routing | about 51% (base), at most 55% (final) | 54.4% (inside the own check's 46 to 55%, above the plan's 51%) | 59.3% (missed; 58.3% on the eighth pass) | `scripts/check_floorplan.py` on the 6_final.odb of the databases of the sign-off rows |
| Static IR drop per rail | at most 3% | 0.12% (1.43 mV, VDD) | 0.18% (2.12 mV, VDD) | base: whole sign-off at fe259c3; final: at cbb0070 |
| Power, `test=workload` at typ_1p20V_25C | none | 68.0 mW | 83.7 mW | same runs |
| Scan shift through all eight chains, final netlist | every chain | pass, 5,635 flops | pass, 6,125 flops | `make scan-sim STAGE=final` on the databases of the sign-off rows |
| Four-state run, no unknown control output after reset | none unknown | pass, 1,000 cycles | pass, 1,000 cycles | `make four-state STAGE=final`, same databases |
| Die area, the frozen outline (locked goal) | at most 3,686,400 um2 | 3,686,400 um2 | same | base: whole sign-off at fe259c3; final: at cbb0070 |
| Whole sign-off | SIGNOFF PASS | PASS: 30 passed | FAIL: 28 passed; slack open (setup); electrical failed (two slew pins); clocks failed only because the pending row for final's clock slew had nothing left to hold, and the row is removed | base: at fe259c3; final: at cbb0070 (both mended RTL) |

The final revision's `[frozen]` check (pins, pin order and outline against the routed base)
passed in its run at cbb0070. Both sign-off runs passed the bench, coverage, mutants,
equivalence, gate-level simulation, crossings, routing, DRC, LVS, antenna, hold, IR drop and
power.

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (twelve runs, all
passing on both revisions), coverage and mutants in CI, the constraints by mode, the flow from
synthesis through the staged timing ECO to GDS (`make final`) with its floorplan check and
early sign-off in CI, the hand-off views of both revisions from the mended RTL (`make views`;
base's after the ECO's sizing stage, a6f2266; final's after the repair stage, cbb0070),
routed databases, GDS and whole sign-off runs of both revisions of the mended RTL, the scan
shift simulation and the four-state check on both final netlists, and the ring bridge's own
testbench (`make bridge-test`). Base of the mended RTL signs off: SIGNOFF PASS at fe259c3,
after the ECO's chain and sizing stages. On routed final of the mended RTL (after the repair
stage, sign-off at cbb0070) routing, DRC, LVS, antenna, hold, clock slew, the port registers'
clock arrival, IR and power pass, and setup and two slew pins remain.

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
  setup met; 25 checks pass.
- The final revision with the tag captures held and the port buffers moved read -2.894 ns at
  global route (dfe4d9f; -1.587 ns on the seventh pass). Routed with this flow (3 router
  violations, 47 minutes) it read -4.343 ns before the ECO and -1.172 ns before the staged
  ECO's third closing round, with the clocks of 40 to 43 leaf nets a round delayed; that run
  had not finished; the closing rounds were run again at 08df1e2 and ended at -1.037 ns, and
  its repair stage followed (below).

Changed by the ECO's repair stage (runs record Repair stage on the eighth routed pass):

- A fourth ECO stage (`flow/eco_repair.tcl`, 08df1e2 to cbecb79) gives every register clock pin
  over 0.20 ns at slow a leaf buffer, and routes the nets of the router's last violations again:
  new global routes for nets with more than 0.5 ns of setup slack, the old ones widened by three
  gcells for the rest, and with at most 20 violations left the nets crossing them too; each
  repair is followed by a closing round. On the eighth pass it took bank 3's corner from 328
  report lines to 0, and sign-off then found no routing, DRC or LVS fault and no clock slew pin
  (design review C1, C6). The new routes cost up to 3.8 ns of setup at first; the closing
  rounds' clock delays took it back, now with a tree buffer behind each delay cell, the hold
  slack read at the data pins rather than the scan data pin, and clock gates delayed as well.
- Base's whole sign-off at 0b5a01b: setup +0.034 ns and hold met, routing, DRC, LVS, antenna,
  slew, capacitance and clock slew pass; the one failure was the port registers' clock arrival
  in shift (1.297 ns against 1.2 at 5 port registers), which the closing rounds' clock delays
  caused (design review C16).
- The closing rounds now delay a clock only where every register behind it stays inside
  sign-off's bar on the mean clock arrival (0.5 ns on a functional port path, 1.2 ns otherwise,
  less 0.1 ns), and first take a register already over its bar off the nearest delay above it
  (5e60037, 1fc88a1, cd0bd12; since 6add524 a clock gate whose enable comes from a port is held
  to the bar itself, and the registers behind it no longer are, which had held back 60 of the
  snoop's line register on final). A sixth run of the stage took the five slot registers off their
  own delays with setup and hold unchanged, and base's whole sign-off at 47461a9 ended in
  SIGNOFF PASS: setup +0.034 ns, hold +0.032 ns, port registers' arrival 1.054 ns in shift.
- Base's database was made in six runs of the stage, each from the last one's database with its
  make stamps set by hand, as the closing rounds' choice of clock delays was corrected between
  them. A whole run in one go, from the closing rounds' database with the code of fc0f5f3, was
  stopped after its fourth round: a clock delay cell that its second closing round put in the
  spine's crowded column north of bank 3's data macro left 10 Metal2 violations that three
  route repairs did not clear (setup -1.026 ns). A make from an empty build therefore does not
  yet reproduce base's signed-off database.
- Final's repair stage, in one run (code of 5e60037, four rounds) from its closing rounds'
  database: 655 report lines of the router to 0, setup -1.037 to -0.944 ns at the ECO's
  extraction. Its whole sign-off at 47461a9: routing, DRC, LVS, antenna, electrical and IR pass,
  and the port registers' arrival too (1.071 ns in shift); setup -0.943 ns (574 endpoints),
  hold -0.107 ns (2 endpoints, the ring bridge's `inject_data_mask[34]` to bank 0's
  `A_DIN[34]`) and one clock slew pin (158.1 ps) remain.

Changed since 47461a9 (runs record Whole runs of the repair stage, and final's last misses):

- A whole run of the repair stage from base's closing-rounds database, as a make from an empty
  build runs it, stalls where an ECO round leaves a few Metal2 violations in the spine's columns
  north of bank 3 (design review C17). The closing rounds' clock cells are now kept out of the
  spine's lanes (a2d15e8), a cell that the stage added near a small cluster of violations is
  moved 15 um off it (c4ab6f9), and a violation that a route repair left where it was moves the
  cell under it as well (79be170; only violations on Metal1 and Metal2 move cells since 4893337). The runs with the first two changes stalled at 4 and at 1
  violation; the last change moved the gate under that one violation when run by hand on its
  database. A run of the stage from there (a second part) cleared that short, and then kept 3
  faults between nets on Metal4 and Metal5 at (1160, 785) um through two route repairs on new
  global routes (setup -0.357 ns); it had not ended at this commit.
- Final's one hold miss at sign-off (bank 0's `A_DIN[34]`) was left because the ECO's
  remaining-miss delay cells skipped macro pins; they now take a macro's input (367978d). Its
  one clock slew pin went over after the repair stage's leaf-buffer check, when the closing
  rounds changed its net; the stage now checks again whenever a round changes nothing
  (6f50e96). With both, final of the mended RTL passes hold (+0.032 ns) and clock slew (101.3
  ps) at cbb0070.
- A release build of both revisions (`make signoff` from a clean clone of c4ab6f9 with an empty
  build folder) was started and did not end. It is superseded by the layout of the mended RTL
  below, and release 1.0 has not been made.

Changed since ca750c4 (design review V1 to V5):

- An allocation whose set has all four ways lost is answered CANCELLED without a count, in
  both revisions, where it waited for ever and stopped its port (769c33f). A store's age touch
  is no longer lost when an allocation touches the ages in the same cycle (658f2cf, final).
  The scrubber leaves a doubleword whose poison mark reads set alone (0d479e9). An injection
  arm is sent only once the core side has loaded its masks, and again after a reset that the
  ring side sees late (0938f50). Each mend has a test that fails on the RTL before it: four
  in the bench (`test=full_set`, `test=scrub`, `test=reset_crossing`) and `make bridge-test`,
  a testbench of the ring bridge alone with a delay on one crossing path, in CI.
- The first form of the age fix placed the final revision at 55.1% of the L, over the floorplan
  check's 55%. The ages are now touched in place (4798348) and the ring bridge shares its
  settings compare (f43c457): 54.8% for final and 51.4% for base after placement (release
  build at f43c457, runs record Layout of the mended RTL).
- The bench also holds every CLEAN request whose start is known from the ports to the
  Interface's bound (6f3158b; 83 checked, largest 10 cycles).
- The Interface document and the integration notes give the new outcomes, the bound on a
  CLEAN request's cycle, the quiet ring edges after `ring_rst_n`, and ten rules that were
  missing for verification from the ports.
- Both revisions of the mended RTL were built by `make signoff` from a clean clone of f43c457
  with an empty build folder (runs record Layout of the mended RTL). Base went through the
  ECO's repair stage in one run of twelve rounds, which took bank 3's corner from 764 router
  violations to 0 and setup from -0.725 to -0.337 ns (sign-off at 9f5ff1b: -0.336 ns, 124
  endpoints, nearly all the entry manager's valid flops). Final's repair stage was stopped in
  its fifth round and run again whole by `make eco` at 7ff8a90: 598 router violations to 0,
  setup -2.497 ns after its first route repair and -1.576 ns (850 endpoints) after its twelve
  rounds.
- A fifth ECO stage (`flow/eco_chains.tcl`) shortens the stages on the failing paths that the
  closing rounds' sizing cannot. Its first form (802144a) removed the `rebuffer*` cells that a
  buffer drives alone, and left base at -0.193 ns (19 endpoints, sign-off at daebe9e). Its
  second form (a26ffba) removes every placement, fanout and repair buffer driven alone by a
  buffer, gives a long wire a buffer half way along its global route together with its far
  loads, and lets its closing rounds delay a register clock with 0.45 ns of output slack. On
  base it took setup from -0.337 to -0.096 ns (one endpoint) in four rounds, with no router
  violation.
- A sixth ECO stage (`flow/eco_sizing.tcl`, 9235506) gives each buffer on the failing paths
  slower than 0.25 ns the next size, port buffers included, which the closing rounds hold, and
  each gate there as slow at its largest size a buffer beside it. On base it resized two buffers
  and buffered one gate: +0.010 ns. Base's whole sign-off at fe259c3 ends in SIGNOFF PASS.
  Both stages ran by `make final` in the clean clone's build folder, from the repair stage's
  result of the day before; no make from an empty build folder has run the whole ECO in one go.
- Final's chain and sizing stages were not run to their end. Its final report, GDS and views
  come from the repair stage's database by the flow's own targets (do-6_final.sdc, do-6_report,
  do-gds, then `make handoff`). A run of the two stages on a copy of final's build folder, not
  by make, had reached -1.138 ns (765 endpoints) before the chain stage's third closing round,
  from -1.576 ns, when this README was written, and was not finished.

Open, each listed with its figure in signoff/pending:

- Final's timing. At sign-off (cbb0070) setup is -1.576 ns with 880 failing endpoints: the
  entry manager's valid flops (about 230) and set-pressure cleaning's allocation
  (`u_entries.releasing`, `clean_way`, `clean_pending`, about 420), fed from the ports' heads
  and the tag captures, the ports' responses (40), and the snoop's line register behind the
  SEC-DED decode (`u_snoop.line_data`, 31). The ECO's chain and sizing stages, which closed
  base, have not run to their end on final. Three placement changes (decode flags held, tag
  captures held, port buffers at their pins) and the ECO's closing rounds have not closed it.
  The cycle between the line register and the response register holds no logic: registering
  the syndromes and the raw data at the end of cycle 6 and taking the syndrome decode,
  correction and merge into cycle 7 would keep the 8-cycle response and move about 3.8 ns of
  the decode's worst path (read from sign-off's report of that path at 47461a9) into the empty
  cycle. It is an RTL change of both revisions, not made.
- Final's two slew pins at sign-off (cbb0070): the inputs of two buffers that the ECO put
  beside macro loads, at 3.608 and 3.052 ns against 2.507 at slow_1p08V_125C.
- Utilization after routing: 54.4% on base of the mended RTL (own check's band 46 to 55%, plan
  51%; 53.6% on the eighth pass) and 59.3% on final against 55% (58.3% on the eighth pass).
  Final's cells take 54.8% of the L already at placement, and the tree, the route and the ECO
  add 4.5%; a trial of the resizer's power recovery on the eighth pass saved 0.5% of the cell
  area at a large cost in slack and was not taken.
- Reproducing signed-off base with one make from an empty build folder. Every stage that base's
  database went through is a make target, but the chain and sizing stages ran a day after the
  rest, in the same build folder, and no make has yet run the whole flow in one go.
- Run time: on the mended RTL, base took 1 h 44 min from synthesis to the end of detailed
  routing with two flows of seven threads side by side, about 3 h 15 min for the ECO's first
  three stages (with the closing rounds started again after the build's stop), 2 h 15 min for
  the repair stage, 71 minutes for the chain stage and 16 for the sizing stage at four threads,
  8 for the final report, GDS and views, and 30 for sign-off: about nine and a half hours from
  an empty build folder, not measured as one run.
- The mutant survivors at a084cdc: an inverted clear-toggle register in the ring bridge, which
  `make formal` proves equivalent to the RTL (both revisions, run on the mended RTL), and the
  order in which blocked ports are visited for a clean request (final), which the Interface
  document states is free.

Base of the mended RTL is signed off: SIGNOFF PASS at fe259c3. Final is not signed off (setup
and two slew pins at cbb0070), and release 1.0 has not been made. The figures come from the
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
