# Hand-off views

The files in `base/` and `final/` are generated. `make views` builds the hand-off of both
revisions into `build/handoff/` (`make handoff` for each) and copies these files from there.
Do not edit them. Sign-off holds every file here to the one just built (check `rebuilt`), so
run `make views` and commit the result whenever a routed database changes.

| File | View |
| --- | --- |
| `mirror_buffer.lef` | abstract |
| `mirror_buffer.pins` | pin order |
| `mirror_buffer_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | timing models in `func` |
| `mirror_buffer.func.sdc`, `mirror_buffer.shift.sdc` | constraints by mode |

The GDS, the netlists and the SPEF are built by `make handoff` and are not committed. The
Integration notes describe every view. The files in `base/` were written by `make handoff VARIANT=base` (the step that `make views`
runs for each revision) with the scripts of commit 802144a, from base's database of the mended
RTL (f43c457) after the ECO's repair stage and its chain stage (runs record Layout of the
mended RTL), copied here and committed in daebe9e; that database's sign-off at daebe9e fails on
setup alone. The files in `final/` were written by `make views` with the
scripts of commit 5e60037 from the final revision's database of the eighth routed pass after its
repair stage (placement of dfe4d9f, runs record Repair stage on the eighth routed pass), of the
RTL before the mends, and committed in 47461a9.
