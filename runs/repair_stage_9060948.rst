Repair stage on the eighth routed pass
======================================

The eighth pass's base after the staged ECO of 25ead7b (runs record ECO in stages on the eighth
routed pass) met setup and hold at sign-off, but failed routing, DRC and LVS at the north-west
corner of bank 3's data macro and the clock check at one register. This record covers the trials
on that database and the fourth ECO stage (``flow/eco_repair.tcl``) that came out of them.

The corner
----------

The router's last report after the closing rounds (``eco_route_drc_closing_2.rpt``) had 328
lines: 288 shorts and 40 spacing faults, all but two at x 1,040 to 1,160 um and y 640 to 720 um,
on Metal2 (among the cells at the top of the spine), Metal3 and Metal4, and on Metal5 at y 660 to
667 um, just below the top edge of bank 3's data macro (666.46 um). The 95 nets named there run
from the decoder strip above bank 3 (x 1,180 to 1,800 um) down the spine, most of them placement
buffers of the syndrome and merge logic, and bank 3's ``A_DIN`` nets. The global router's
congestion report of the last closing route names gcells of the strip above the corner with a
capacity of 0 (y 734 to 820 um); the TopMetal1 straps at x 1,080 and 1,104 um take a via stack
from Metal1 to TopMetal1 in every row; the cells fill 97% of the rows at the lanes' north-east
end. The corner has no room for these nets on the routes that timing wants.

Trials on the routed database
-----------------------------

Each trial took the wires off the nets named in the report (78 of the 95 were found by name in
these trials, 95 by the flow's parser later), routed them with 20 passes of the detailed router
and timed the result on extracted wires. The scripts ran outside the flow and are not kept;
what they showed is in the stage.

.. list-table:: Route trials on the eighth pass's ECO database, 78 nets
   :header-rows: 1

   * - Global routes of the nets
     - Violations by pass
     - Setup after
   * - old guides
     - 426 after pass 1 (stopped); 164 flat in six passes in the trial of the last session
     - -
   * - all new (global route again)
     - 3,509, 196, 137, 23, 2, 0
     - -3.980 ns, 423 endpoints, 25 slew or capacitance pins
   * - all new, with the 891 nets whose guides cross the corner
     - 10,647, 1,087, 989, 317, 268, 207, 179, 160, 156 (stopped)
     - -
   * - old guides widened by one gcell (7.2 um) and copied to the layers beside
     - 2,206, 393, 291, 268, 254, 251 (stopped)
     - -
   * - old guides widened by three gcells
     - 2,687, 310, 228, 192, 188, 177, 172, 158, 158 (stopped)
     - -
   * - new for the 26 nets with over 1 ns of setup slack at their driver, others widened by one
     - 2,398, 193, 154, 143, 132, 126, 125, 123 (stopped)
     - -
   * - new for the 43 nets with over 0.5 ns, others widened by three
     - 3,119, 185, 120, 71, 10, 0
     - -3.096 ns, 167 endpoints, 14 pins
   * - new for the 63 nets with over 0.3 ns, others widened by three
     - 3,109, 177, 131, 43, 2, 0
     - -3.301 ns, 264 endpoints, 22 pins
   * - then the 11 of the 0.5 ns trial's new routes whose drivers had failing paths back on
       widened old guides
     - 493, 91, 105, 97 (stopped)
     - -
   * - new where the slack exceeds 0.3 ns plus 0.25 ns for each unit by which the new guides'
       area exceeds the old (47 nets)
     - 3,521, 306, 232, 144, 119, 96 (stopped)
     - -

New global routes came out two to nine times the size of the old (guide area), since the corner's
gcells have no capacity left: ``net28447`` (a placement ``sg13g2_buf_1`` in the strip driving a
NAND in the spine) grew from about 150 um to 1.9 mm and 0.57 pF, 2.3 ns behind its driver. Nets
kept near their old routes met the same neighbours again; only when about half of the nets left
the corner did the router clear it.

The clock pin
-------------

The own clock slew check read 181.0 ps at typ_1p20V_25C on the sign-off's parasitics at
``u_buffer.g_group[1].g_slot[0].data_q[45]``, as sign-off did, and 249.5 ps at slow_1p08V_125C
on the ECO's extraction. The worst register clock pins read 1.38 to 1.62 times their typical
slew at slow. The tree's own buffer inputs read up to 492 ps at typ (the capture tree's leaf
buffers), which sign-off's clock check, which reads register clock pins, does not count.

