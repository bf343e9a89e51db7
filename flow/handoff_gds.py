# Hand-off GDS check

import sys

import pya


def fail(message):
    print(f"handoff: FAIL {message}", flush=True)
    sys.exit(1)


# Read the merged layout
layout = pya.Layout()
try:
    layout.read(gds)  # noqa: F821, set by klayout -rd
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")  # noqa: F821
tops = layout.top_cells()
if [cell.name for cell in tops] != [top]:  # noqa: F821
    fail(f"top cells {[cell.name for cell in tops]}, expected {top}")  # noqa: F821
box = tops[0].dbbox()
print(f"handoff: {top} spans {box.width():.2f} x {box.height():.2f} um in {layout.cells()} cells", flush=True)  # noqa: F821

# Check that every macro and standard cell came with its drawn layout
with open(masters) as handle:  # noqa: F821
    names = handle.read().split()
if not names:
    fail(f"no cell names in {masters}")  # noqa: F821
empty = []
for name in names:
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        empty.append(name)
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(empty[:5])}")
print(f"handoff: all {len(names)} cells that the database places have their layout", flush=True)
