# Mirror buffer

The mirror buffer keeps an SEC-DED protected copy of every dirty 32-byte line in the four
cores' write-back L1 data caches of a radiation-tolerant quad-core processor. The L1s keep only
parity. When a snoop or writeback finds a parity error in an L1, the coherence bus forwards the
block's copy, corrected and merged with pending stores, or marked poisoned if it cannot be
corrected. The block is one flat level, `mirror_buffer`, in IHP SG13G2 at 137 MHz, with ten
single-port SRAM macros. It is delivered in two revisions: `base`, which stalls an allocation to
a full set, and `final`, which adds set-pressure cleaning (RTL define `SET_CLEANING`).

![Placed base revision with its global-route overflow](runs/congestion_base.png)

The picture shows the base revision placed on the L floorplan (commit 5cb757e): the ten SRAM
macros in dark blue, the notch for the bus controller in dark grey, cell groups in colour and
the global router's overflow in yellow to red over the bank rows.

## Targets and results

Each figure names the run that gave it. The runs are recorded in runs/ (the table in
runs/runs.rst and one record per run).

| Target | Limit | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Setup at slow_1p08V_125C, placed, after one repair pass | WNS at least -0.36 ns | -0.057 ns | -1.016 ns (missed) | `make place-timing`, commit 8332288 (Placement of the restructured RTL) |
| Setup, placed, before repair | none | -0.980 ns | -2.744 ns | same run |
| Update throughput, `test=workload` | at least 750 beats per kcycle | 996 | 996 | `make bench-all`, commit 48c93cb |
| Snoop throughput, `test=workload` | at least 250 per kcycle | 250 | 250 | same run |
| Uncontended snoop latency | at most 8 cycles | 7 | 7 | same run |
| Utilization over the L after placement | about 51% (base), at most 55% (final) | 50.2% | 53.1% | `make check-floorplan`, commit 8332288 |
| Logic cells, flow synthesis | planned 29,000, ceiling 58,000 | 36,863 | 41,404 | Trial synthesis and combining-buffer depth |
| Global-route overflow | 0 | 7,686 (missed) | 4,670 (missed) | `make global-route`, commit 8332288 |
| Mutants caught, all modules | at least 85% of 30 | 93% (28 of 30) | 90% (27 of 30) | `make ci`, commit 48c93cb |
| Mutants caught, control logic | at least 70% of 20 | 90% (18 of 20) | 95% (19 of 20) | same run |
| Setup and hold after the tree, routing, IR drop, DRC, LVS | sign-off | not run | not run | none |

A trial clock tree of the base revision at commit 5cb757e (Trial clock tree of the base
revision) ended at -0.254 ns of setup with hold repaired by 261 buffers.

## Status

Closed: the specification, interface and integration notes, the design review table with
both review passes, the Python reference model, the two Murphi models (`make model`), the
complete RTL of both revisions at full size, the self-checking testbench (ten runs, passing
on both revisions, catching 28 and 27 of 30 mutants), the constraints by mode, and the flow through
placement on the L floorplan, with its floorplan check and early sign-off in CI. The base
revision's placed timing is within 5% of the period after one repair pass.

Open:

- The final revision's placed timing (-1.016 ns after repair at 8332288, against +0.003 ns
  at 205d964 with the same flow). The snoop cycle-6 decode and the scrub write-back run from
  the capture flops in the bank channels across the die, and their slack follows the
  decoders' placement.
- Global-route overflow over the bank rows, where no vertical track exists, on both
  revisions.
- The survivors of the mutant check at 48c93cb, each of which needs a better test: an
  address bit of the owner read in the store check's per-port open flag
  (``entry_manager.sv`` line 107, both revisions), an inverted clear-toggle register in the
  ring bridge whose effect no port shows (both), the order in which blocked ports are visited
  for a clean request (final), a snoop that blocks the drain for a miss as well as a hit,
  which the specification allows (control, both), and the response code of an idle update
  port, which the specification leaves free (control, base). The bench does not yet exercise
  the final revision's clean choice when the oldest way is lost, nor the count of a scrub tag
  rewrite that an allocation drops.
- Clock trees for both revisions, routing, GDS, power and IR drop, the whole sign-off run, the
  scan shift simulation and four-state check on the final netlist, coverage in CI and RTL
  freeze.

The design is not signed off.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`.

## Use

    make ci                        # the landing checks, also run by .ci/run
    make bench VARIANT=final       # lock, design and bench checks of one revision
    make model                     # Murphi models, outside CI
    make place VARIANT=base        # synthesis, floorplan and placement
    make place-timing VARIANT=base # slow-corner slack before and after a repair pass
    make global-route VARIANT=base # congestion by region
    make signoff                   # every check on both revisions

`build/` holds every result and can be a link to a cache folder. The documents are in doc/:
the specification, the interface, the integration notes, the model-checking notes and the
design review.