The repair stage
----------------

The stage (08df1e2, corrected in 4f35fd6, df2261a and 9060948) starts from the closing rounds'
database, gives each register clock pin over 0.20 ns at slow a leaf buffer with its loads within
30 um, and then repairs the route and closes timing in rounds, with new global routes for nets
with more than 0.5 ns of slack and widened old ones for the rest. Its database on this build was
made in five runs, each started by hand from the last one's database with the stamps set by
hand: the first from the closing rounds' database (code of 08df1e2, two rounds), the second from
the first's result (code of 9060948, two rounds, then ended in its third closing round when the
cause of its left registers was found), the third from the second's database saved at the start
of that round (code of 56528ca, four rounds), the fourth from the third's result (code of
0ab7081, ended in its third round) and the fifth from the fourth's database saved at the start
of that round (code of cbecb79). The second to fifth runs each changed only how the closing
rounds choose a clock delay. A whole run from an empty build does all rounds in one run of the
stage with the code of cbecb79; that has not been run.

First run (two rounds):

- One leaf buffer (the slot clock's far register and its diode).
- Route repair 1: 95 nets, 53 on new global routes, 0 violations. Setup -3.813 ns (402
  endpoints), 27 slew or capacitance pins, hold +0.016 ns.
- Closing round: 40 clock nets delayed, 9 drive and 5 load buffers, 16 slow wires buffered;
  its route left 2 violations. Setup -0.692 ns (91 endpoints).
- Route repair 2 rerouted the two nets of those violations on new global routes and left the
  same two: Metal2 shorts between ``net28048`` and ``_34876_`` at (910, 543) and (910, 547) um,
  two vertical wires that cross at the foot of row 3's lanes.
- Closing round: setup -0.421 ns (42 endpoints), hold +0.019 ns, slew, capacitance and antenna
  clear, 2 violations.

Three faults of the stage's first code showed in this run and its restarts: the clock slew read
by ``get_property`` is in ns, so the first start read every pin over the limit and gave 250
registers a leaf buffer before it was stopped; the closing rounds' delay cells drove their
registers themselves and left 30 register clock pins over 0.2 ns at slow (up to 457 ps), so a
delay cell now drives a tree buffer; and a list of pin names with escaped brackets found no pin,
so the leaf buffers for those 30 pins were at first not inserted (RSZ-3015).

Second run (code of 9060948):

- 17 leaf buffers for the pins behind the first run's delay cells.
- Route repair 1: the 2 named nets and the 22 nets whose global routes cross the two faults on
  Metal2, 20 of them on new global routes: 0 violations. Setup -0.319 ns (26 endpoints), hold
  -0.211 ns (3).
- Closing round: 5 clock nets delayed, 19 failing registers without the slack to be delayed;
  route 0 violations. Setup -0.402 ns (35 endpoints), hold +0.021 ns.
- Closing round: 6 clock nets delayed, 27 registers left; route 0 violations. Setup -0.346 ns
  (21 endpoints), hold +0.021 ns, no slew or capacitance pin. The run was ended here: 18 of the
  21 failing registers had been left undelayed because of their scan data pin's hold slack
  (0.06 to 0.13 ns, with 6 ns of setup slack on the scan path), while their data pins had 0.23
  to 0.60 ns. The closing rounds now read hold at the inputs other than the clock, scan data and
  reset pins (56528ca).

Third run (code of 56528ca), from the second run's database at -0.346 ns:

- Closing round: 14 clock nets delayed, 1 register left, 16 hold misses given a delay cell at
  their pin; route 0 violations. Setup -0.286 ns (13 endpoints).
- Closing round: 9 clock nets delayed, 2 left. Setup -0.252 ns (3 endpoints).
- Two closing rounds with nothing to delay. After the stage: setup -0.247 ns (3 endpoints),
  hold +0.052 ns, no slew, capacitance or antenna fault, no router violation (ECO's
  extraction).

The three endpoints left are the enables of two slot clock gates
(``u_buffer.g_group[2].g_slot[1].u_gate.cell/GATE`` -0.29 ns and ``g_group[1].g_slot[1]``
-0.25 ns before the last rounds) and ``u_snoop.line_data[48]``. The gate paths run from
``u_data.captured_data[133]`` through ``net33286``, which the first repair put on a new global
route (guides 4.1 times the old, 0.722 ns of slack before): its drive buffer from the first
closing round drives 0.667 pF, 1.4 ns into the XNOR behind it. A clock gate's enable is not a
register that the closing rounds delay.

On this database make final, make views (views/base of 30faa0e), the scan shift simulation (8
chains, PASS), the four-state run (PASS) and the own utilization check (53.6% over the L, in
the band of 46 to 55%) ran.

Whole sign-off of base with ``--record`` at 30faa0e on the third run's database (``signoff run
signoff/mirror_buffer.toml -D variant=base -j 8 --record``): SIGNOFF FAIL, 24 checks passed.
Slack failed on setup at slow_1p08V_125C, -0.247 ns (3 of 11,947 endpoints,
``u_data.captured_data[133]`` to ``u_buffer.g_group[2].g_slot[1].u_gate.cell/GATE``); hold
+0.028 ns. Routing, DRC, LVS and clocks failed only because their pending rows no longer had
anything to cover on base: their own items passed, the router's rules and shorts, the kit's
deck (density not checked, as before), the layout against the netlist, and the clock slew at
typ. Electrical, antenna, IR drop and power (66.78 mW) passed; cell area 895,290 um2, wire
5.29 m. The rows are now narrowed to the final revision.

