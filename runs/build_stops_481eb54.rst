Build stops in the ECO's later stages
=====================================

``make signoff`` from a clean checkout of 16713c7 exited with 2 on two other machines, with
no sign-off of either revision::

    signoff_all: final built, exit 2 (36477 s)
    signoff_all: failed: build-base build-final (36477 s)
    make: *** [Makefile:37: signoff] Error 1

The build logs of those runs were not kept, so the stage that stopped each build is not known
from them. The chain and sizing stages stopped the build (``FLW 61``, ``FLW 63``) whenever their
last route had any router violation, while the repair stage before them hands its violations
on. The layout of the RTL of 5dc6997 leaves many more violations than the earlier one (final
342 after detailed routing and 685 after its first timing round), so a violation left at the
end of either stage stops the build, and a stopped build means no sign-off of that revision.

Changes
-------

- The repair stage's route repair is in ``flow/route_repair.tcl``, unchanged, and the chain
  and sizing stages run it after their rounds while violations remain, each repair with a
  closing round, in up to twelve rounds (d4ec8e2).
- A chain or sizing stage whose route still ends with more violations than it started with
  saves its start database as its result and names its start's report for the next stage.
  Otherwise its result goes on with what is left, and sign-off's routing, DRC and LVS checks
  judge it. A trial of the saving step in openroad on a made-up log copied the start and named
  the start's report last.
- ``scripts/signoff_all.sh`` signs off each revision that built, prints the tail of a failed
  build's log, and checks that ``runs/signoff.csv`` was written after the sign-off started.

Build of 481eb54 from a clean clone
-----------------------------------

A clean clone of 16713c7 started ``make signoff`` at 14:35 with an empty build folder and two
flows of seven threads, as those runs did. It was brought to d4ec8e2 at 14:43, in placement,
and to 481eb54 at 15:32, in global routing. Neither commit changes an input of the stages before
the ECO, and the ECO's stages had not started then. Through every stage it had reached, the
build reads the same figures as the build of 5dc6997 (runs record Tag match and grant order):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 5dc6997
     - Base, 481eb54
     - Final, 5dc6997
     - Final, 481eb54
   * - Router violations after detailed routing
     - 8
     - 8
     - 342
     - 342
   * - Routed setup, ECO extraction
     - -3.185 ns
     - -3.185 ns
     - -1.900 ns (1,621 endpoints)
     - -1.900 ns (1,621 endpoints)
   * - Before the first closing round (base), before timing round 2 (final)
     - -1.071 ns (588 endpoints)
     - -1.071 ns (588 endpoints)
     - -1.787 ns (871 endpoints)
     - -1.787 ns (871 endpoints)
   * - Route after closing round 1 (base), after timing round 1 (final)
     - 0 violations
     - 0 violations
     - 685 violations
     - 685 violations

Detailed routing ended at 16:32 on base and 17:43 on final. At 18:52 base was in its closing
stage (-0.987 ns with 504 endpoints before its second closing round, whose route left 9
violations) and final in its timing stage (-1.510 ns before round 3, 1,293 violations after
round 2's route).

Resumed build
-------------

The build was ended at 19:27, with base in its repair stage and final in its antenna stage.
The same clone, brought to 448ab5a (README and runs records only, no flow input changed),
resumed ``make signoff`` from its saved stages at 20:22 with the same two flows of seven
threads. It is therefore not one uninterrupted run. Base started its repair stage again from
its closing stage's database, and final its antenna stage from its timing stage's database.

Base's repair stage (figures from its log, the ECO's own timing at slow on extracted wires):

- Its first route repair took the closing stage's 9 violations, with the 28 nets whose global
  routes cross them, to 0 (36 nets, 7 on new global routes). The route took 1 h 31 min: its
  fourth to sixth passes ran on one thread for 41, 28 and 18 minutes, from 85 violations to 37,
  21, 3 and 0.
- Every later route of the stage ended with 0 violations. Setup before its first eight
  closing rounds read -0.804, -0.651, -0.594, -0.462, -0.393, -0.323, -0.310 and -0.359 ns
  (438, 416, 402, 385, 332, 242, 156 and 267 endpoints), with hold at +0.046 ns or better
  except -0.012 ns (one endpoint) before the fifth. The first closing round took 104 minutes
  and the next six 17 to 25 minutes each.

