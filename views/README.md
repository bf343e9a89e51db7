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
Integration notes describe every view.
The files in `base/` were written by `make handoff VARIANT=base` (the step that `make views`
runs for each revision) with the scripts of commit 9235506, from base's database of the mended
RTL (f43c457) after the ECO's repair, chain and sizing stages (runs record Layout of the
mended RTL), and committed in a6f2266; that database signs off (SIGNOFF PASS at fe259c3). The
files in `final/` were written by `make handoff VARIANT=final` with the scripts of commit
fe259c3, from final's database of the mended RTL after the ECO's repair stage, and committed in
cbb0070; that database's sign-off at cbb0070 fails on setup and on two slew pins.