Fourth run (code of 0ab7081, clock gates delayed like registers), from the third's result:

- Closing round: the clocks of both slot gates delayed (0.52 ns of output slack behind them,
  0.11 and 0.12 ns of hold), 49 hold misses given a delay cell at their pin. Setup -0.164 ns
  (1 endpoint), then -0.105 ns after a round with nothing to delay: ``u_snoop.line_data[48]``
  was left with 0.19 ns of hold at its data pin against the 0.2 ns asked. The run was ended in
  its third round, and a delayed register now needs 0.17 ns (cbecb79), a little over the delay
  cell's 0.106 ns at fast and its buffer's.

Fifth run (code of cbecb79), from the fourth's database at the start of its third round:

- Closing round: ``u_snoop.line_data[48]`` delayed, one hold miss given a delay cell; route 0
  violations. Setup +0.024 ns, hold +0.047 ns, no slew, capacitance or antenna fault, no router
  violation (ECO's extraction).

On this database make final, make views (views/base of 0b5a01b), the scan shift simulation (8
chains, PASS), the four-state run (PASS) and the own utilization check (53.6% over the L) ran.

Whole sign-off of base with ``--record`` at 0b5a01b on the fifth run's database: SIGNOFF FAIL,
28 checks passed. Setup +0.034 ns at slow_1p08V_125C, hold +0.033 ns at fast_1p32V_m40C;
routing, DRC (density not checked), LVS, antenna, electrical and clock slew pass; IR drop 1.29 mV
(0.11%), power 66.84 mW, cell area 896,735 um2, wire 5.29 m. The one failure is in clocks: the
port registers' clock arrival in shift at slow_1p08V_125C spreads 1.2965 ns against 1.2 (5 of
5,148 port registers; ``u_buffer.g_group[1].g_slot[1].data_q[45]`` at 4.218 ns against a mean
of 2.922 ns). That register sits behind a slot clock gate whose clock the fourth run delayed
and has its own delay from the first runs: the closing rounds' clock delays do not look at the
port registers' arrival. runs/signoff.csv holds this run's figures.

