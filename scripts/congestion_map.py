#!/usr/bin/env python3
"""Placement and congestion picture"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

DUMP_TCL = r"""
read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box {b} {
  upvar #0 dbu dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
    [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
}
puts "DIE [box [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [expr {[$blockage isSoft] ? "soft" : "hard"}] [box [$blockage getBBox]]"
}
foreach region [$block getRegions] {
  foreach b [$region getBoundaries] {
    puts "REGION [$region getName] [box $b]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts "INST [expr {[$master isBlock] ? "macro" : "cell"}] [$inst getName] [box [$inst getBBox]]"
}
puts "END"
"""

# Flop groups by register name, first match wins
GROUPS = [
    ("combining buffer", r"u_buffer\.", (255, 140, 0)),
    ("snoop held data", r"u_snoop\.held_data", (220, 20, 60)),
    ("snoop response", r"u_snoop\.snp_rsp", (255, 105, 180)),
    ("snoop control", r"u_snoop\.", (139, 0, 0)),
    ("bank capture", r"u_data\.", (34, 139, 34)),
    ("update ports", r"g_port", (0, 160, 200)),
    ("entries", r"u_entries\.", (128, 0, 160)),
    ("tags", r"u_tags\.", (180, 160, 0)),
]
OTHER = (170, 170, 170)
MACRO = (40, 60, 140)
HARD = (60, 60, 60)
SOFT = (120, 120, 200)
REGION = (0, 120, 0)
OVERFLOW = [(1, (255, 230, 0)), (3, (255, 120, 0)), (10, (255, 0, 0))]


def dump(odb):
    if not os.path.isfile(odb):
        sys.exit(f"congestion_map: cannot read {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name], capture_output=True,
                             text=True, env=dict(os.environ, MAP_ODB=odb), timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"congestion_map: openroad failed on {odb}: {error}")
    finally:
        os.unlink(script.name)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "END" not in lines:
        sys.exit(f"congestion_map: openroad could not dump {odb}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return lines


def read_overflow(report, size):
    cells = collections.Counter()
    overflow = None
    with open(report) as handle:
        for line in handle:
            match = re.search(r"overflow:(\d+)", line)
            if match:
                overflow = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if overflow is None:
                    sys.exit(f"congestion_map: box without overflow in {report}: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                cells[(int((x0 + x1) / 2 // size), int((y0 + y1) / 2 // size))] += overflow
                overflow = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--report", help="congestion report of global_route")
    parser.add_argument("--bin", type=float, default=20.0, help="overflow bin in um")
    parser.add_argument("--pixels", type=int, default=900)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    print(f"congestion_map: reading {args.odb}", flush=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {}

    def layer(name):
        if name not in layers:
            number = len(layers) + 1
            layers[name] = (number, layout.layer(number, 0, name))
        return layers[name][1]

    def rect(name, x0, y0, x1, y1):
        top.shapes(layer(name)).insert(db.DBox(x0, y0, x1, y1))

    patterns = [(name, re.compile(pattern)) for name, pattern, _ in GROUPS]
    counts = collections.Counter()
    die = None
    for line in dump(args.odb):
        word = line.split()
        if not word or word[0] == "END":
            continue
        if word[0] == "DIE":
            die = [float(value) for value in word[1:5]]
            x0, y0, x1, y1 = die
            for edge in ((x0, y0, x1, y0 + 2), (x0, y1 - 2, x1, y1), (x0, y0, x0 + 2, y1), (x1 - 2, y0, x1, y1)):
                rect("die", *edge)
        elif word[0] == "BLOCKAGE":
            rect(f"{word[1]} blockage", *(float(value) for value in word[2:6]))
        elif word[0] == "REGION":
            rect("region", *(float(value) for value in word[2:6]))
        elif word[0] == "INST":
            box = [float(value) for value in word[3:7]]
            if word[1] == "macro":
                rect("macro", *box)
                continue
            group = next((name for name, pattern in patterns if pattern.match(word[2])), "other")
            counts[group] += 1
            rect(group, *box)
    if die is None:
        sys.exit("congestion_map: no die area in the dump")
    for name, _, _ in GROUPS:
        print(f"congestion_map: {counts[name]:6d} cells of {name}", flush=True)

    total = 0
    if args.report:
        for (i, j), overflow in read_overflow(args.report, args.bin).items():
            level = max(index for index, (low, _) in enumerate(OVERFLOW) if overflow >= low)
            rect(f"overflow {level}", i * args.bin, j * args.bin, (i + 1) * args.bin, (j + 1) * args.bin)
            total += overflow
        print(f"congestion_map: overflow {total} from {args.report}", flush=True)

    # Draw the cells first and the overflow bins last, so that hot spots stay visible
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "map.oas")
        layout.write(path)
        index = view.load_layout(path, False)
    colours = {"die": (0, 0, 0), "macro": MACRO, "hard blockage": HARD, "soft blockage": SOFT, "region": REGION,
               "other": OTHER}
    colours.update({name: colour for name, _, colour in GROUPS})
    colours.update({f"overflow {level}": colour for level, (_, colour) in enumerate(OVERFLOW)})
    order = ["die", "hard blockage", "macro", "soft blockage", "other"] + [name for name, _, _ in GROUPS] \
        + ["region"] + [f"overflow {level}" for level in range(len(OVERFLOW))]
    for name in order:
        if name not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[name][0]}/0@{index + 1}"
        colour = (colours[name][0] << 16) | (colours[name][1] << 8) | colours[name][2]
        node.fill_color = colour
        node.frame_color = colour
        node.width = 1
        node.dither_pattern = {"region": 1, "soft blockage": 5}.get(name, 0)
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10))
    view.save_image(args.png, args.pixels, args.pixels)
    print(f"congestion_map: wrote {args.png}", flush=True)


if __name__ == "__main__":
    main()
