#!/usr/bin/env python3
# Cells of a synthesized netlist by kind

import argparse
import collections
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

FANOUT_BINS = ((1, "1"), (4, "2 to 4"), (8, "5 to 8"))


def fanout_bin(count):
    for limit, label in FANOUT_BINS:
        if count <= limit:
            return label
    return "9 or more"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="gate netlist, e.g. 1_2_yosys.v")
    args = parser.parse_args()
    libraries = nl.read_libraries()

    for path in args.netlist:
        if not Path(path).is_file():
            nl.fail(f"no netlist {path}")
        with tempfile.TemporaryDirectory() as work:
            netlist = nl.Netlist(path, work, libraries)
        if not netlist.instances:
            nl.fail(f"{path} holds no cell")

        # Sort the cells into buffers, inverters, ties, delay cells, flops, gates and macros
        kinds = collections.Counter()
        fanouts = collections.Counter()
        for name, instance in netlist.instances.items():
            cell = libraries.get(instance.cell)
            if cell is None or instance.cell in nl.SRAM_NAMES:
                kinds["macros"] += 1
            elif instance.cell.startswith("sg13g2_dlygate"):
                kinds["delay cells"] += 1
            elif instance.cell.startswith("sg13g2_tie"):
                kinds["ties"] += 1
            elif nl.buffer_sense(cell) == 0:
                kinds["buffers"] += 1
                output = [pin for pin, direction in cell.directions.items() if direction == "output"][0]
                fanouts[fanout_bin(len(netlist.loads.get(instance.pins[output], [])))] += 1
            elif nl.buffer_sense(cell) == 1:
                kinds["inverters"] += 1
            elif cell.kind in ("flop", "latch"):
                kinds["flops and latches"] += 1
            elif cell.kind == "clock_gate":
                kinds["clock gates"] += 1
            else:
                kinds["other logic"] += 1

        # Count logic cells without buffers, ties, delay cells and macros
        total = len(netlist.instances)
        logic = total - kinds["buffers"] - kinds["ties"] - kinds["delay cells"] - kinds["macros"]
        print(f"netlist_cells: {path}")
        print(f"netlist_cells:   all cells {total}")
        for kind in ("buffers", "inverters", "ties", "delay cells", "flops and latches", "clock gates",
                     "macros", "other logic"):
            print(f"netlist_cells:   {kind:18s} {kinds[kind]}")
        print(f"netlist_cells:   logic cells {logic}")
        shown = ", ".join(f"{label}: {fanouts[label]}" for _, label in FANOUT_BINS + ((0, "9 or more"),))
        print(f"netlist_cells:   buffers by loads on their output, {shown}")


if __name__ == "__main__":
    main()