The arrival bar
---------------

The closing rounds now delay a clock only where every register behind it stays inside
sign-off's bar on the mean clock arrival, less 0.1 ns, with 0.35 ns taken for the delay and its
buffer at slow (5e60037): 0.5 ns for a register on a functional port path, 1.2 ns for any other.
A round first takes a register that already arrives later than its bar off the nearest
closing-round delay above it, removes what is left without a load, and routes and extracts the
changed nets again (1fc88a1, cd0bd12). On the fifth run's database the own reading found the
same five slot registers that sign-off found, and no other.

Whole stage in one run (code of fc0f5f3, up to twelve rounds), from the closing rounds'
database in a copy of the build, stopped after its fourth round:

- Route repair 1: 95 nets, 53 on new global routes, 0 violations; setup -3.895 ns (407
  endpoints).
- Closing round 1: 0 violations; setup -0.761 ns (135 endpoints).
- Closing round 2 left 10 violations, all but two of them Metal2 shorts and spacing faults
  between ``eco_skew_net38755`` (a clock delay cell at (1087.2, 699.3) um and its tree buffer at
  (1093.4, 699.3) um, for two ``u_snoop.held_data`` registers 48 um apart) and the vertical
  nets that cross the spine there. Route repairs 3 and 4 put 36 and 14 nets on new global
  routes and left the same 10; setup went to -1.389 and -1.026 ns. The run was stopped. The
  delay cell stood in the cell column between two spine lanes just north of bank 3's data macro,
  where the spine's vertical nets fill Metal2.

Sixth run (code of cd0bd12), from the fifth run's database: the first closing round took the
five slot registers (``u_buffer.g_group[1].g_slot[1].data_q[36, 37, 40, 42, 45]``, 0.07 to
0.16 ns over the bar on the ECO's extraction) off their own delays, which removed eight cells,
and routed the three changed nets with 0 violations; setup stayed +0.024 ns and hold +0.047 ns,
since the slot clock gate's delay still covers those registers. The next round found nothing
to do. The first start of this run stopped in the resizer on the parasitics read before the
direct edits (EST-0104), which is why the changed nets are now routed and extracted first.

On this database make final, make views (views/base of this commit), the scan shift simulation
(8 chains, 5,623 flops, PASS), the four-state run (PASS) and the own utilization check (53.6%
over the L) ran.

Whole sign-off of base with ``--record`` at 47461a9 on the sixth run's database (``signoff run
signoff/mirror_buffer.toml -D variant=base -j 8 --record``, 31 minutes): SIGNOFF PASS, 29 checks
passed (lock, frozen, levels, faults and record not applicable; lock is compared from the main
checkout). Setup +0.034 ns at slow_1p08V_125C, hold +0.032 ns; the port registers' clock arrival
0.412 ns from the mean in func and 1.054 ns in shift at slow (5,148 registers); clock slew 118.4
ps at typ; routing, DRC (density not checked), LVS, antenna and electrical pass; IR drop 1.29 mV
(0.11%), power 66.84 mW, cell area 896,582 um2, wire 5.29 m. runs/signoff.csv holds this run's
figures.

The final revision
------------------

Final's closing rounds at 08df1e2, on its eighth-pass database (placement of dfe4d9f), ended at
-1.037 ns (922 endpoints) with 655 lines in the router's last report. Its repair stage ran once
with the code of 5e60037 (four rounds) from that database:

- 11 leaf buffers for register clock pins over 0.20 ns at slow.
- Route repair 1: 142 nets, 68 on new global routes, 0 violations; setup -3.250 ns (768
  endpoints).
