#!/usr/bin/env python3
"""Floorplan check of a placed mirror_buffer database."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { upvar #0 dbu dbu; return [format %.3f [expr {$value / double($dbu)}]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [expr {[$blockage isSoft] ? "soft" : "hard"}] [box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  puts "OBSTRUCTION [[[$obstruction getBBox] getTechLayer] getName] [box [$obstruction getBBox]]"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts "LAYER [$layer getName] [$layer getRoutingLevel]" }
}
foreach row [$block getRows] { puts "ROW [box [$row getBBox]]" }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts "INST $kind [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  if {$kind eq "macro"} {
    set low 1e12
    set high -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set b [$iterm getBBox]
      set low [expr {min($low, [$b yMin])}]
      set high [expr {max($high, [$b yMax])}]
    }
    puts "MACROPINS [$inst getName] [um $low] [um $high]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      puts "PIN [$bterm getName] [$bterm getSigType] [[$b getTechLayer] getName] [box $b]"
    }
  }
}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach b [$swire getWires] {
        if {[$b isVia]} {
          set via [$b getTechVia]
          if {$via eq "NULL"} { set via [$b getBlockVia] }
          puts "GRID [$net getName] via [$via getName] [box $b]"
        } else {
          puts "GRID [$net getName] [[$b getTechLayer] getName] [box $b]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    $decoder begin $wire
    set layers {}
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
    }
    foreach layer [dict keys $layers] { puts "WIRE [$net getName] $layer" }
  }
}
puts "END"
"""


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail=""):
        print(f"  {'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}", flush=True)
        if not ok:
            self.failures += 1


def dump(odb):
    if not os.path.isfile(odb):
        sys.exit(f"check_floorplan: cannot read {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    env = dict(os.environ, CHECK_ODB=odb)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, env=env, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_floorplan: openroad failed on {odb}: {error}")
    finally:
        os.unlink(script.name)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "END" not in lines:
        sys.exit(f"check_floorplan: openroad could not dump {odb}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    design = {"blockages": [], "obstructions": [], "layers": {}, "rows": [], "insts": [], "macro_pins": {},
              "pins": [], "grid": [], "wires": []}
    for line in lines:
        word = line.split()
        if not word:
            continue
        numbers = lambda items: tuple(float(item) for item in items)
        if word[0] in ("DIE", "CORE"):
            design[word[0].lower()] = numbers(word[1:5])
        elif word[0] == "BLOCKAGE":
            design["blockages"].append((word[1], numbers(word[2:6])))
        elif word[0] == "OBSTRUCTION":
            design["obstructions"].append((word[1], numbers(word[2:6])))
        elif word[0] == "LAYER":
            design["layers"][word[1]] = int(word[2])
        elif word[0] == "ROW":
            design["rows"].append(numbers(word[1:5]))
        elif word[0] == "INST":
            design["insts"].append({"kind": word[1], "name": word[2], "master": word[3], "orient": word[4],
                                    "status": word[5], "box": numbers(word[6:10])})
        elif word[0] == "MACROPINS":
            design["macro_pins"][word[1]] = numbers(word[2:4])
        elif word[0] == "PIN":
            design["pins"].append({"name": word[1], "type": word[2], "layer": word[3], "box": numbers(word[4:8])})
        elif word[0] == "GRID":
            design["grid"].append(tuple(word[1:]))
        elif word[0] == "WIRE":
            design["wires"].append((word[1], word[2]))
    for key in ("die", "core"):
        if key not in design:
            sys.exit(f"check_floorplan: no {key} area in {odb}")
    return design


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def port_group(name):
    match = re.match(r"upd(\d)_", name)
    if match:
        return "update", int(match.group(1))
    if name.startswith("snp_req_"):
        return "snoop_request", None
    if name.startswith("snp_rsp_"):
        return "snoop_response", None
    if re.match(r"(ring_|scan_|clk$|rst_n$)", name):
        return "south", None
    return "unknown", None