Final's antenna and closing stages: the antenna stage's first route took final's violations
down, and every later route of final took them up, almost all in the square north-west of bank
3 that held 329 of the 342 left by detailed routing:

.. list-table::
   :header-rows: 1

   * - Route
     - Router violations after it
   * - Detailed routing
     - 342
   * - Timing rounds 1, 2 and 3
     - 685, 1,293, 1,859
   * - Antenna rounds 1 and 2
     - 562, 1,031
   * - Closing round 1 and its antenna round
     - 566, 1,058
   * - Closing round 2 and its antenna round
     - 1,634, 2,206
   * - Closing round 3 (its arrival-bar route, its route, its antenna round)
     - 2,761, 3,364, 3,970
   * - Closing round 4, arrival-bar route (two nets rerouted after four delay cells were removed)
     - 4,518 after its sixth and last pass, then the router crashed

Final's build ended there, at 00:41 on the next day, with a segmentation fault of openroad at the end of that
route's last pass, before its post-processing and before its violation report was written
(``5_6_eco_closing.log``)::

    [INFO DRT-0199]   Number of violations = 4518.
    ...
    Signal 11 received
    bash: line 1: 25832 Segmentation fault      .../openroad -exit -no_init -threads 7 -no_splash .../flow/eco_closing.tcl 2>&1
    make[2]: *** [Makefile:839: run] Error 139
    make[1]: *** [mk/flow.mk:118: .../final/5_6_eco_closing.eco] Error 2

``build/release/build-final.status`` reads 2, the status that ``signoff_all.sh`` prints as
"final built, exit 2". Counting only the time this build ran (14:37 to 19:27, and 20:22 to
00:41), final's flow had run 9.1 hours, with about a quarter of an hour of its antenna stage
run twice; the failed runs of 16713c7 ended after 36,477 s (10.1 hours). None of the changes
since 16713c7 changes what a stage before the chain stage does, so this crash is the likely
end of final in those runs too: a route of the ECO's third stage, not a stop of the chain or
sizing stage.
Base's build ended the same way at 02:03, in the last pass of its repair stage: openroad
crashed (signal 11) at the start of the third "guides tiles" pass of the detailed route of
closing round 12's arrival-bar step, with 2 violations (Metal3 shorts) left from the pass
before, after route repair 12 had left the same 2. Before that round setup read -0.359 ns
(223 endpoints) and hold -0.762 ns (6 endpoints). Base's flow had run about 10.4 hours
(14:35 to 19:27 and 20:22 to 02:03, with 8 minutes of its repair stage run twice).
``make signoff`` then printed::

    signoff_all: the frame comparison needs both revisions built
    signoff_all: failed: build-base build-final frame (20101 s)
    make: *** [Makefile:37: signoff] Error 1

So both revisions' builds ended with exit 2 on a crash of the detailed router inside the ECO,
and neither reached the chain stage.

Of the 2,206 violations after closing round 2's antenna round, 2,185 lie in the square from
(1000, 600) to (1200, 800) um (1,635 shorts and 569 spacing faults in the whole report; 1,223
on Metal2). Setup before closing rounds 1 to 4 read -1.641, -1.240, -1.272 and -1.255 ns, and
hold -0.277, -1.195 and -0.879 ns before rounds 2 to 4, on wires that the router left shorted.

Cell area by 50 um square, from each cell whose centre lies in it (openroad on final's placed
database, fill left out, over the square's area): north of bank 3's data macro, the squares
from x = 1150 um read 81% (y from 700 um) and 101% (y from 750 um) at placement, and those from
x = 1200 um 58% and 75%, against 24 to 72% in the other squares between x = 900 and 1300 um and
y = 650 and 800 um. The cells between x = 1100 and 1250 um and y = 700 and 800 um include 55
of ``u_snoop`` (2,987 um2), 42 of ``u_buffer`` (2,161 um2) and 161 placement buffers
(2,065 um2). Whether spreading them would let the router clear the square was not
tried: that changes placement and needs a whole new build of final.

Not checked
-----------

Neither revision reached the chain stage, so the new route repairs of the chain and sizing
stages have not run on a real database. Whether the router crashes again in the same route
when a stage is run again at the same thread count, or at another, was not tried, and what
in the routes sets off the crash was not found. No revision of this RTL has been signed off.