- Four closing rounds, each routed with 0 violations, with -0.990, -0.972 and -0.983 ns before
  the second to fourth. They delayed 55, 44, 37 and 32 clock nets and left 23, 41, 50 and 60
  failing registers undelayed: 128 of those 174 for the arrival bar (``u_snoop.line_data`` 60,
  the update ports' ``rsp_index`` 47, ``u_snoop.data_uncorrectable_words`` 10), the rest for
  their outputs' or inputs' slack. On final the bar now limits what the clock delays can close.
- After the stage: setup -0.944 ns (548 endpoints), hold -0.107 ns (2), no slew, capacitance or
  antenna fault, no router violation (ECO's extraction).

On this database make final, make views (views/final of 47461a9), the scan shift simulation (8
chains, 6,113 flops, PASS), the four-state run (PASS) and the own utilization check (58.3% over
the L against at most 55%, FAIL) ran.

Whole sign-off of final with ``--record`` at 47461a9 (``-D variant=final -j 6``, 33 minutes):
SIGNOFF FAIL, 27 checks passed. Routing, DRC, LVS, antenna, electrical, IR (1.35 mV) and power
(79.27 mW) pass, and the port registers' clock arrival too (0.486 ns in func, 1.071 ns in
shift). Open: setup -0.943 ns at slow_1p08V_125C (574 of 12,927 endpoints,
``u_data.captured_data[97]`` to ``u_snoop.line_data[31]``), hold -0.107 ns at fast_1p32V_m40C
(2 endpoints, ``u_ring_bridge.inject_data_mask[34]`` to bank 0's ``A_DIN[34]``) and clock slew
158.1 ps at typ on one pin (``u_buffer.g_group[0].g_slot[1].data_q[54]``). The frozen check
failed in that run because the final's build had no base database to compare with; run on its
own (``--only frozen``) with base's signed-off routed database in place, it passed, and so did
the own comparison of macros and supply straps (``make compare-frame FRAME_STAGE=6_final``).

A second run of final's repair stage (one round, code of 47461a9) from that database gave four
register clock pins leaf buffers, among them a register on the leaf net of the one slow pin,
and its closing round took 14 registers of the snoop's line register off their clock delays
for the arrival bar, which its reading of a functional port path then counted for every
register behind a clock gate whose enable has a port in its fanin (here ``u_snoop.u_line_gate``,
enabled from ``snp_rsp_ready``). Setup went from -0.944 to -0.984 ns on the ECO's extraction,
hold stayed at -0.108 ns, and no router violation was left; it was not signed off. Sign-off at
47461a9 had read final's functional arrival within 0.486 ns of the mean with those registers
up to 1.0 ns after it on the ECO's extraction, so it does not count them: a gate whose enable
has a port in its fanin is now held to the func bar itself, and the registers behind it are
not (6add524). On that run's database the corrected reading finds no register
over its bar.

Next
----

- A whole run of the stage from the closing rounds' database, which stalled at a delay cell in
  the spine's crowded column: keep the closing rounds' new cells out of the columns where the
  spine's vertical nets fill Metal2, or route the nets of a violation at a new cell again after
  moving the cell.
- The repair stage has not run as one run from the closing rounds' database; a whole build does
  that, and its result may differ from these five runs.
- The corner stays the cause: the new global routes' detours cost up to 3.8 ns before the
  closing rounds. Fewer cells at the lanes' north-east end (97% of the rows filled there) would
  remove it at placement, for both revisions.
- The final revision's closing stage at the current flow (placement of dfe4d9f) ended at
  -1.037 ns before its fourth closing round with 655 router report lines, and its repair stage
  took them to 1 with setup at -1.134 ns before the stage's first closing round, when the run was
  ended to free the machine (no sign-off).

Where the first run's setup misses lay
--------------------------------------

After the first run the worst paths (-0.421 ns) run from ``u_data.captured_data[100]`` through
``net33344``, which the first route repair put on a new global route: its ``sg13g2_buf_16``
drives 0.784 pF, and the wire and the ``sg13g2_xor2_1`` behind it take 1.303 ns; and through
``net28967``, also on a new route, 0.467 pF behind an ``sg13g2_buf_8`` (0.8 ns into the NAND
behind it). Their drivers had 0.515 and 0.593 ns of setup slack before the repair; the new
routes' guides were 3.1 and 7.1 times the old. Sizing cannot shorten such a wire, and the
registers at their ends have too little setup slack at their outputs to be clocked later.