def check_design(design, variant, checker, config):
    die = design["die"]
    core = design["core"]
    notch = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2, die[2], die[3])
    l_area = area(die) - area(notch)
    macros = [inst for inst in design["insts"] if inst["kind"] == "macro"]
    cells = [inst for inst in design["insts"] if inst["kind"] == "cell"]
    tolerance = 0.01

    print("outline and keep-outs", flush=True)
    checker.check("die is square with its origin at 0, 0", die[0] == die[1] == 0.0 and die[2] == die[3], f"{die}")
    checker.check("hard placement blockage covers the notch",
                  any(kind == "hard" and covers(box, (notch[0], notch[1], core[2], core[3]))
                      for kind, box in design["blockages"]))
    routing_layers = set(design["layers"])
    obstructed = {layer for layer, box in design["obstructions"] if covers(box, notch)}
    checker.check("routing obstruction on every layer of the notch", routing_layers <= obstructed,
                  f"missing {sorted(routing_layers - obstructed)}" if routing_layers - obstructed else "")
    rows_inside = [row for row in design["rows"] if overlap(row, notch)]
    checker.check("no row reaches into the notch", not rows_inside, f"{len(rows_inside)} rows")
    intruders = [inst["name"] for inst in design["insts"] if overlap(inst["box"], notch)]
    checker.check("no cell or macro in the notch", not intruders, ", ".join(intruders[:5]))
    unplaced = [inst["name"] for inst in design["insts"] if inst["status"] not in ("PLACED", "FIRM", "LOCKED")]
    checker.check("every instance is placed", not unplaced, f"{len(unplaced)} unplaced")

    print("utilization", flush=True)
    used = sum(area(inst["box"]) for inst in design["insts"]
               if not re.match(r"sg13g2_(fill|decap)", inst["master"]))
    utilization = 100.0 * used / l_area
    bounds = (46.0, 55.0) if variant == "base" else (0.0, 55.0)
    checker.check(f"cells and macros over the L between {bounds[0]:.0f} and {bounds[1]:.0f}%",
                  bounds[0] <= utilization <= bounds[1],
                  f"{utilization:.1f}% ({len(cells)} cells, {len(macros)} macros, L {l_area / 1e6:.4f} mm2)")

    print("pins", flush=True)
    lowest = design["layers"].get("Metal2")
    highest = design["layers"].get("Metal5")
    signal_pins = [pin for pin in design["pins"] if pin["type"] not in ("POWER", "GROUND")]
    bad_layer = [pin["name"] for pin in signal_pins
                 if not lowest <= design["layers"].get(pin["layer"], 0) <= highest]
    checker.check("signal pins on Metal2 to Metal5", not bad_layer, ", ".join(bad_layer[:5]))
    supply_pins = [pin for pin in design["pins"] if pin["type"] in ("POWER", "GROUND")]
    checker.check("supply pins on TopMetal1 only", supply_pins and all(p["layer"] == "TopMetal1" for p in supply_pins),
                  f"{len(supply_pins)} supply pin shapes")
    sides = {"update": lambda b: b[0] == die[0],
             "snoop_request": lambda b: abs(b[2] - notch[0]) < tolerance and b[1] >= (notch[1] + notch[3]) / 2,
             "snoop_response": lambda b: abs(b[3] - notch[1]) < tolerance and b[0] >= notch[0],
             "south": lambda b: b[1] == die[1] and b[2] <= notch[0]}
    names = {"update": "west edge", "snoop_request": "north part of the notch's west edge",
             "snoop_response": "notch's south edge", "south": "south edge of the west arm"}
    groups = {}
    for pin in signal_pins:
        group, core_index = port_group(pin["name"])
        groups.setdefault(group, []).append((core_index, pin))
    checker.check("every signal port belongs to an interface", "unknown" not in groups,
                  ", ".join(pin["name"] for _, pin in groups.get("unknown", []))[:200])
    for group, side in sides.items():
        members = groups.get(group, [])
        wrong = [pin["name"] for _, pin in members if not side(pin["box"])]
        checker.check(f"{group} pins on the {names[group]}", members and not wrong,
                      f"{len(members)} pins" + (f", off: {', '.join(wrong[:5])}" if wrong else ""))
    spans = {}
    for core_index, pin in groups.get("update", []):
        low, high = spans.get(core_index, (1e9, -1e9))
        spans[core_index] = (min(low, pin["box"][1]), max(high, pin["box"][3]))
    ordered = sorted(spans)
    in_order = ordered == [0, 1, 2, 3] and all(spans[i][0] > spans[i + 1][1] for i in range(3))
    checker.check("update ports in core order, core 0 at the north end", in_order,
                  " ".join(f"core {i}: {spans[i][0]:.0f}-{spans[i][1]:.0f}" for i in ordered))

    print("macros", flush=True)
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst["master"], []).append(inst)
    for members in by_master.values():
        members.sort(key=lambda inst: [int(part) if part.isdigit() else part
                                       for part in re.split(r"(\d+)", inst["name"])])
    tags = by_master.get("RM_IHPSG13_1P_64x64_c2_bm_bist", [])
    data = by_master.get("RM_IHPSG13_1P_256x64_c2_bm_bist", [])
    check = by_master.get("RM_IHPSG13_1P_256x16_c2_bm_bist", [])
    checker.check("two tag, four data and four check macros",
                  (len(tags), len(data), len(check)) == (2, 4, 4), f"{len(tags)}, {len(data)}, {len(check)}")
    if (len(tags), len(data), len(check)) != (2, 4, 4):
        return
    for inst in macros:
        box = inst["box"]
        on_grid = all(abs(value * 1000 - round(value * 1000 / 5) * 5) < 1e-6 for value in box[:2])
        checker.check(f"{inst['name']} locked on the manufacturing grid inside the core",
                      inst["status"] in ("FIRM", "LOCKED") and on_grid and covers(core, box),
                      f"{inst['status']} at {box[0]:.2f} {box[1]:.2f} {inst['orient']}")
    overlaps = [(a["name"], b["name"]) for index, a in enumerate(macros) for b in macros[index + 1:]
                if overlap(a["box"], b["box"])]
    checker.check("macros do not overlap", not overlaps, f"{overlaps[:3]}")

    def pins_face(inst, direction):
        low, high = design["macro_pins"][inst["name"]]
        box = inst["box"]
        return abs(high - box[3]) < 1.0 if direction == "up" else abs(low - box[1]) < 1.0

    facing = ["up", "down", "up", "up"]
    for bank in range(4):
        c, b = check[bank], data[bank]
        checker.check(f"bank {bank} in the south arm, one row, pins {facing[bank]}",
                      b["box"][3] <= notch[1] and c["box"][1] == b["box"][1]
                      and pins_face(c, facing[bank]) and pins_face(b, facing[bank]),
                      f"{c['name']} {c['orient']}, {b['name']} {b['orient']} at y {b['box'][1]:.2f}")
    spine = data[0]["box"][0] - check[0]["box"][2]
    checker.check("data column flush with the east core edge, spine at least 160 um",
                  all(abs(b["box"][2] - core[2]) < 1.0 for b in data) and spine >= 159.0
                  and all(c["box"][0] == check[0]["box"][0] for c in check), f"spine {spine:.2f} um")
    channel_a = data[1]["box"][1] - data[0]["box"][3]
    gap = data[2]["box"][1] - data[1]["box"][3]
    channel_b = data[3]["box"][1] - data[2]["box"][3]
    checker.check("channel A 100 um, gap 10 um, channel B 70 um",
                  abs(channel_a - 100) < 1 and abs(gap - 10) < 1 and abs(channel_b - 70) < 1,
                  f"{channel_a:.2f}, {gap:.2f}, {channel_b:.2f}")
    checker.check("bank rows start at the south core edge", abs(data[0]["box"][1] - core[1]) < 1.0)
    top, bottom = tags
    checker.check("tag macros at the north end of the west arm, pins facing across their channel",
                  top["box"][2] <= notch[0] and bottom["box"][2] <= notch[0]
                  and abs(top["box"][3] - core[3]) < 1.0 and bottom["box"][3] < top["box"][1]
                  and pins_face(top, "down") and pins_face(bottom, "up"),
                  f"channel {top['box'][1] - bottom['box'][3]:.2f} um")

    print("routing layers", flush=True)
    high_wires = [net for net, layer in design["wires"] if design["layers"].get(layer, 0) > highest]
    checker.check("no signal wire above Metal5", not high_wires, ", ".join(high_wires[:5]))
    top_metal2 = [shape for shape in design["grid"] if "TopMetal2" in shape[1:3]]
    checker.check("nothing of the grid on TopMetal2", not top_metal2, f"{len(top_metal2)} shapes")
    checker.check("flow routes signals up to Metal5", re.search(r"^export MAX_ROUTING_LAYER = Metal5$", config, re.M)
                  is not None)


