#!/usr/bin/env python3
"""Supply feed points for the IR-drop check."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Chip TopMetal2 straps of each net, 100 um apart, VSS halfway between two VDD straps
CHIP_PITCH = 100.0
CHIP_PHASE = {"VDD": 50.0, "VSS": 0.0}

STRAPS_TCL = r"""
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "NONET $name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      puts "STRAP $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
}
"""


def fail(message):
    print(f"feed_points: FAIL {message}", flush=True)
    sys.exit(1)


def read_flow_settings(config_path, pdn_path):
    with open(config_path) as handle:
        config = handle.read()
    settings = {}
    for key in ("DIE_AREA", "CORE_AREA"):
        match = re.search(rf"^export {key} = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\s*$", config, re.M)
        if not match:
            fail(f"no {key} in {config_path}")
        settings[key] = [float(value) for value in match.groups()]

    with open(pdn_path) as handle:
        pdn = handle.read()
    lines = [line for line in pdn.splitlines() if re.match(r"\s*add_pdn_stripe .*-layer TopMetal1\b", line)]
    if len(lines) != 1:
        fail(f"expected one TopMetal1 stripe in {pdn_path}, found {len(lines)}")
    for option in ("width", "pitch", "offset", "spacing"):
        match = re.search(rf"-{option} ([\d.]+)", lines[0])
        if not match:
            fail(f"no -{option} on the TopMetal1 stripe in {pdn_path}")
        settings[option] = float(match.group(1))
    return settings


def strap_columns(settings):
    """Centre x and top y of every strap, by net."""
    die_x0, die_y0, die_x1, die_y1 = settings["DIE_AREA"]
    core_x0, core_y0, core_x1, core_y1 = settings["CORE_AREA"]
    notch_x = (die_x0 + die_x1) / 2
    notch_y = (die_y0 + die_y1) / 2
    width = settings["width"]
    pitch = settings["pitch"]

    # Place the ground strap first, at the offset, as pdngen does for this domain
    columns = {"VDD": [], "VSS": []}
    first = core_x0 + settings["offset"]
    while first + settings["spacing"] + 2 * width <= core_x1:
        for net, centre in (("VSS", first), ("VDD", first + settings["spacing"] + width)):
            top = core_y1 if centre + width / 2 < notch_x else notch_y
            columns[net].append((centre, core_y0, top))
        first += pitch
    return columns


def feed_points(columns):
    points = {}
    for net, straps in columns.items():
        points[net] = []
        for centre, bottom, top in straps:
            y = CHIP_PHASE[net] if CHIP_PHASE[net] > 0 else CHIP_PITCH
            while y < top:
                if y > bottom:
                    points[net].append((round(centre, 3), round(y, 3)))
                y += CHIP_PITCH
    return points


def check_against_layout(points, odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "straps.tcl")
        with open(script, "w") as handle:
            handle.write(STRAPS_TCL)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                env=dict(os.environ, FEED_ODB=odb), capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        fail(f"openroad stopped reading {odb}: {result.stderr.strip()[-400:]}")
    straps = {"VDD": [], "VSS": []}
    for line in result.stdout.splitlines():
        if line.startswith("NONET"):
            fail(f"{odb} has no net {line.split()[1]}")
        if line.startswith("STRAP"):
            fields = line.split()
            straps[fields[1]].append([float(value) for value in fields[2:]])

    misses = 0
    for net, net_points in points.items():
        if not straps[net]:
            fail(f"{odb} has no TopMetal1 strap on {net}")
        for x, y in net_points:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in straps[net]):
                print(f"  {net} point at ({x}, {y}) is on no {net} TopMetal1 strap", flush=True)
                misses += 1
        unfed = [box for box in straps[net]
                 if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in net_points)]
        for box in unfed:
            print(f"  {net} strap at x = {box[0]} to {box[2]} has no feed point", flush=True)
            misses += 1
        print(f"feed_points: {net} has {len(straps[net])} straps in {odb}", flush=True)
    if misses:
        fail(f"{misses} points or straps do not match the layout")


def write_sources(points, path, settings):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/feed_points.py from flow/pdn.tcl and flow/config.mk, do not edit\n")
        handle.write(f"# Chip TopMetal2 straps every {CHIP_PITCH:g} um, VDD at y = {CHIP_PHASE['VDD']:g} + "
                     f"{CHIP_PITCH:g} k and VSS at y = {CHIP_PITCH:g} k, crossing the block's TopMetal1 "
                     f"straps ({settings['pitch']:g} um pitch)\n")
        handle.write("[power.sources]\n")
        for net in ("VDD", "VSS"):
            handle.write(f"{net} = [\n")
            for x, y in points[net]:
                handle.write(f"  [\"TopMetal1\", {x:.3f}, {y:.3f}],\n")
            handle.write("]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--out", default="signoff/mirror_buffer.feeds.toml")
    parser.add_argument("--odb", help="database whose TopMetal1 straps must carry every point")
    args = parser.parse_args()

    print(f"feed_points: straps from {args.pdn} and {args.config}", flush=True)
    settings = read_flow_settings(args.config, args.pdn)
    points = feed_points(strap_columns(settings))
    for net in ("VDD", "VSS"):
        print(f"feed_points: {net} {len(points[net])} points", flush=True)
    if args.odb:
        check_against_layout(points, args.odb)
        print(f"feed_points: every point lies on a strap of its net in {args.odb}", flush=True)
    write_sources(points, args.out, settings)
    print(f"feed_points: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
