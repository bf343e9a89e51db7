#!/usr/bin/env python3
# Wire model fit

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
BINS = [(0, 20), (20, 100), (100, 300), (300, 1000), (1000, None)]
LONG = 100.0


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net"""
    names = {}
    nets = {}
    r_scale, c_scale = 1.0, 1.0
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = plain(names.get(key, key))
                nets[net] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                fields = line.split(maxsplit=1)
                if section == "names" and len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * r_scale
    if not nets:
        sys.exit(f"wire_model: no nets read from {path}")
    print(f"wire_model: {len(nets)} nets read from {path}", file=sys.stderr)
    return nets


def read_table(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            for key in header[2:]:
                row[key] = float(row[key])
            rows[plain(row["net"])] = row
    return rows


def read_congestion(path):
    """Nets that pass an overflowing gcell"""
    nets = set()
    with open(path) as stream:
        for line in stream:
            if "srcs:" in line:
                nets.update(plain(name) for name in re.findall(r"net:(\S+)", line))
    return nets


def totals(chosen, routed):
    steiner = sum(row["steiner"] for _, row in chosen)
    length = sum(row["routed"] for _, row in chosen)
    resistance = sum(routed[name][1] for name, _ in chosen)
    capacitance = sum(routed[name][0] for name, _ in chosen) * 1e3
    return steiner, length, resistance, capacitance


def fit(chosen, routed, column, extra):
    """Least-squares value per micron of each layer, per cut and per extra term"""
    matrix = numpy.array([[row[layer] for layer in LAYERS] + [row[cut] for cut in CUTS]
                          + [row[key] for key in extra] for _, row in chosen])
    target = numpy.array([routed[name][column] for name, _ in chosen])
    values, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ values
    spread = numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(target)
    return dict(zip(LAYERS + CUTS + extra, values)), spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="routed wire lengths by net")
    parser.add_argument("--routed", required=True, help="extracted SPEF")
    parser.add_argument("--estimate", required=True, help="placement estimate SPEF of the same netlist")
    parser.add_argument("--signal", nargs=2, type=float, required=True, metavar=("R", "C"),
                        help="per-micron R (kohm) and C (pF) of the estimate's signal model")
    parser.add_argument("--clock", nargs=2, type=float, required=True, metavar=("R", "C"))
    parser.add_argument("--congestion", required=True, help="global router's congestion report")
    parser.add_argument("--global-route", action="append", default=[], metavar="LABEL=SPEF",
                        help="global-route estimate SPEF of the same netlist")
    args = parser.parse_args()

    rows = read_table(args.nets)
    routed = read_spef(args.routed)
    estimate = read_spef(args.estimate)
    congested = read_congestion(args.congestion)
    with open(args.nets.replace(".tsv", "_macros.tsv")) as stream:
        macros = [line.split("\t") for line in stream if line.strip()]
    banks = [[float(value) for value in fields[1:]] for fields in macros if "256x" in fields[0]]
    if not banks:
        sys.exit("wire_model: no bank macros listed")
    stack_x = min(box[0] for box in banks)
    stack_top = max(box[3] for box in banks)

    # Steiner length of each net from the estimate's capacitance
    for name, row in rows.items():
        model = args.clock if row["kind"] == "clock" else args.signal
        row["steiner"] = estimate[name][0] / model[1] if name in estimate else 0.0
        row["routed"] = sum(row[layer] for layer in ["Metal1"] + LAYERS + ["TopMetal1", "TopMetal2"])
        row["guide"] = sum(row[f"guide_{layer}"] for layer in LAYERS)
        row["vias"] = sum(row[cut] for cut in CUTS)
    wired = [(name, row) for name, row in rows.items()
             if name in routed and row["routed"] > 0 and row["steiner"] > 0]
    signal = [(name, row) for name, row in wired if row["kind"] == "signal"]
    long_nets = [(name, row) for name, row in signal if row["steiner"] >= LONG]
    missing = [name for name, row in rows.items() if row["routed"] > 0 and name not in routed]
    print(f"{len(wired)} routed nets with a Steiner length, {len(missing)} routed nets missing from the SPEF")
    if missing:
        sys.exit("wire_model: the SPEF does not cover the routed nets")

    print()
    print("Per micron by kind (ohm, fF)")
    print("kind | nets | routed um | Steiner um | HPWL um | detour | R/routed | C/routed | R/Steiner | C/Steiner")
    for kind in ("signal", "clock"):
        chosen = [(name, row) for name, row in wired if row["kind"] == kind]
        steiner, length, resistance, capacitance = totals(chosen, routed)
        hpwl = sum(row["hpwl"] for _, row in chosen)
        print(f"{kind} | {len(chosen)} | {length:.0f} | {steiner:.0f} | {hpwl:.0f} | {length / steiner:.3f} | "
              f"{resistance / length:.3f} | {capacitance / length:.4f} | "
              f"{resistance / steiner:.3f} | {capacitance / steiner:.4f}")

    print()
    print("Signal nets by Steiner length (ohm, fF per Steiner micron)")
    print("Steiner um | nets | detour | Metal2 | Metal3 | Metal4 | Metal5 | vias per net | R | C")
    for low, high in BINS:
        chosen = [(name, row) for name, row in signal
                  if row["steiner"] >= low and (high is None or row["steiner"] < high)]
        steiner, length, resistance, capacitance = totals(chosen, routed)
        shares = [sum(row[layer] for _, row in chosen) / length * 100 for layer in LAYERS]
        vias = sum(row["vias"] for _, row in chosen) / len(chosen)
        label = f"{low} to {high}" if high else f"over {low}"
        print(f"{label} | {len(chosen)} | {length / steiner:.3f} | "
              + " | ".join(f"{share:.0f}%" for share in shares)
              + f" | {vias:.1f} | {resistance / steiner:.3f} | {capacitance / steiner:.4f}")

    print()
    print("Least-squares fit over routed signal nets (ohm or fF per micron or per cut)")
    layer_resistance, spread = fit(signal, routed, 1, [])
    print(f"R, all nets, residual {spread * 100:.1f}%: "
          + ", ".join(f"{key} {value:.4g}" for key, value in layer_resistance.items()))
    layer_capacitance, spread = fit(long_nets, routed, 0, ["pins"])
    print(f"C, nets over {LONG:.0f} um with a term per pin, residual {spread * 100:.0f}%: "
          + ", ".join(f"{key} {value * 1e3:.4g}" for key, value in layer_capacitance.items()))

    print()
    print(f"Detours of signal nets over {LONG:.0f} um Steiner")
    print("class | nets | global route / Steiner | routed / Steiner | routed / global route "
          "| Metal4 and Metal5 | C per Steiner um (fF) | share of the excess length")
    excess = sum(row["routed"] - row["steiner"] for _, row in long_nets)

    def region(row):
        centre_x = (row["xmin"] + row["xmax"]) / 2
        centre_y = (row["ymin"] + row["ymax"]) / 2
        if centre_x < stack_x:
            return "west arm"
        return "north arm" if centre_y > stack_top else "bank stack"

    classes = [
        ("spans a macro from south to north", lambda name, row: row["upright"] > 0),
        ("spans a macro from west to east only", lambda name, row: row["upright"] == 0 and row["across"] > 0),
        ("no macro, through an overflowing gcell",
         lambda name, row: row["upright"] == 0 and row["across"] == 0 and name in congested),
        ("no macro, no overflow",
         lambda name, row: row["upright"] == 0 and row["across"] == 0 and name not in congested),
        ("all", lambda name, row: True),
    ]
    for place in ("west arm", "north arm", "bank stack"):
        classes.append((place, lambda name, row, place=place: region(row) == place))
    for label, test in classes:
        chosen = [(name, row) for name, row in long_nets if test(name, row)]
        if not chosen:
            print(f"{label} | 0")
            continue
        steiner, length, _, capacitance = totals(chosen, routed)
        guide = sum(row["guide"] for _, row in chosen)
        upper = sum(row["Metal4"] + row["Metal5"] for _, row in chosen) / length
        share = sum(row["routed"] - row["steiner"] for _, row in chosen) / excess
        print(f"{label} | {len(chosen)} | {guide / steiner:.3f} | {length / steiner:.3f} | {length / guide:.3f} | "
              f"{upper * 100:.0f}% | {capacitance / steiner:.4f} | {share * 100:.0f}%")

    print()
    print("Routed length of signal nets over the pins' extent, by direction")
    print("class | vertical (Metal2, Metal4) / height | horizontal (Metal3, Metal5) / width")
    for label, test in classes[-3:] + classes[:1]:
        chosen = [row for name, row in long_nets if test(name, row)]
        vertical = sum(row["Metal2"] + row["Metal4"] for row in chosen)
        horizontal = sum(row["Metal3"] + row["Metal5"] for row in chosen)
        height = sum(row["ymax"] - row["ymin"] for row in chosen)
        width = sum(row["xmax"] - row["xmin"] for row in chosen)
        print(f"{label} | {vertical / height:.2f} | {horizontal / width:.2f}")

    # Global-route estimates against the extraction
    for item in args.global_route:
        label, path = item.split("=", 1)
        estimated = read_spef(path)
        print()
        print(f"Global-route estimate {label} over extraction, signal nets by Steiner length")
        print("Steiner um | nets | C | R")
        for low, high in BINS:
            chosen = [name for name, row in signal
                      if row["steiner"] >= low and (high is None or row["steiner"] < high)]
            capacitance = sum(estimated[name][0] for name in chosen) / sum(routed[name][0] for name in chosen)
            resistance = sum(estimated[name][1] for name in chosen) / sum(routed[name][1] for name in chosen)
            label = f"{low} to {high}" if high else f"over {low}"
            print(f"{label} | {len(chosen)} | {capacitance:.2f} | {resistance:.2f}")

    # Placement model from the long signal nets and all clock nets
    steiner, _, resistance_total, capacitance_total = totals(long_nets, routed)
    clocks = [(name, row) for name, row in wired if row["kind"] == "clock"]
    clock_steiner, _, clock_resistance, clock_capacitance = totals(clocks, routed)
    print()
    print("Proposed model (kohm and pF per micron, as set_layer_rc and set_wire_rc take them)")
    for layer in LAYERS:
        print(f"set_layer_rc -layer {layer} -resistance {layer_resistance[layer] * 1e-3:.2E} "
              f"-capacitance {layer_capacitance[layer]:.2E}")
    for cut in CUTS:
        print(f"set_layer_rc -via {cut} -resistance {layer_resistance[cut] * 1e-3:.2E}")
    print(f"set_wire_rc -signal -resistance {resistance_total / steiner * 1e-3:.2E} "
          f"-capacitance {capacitance_total / steiner * 1e-3:.2E}")
    print(f"set_wire_rc -clock -resistance {clock_resistance / clock_steiner * 1e-3:.2E} "
          f"-capacitance {clock_capacitance / clock_steiner * 1e-3:.2E}")


main()