def same_frame(design, base, checker):
    print("against the base revision", flush=True)
    checker.check("same die and core", design["die"] == base["die"] and design["core"] == base["core"])
    pins = lambda d: sorted((p["name"], p["layer"], p["box"]) for p in d["pins"])
    checker.check("same pins", pins(design) == pins(base))
    placed = lambda d: sorted((i["name"], i["master"], i["orient"], i["box"]) for i in d["insts"] if i["kind"] == "macro")
    checker.check("same macro placement", placed(design) == placed(base))
    grid = lambda d: sorted(shape for shape in d["grid"])
    checker.check("same power grid", grid(design) == grid(base),
                  f"{len(design['grid'])} against {len(base['grid'])} shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=("base", "final"), required=True)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--base-odb", help="placed database of the base revision, for the final one")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    try:
        with open(args.config) as handle:
            config = handle.read()
    except OSError as error:
        sys.exit(f"check_floorplan: {error}")
    checker = Checker()
    print(f"check_floorplan: {args.variant} from {args.odb}", flush=True)
    design = dump(args.odb)
    check_design(design, args.variant, checker, config)
    if args.variant == "final":
        if not args.base_odb:
            sys.exit("check_floorplan: the final revision needs --base-odb")
        same_frame(design, dump(args.base_odb), checker)
    if checker.failures:
        print(f"check_floorplan: {checker.failures} checks failed", flush=True)
        sys.exit(1)
    print("check_floorplan: all checks passed", flush=True)


if __name__ == "__main__":
    main()
