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

Not checked
-----------

The build had not reached the repair, chain or sizing stage when this record was written, so
the new route repairs of the later stages have not run on a real database, and whether a stage
stop was what ended the runs of 16713c7 is not shown. No revision of this RTL has been signed
off.
