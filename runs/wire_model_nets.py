# Routed wire lengths by net

import os
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def wire_lengths(wire):
    lengths = dict.fromkeys(LAYERS, 0)
    cuts = dict.fromkeys(CUTS, 0)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    continue
                cut = via.getBottomLayer().getUpperLayer()
                cuts[cut.getName()] = cuts.get(cut.getName(), 0) + 1
            else:
                # The long side less the width is the centre line of a segment
                long_side = max(box.getDX(), box.getDY())
                short_side = min(box.getDX(), box.getDY())
                name = shape.layer.getName()
                lengths[name] = lengths.get(name, 0) + long_side - short_side
    return lengths, cuts


def guide_lengths(net):
    lengths = dict.fromkeys(LAYERS, 0)
    for guide in net.getGuides():
        box = guide.getBox()
        name = guide.getLayer().getName()
        # A guide covers whole gcells, so its long side less one gcell is the route
        lengths[name] = lengths.get(name, 0) + max(box.dx(), box.dy()) - min(box.dx(), box.dy())
    return lengths


def crossed_macros(box, macros):
    """Macros that the pins' box spans from south to north, and from west to east"""
    xmin, ymin, xmax, ymax = box
    upright, across = 0, 0
    for left, bottom, right, top in macros:
        if xmin < right and xmax > left and ymin < bottom and ymax > top:
            upright += 1
        if ymin < top and ymax > bottom and xmin < left and xmax > right:
            across += 1
    return upright, across


def main():
    if not os.path.isfile(os.environ["WIRE_ODB"]):
        sys.exit(f"wire_model: no database at {os.environ['WIRE_ODB']}")
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["WIRE_ODB"])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Write the macro outlines
    macros = []
    with open(os.environ["WIRE_NETS"].replace(".tsv", "_macros.tsv"), "w") as stream:
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            corners = [f"{value / dbu:.3f}" for value in macros[-1]]
            stream.write("\t".join([inst.getMaster().getName()] + corners) + "\n")
    print(f"wire_model: {len(macros)} macros")

    # Find the clock nets by their loads
    clock_nets = set()
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet():
                clock_nets.add(iterm.getNet().getName())

    # Write one row per signal net
    with open(os.environ["WIRE_NETS"], "w") as stream:
        header = ["net", "kind", "pins", "hpwl", "xmin", "ymin", "xmax", "ymax", "upright", "across"]
        header += LAYERS + CUTS + [f"guide_{name}" for name in LAYERS]
        stream.write("\t".join(header) + "\n")
        count = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            points = pin_points(net)
            if len(points) < 2:
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
            wire = net.getWire()
            if wire is None:
                lengths, cuts = dict.fromkeys(LAYERS, 0), dict.fromkeys(CUTS, 0)
            else:
                lengths, cuts = wire_lengths(wire)
            kind = "clock" if net.getName() in clock_nets else "signal"
            box = (min(xs), min(ys), max(xs), max(ys))
            guides = guide_lengths(net)
            row = [net.getName(), kind, str(len(points)), f"{hpwl:.3f}"]
            row += [f"{value / dbu:.3f}" for value in box] + [str(number) for number in crossed_macros(box, macros)]
            row += [f"{lengths[name] / dbu:.3f}" for name in LAYERS]
            row += [str(cuts[name]) for name in CUTS]
            row += [f"{guides[name] / dbu:.3f}" for name in LAYERS]
            stream.write("\t".join(row) + "\n")
            count += 1
    print(f"wire_model: {count} nets written to {os.environ['WIRE_NETS']}")
    if count == 0:
        sys.exit("wire_model: no nets found")


main()
