#!/usr/bin/env python3
# Slack correlation by stage

import argparse
import csv
import math
import sys


def plain(name):
    return name.replace("\\", "")


def read_stage(folder):
    slacks = {}
    with open(f"{folder}/endpoints.tsv") as stream:
        for line in stream:
            pin, slack = line.rstrip("\n").split("\t")
            slacks[plain(pin)] = float(slack)
    paths = {}
    with open(f"{folder}/paths.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            paths.setdefault(plain(row["endpoint"]), []).append(row)
    with open(f"{folder}/summary.txt") as stream:
        summary = stream.read().split()
    return slacks, paths, dict(zip(summary[0::2], summary[1::2]))


def read_nets(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[plain(row["net"])] = row
    return rows


def errors(stage, reference, pins):
    differences = [stage[pin] - reference[pin] for pin in pins if pin in stage]
    if len(differences) != len(pins):
        sys.exit(f"wire_model: {len(pins) - len(differences)} endpoints missing from a stage")
    mean = sum(differences) / len(differences)
    rms = math.sqrt(sum(value ** 2 for value in differences) / len(differences))
    return mean, rms, max(differences, key=abs)


def path_nets(rows):
    """Nets between a driver and its load along the path"""
    nets = []
    for row in rows:
        if row["direction"] == "input" and row["net"] and plain(row["net"]) not in nets:
            nets.append(plain(row["net"]))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="routed wire lengths by net")
    parser.add_argument("--reference", required=True, help="stage folder of the routed timing")
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=FOLDER")
    parser.add_argument("--endpoints", required=True, help="endpoints of the path table")
    parser.add_argument("--distinct", type=int, default=0,
                        help="also list the worst traced endpoint behind each of this many longest nets")
    args = parser.parse_args()

    reference, reference_paths, reference_summary = read_stage(args.reference)
    stages = []
    for item in args.stage:
        label, folder = item.split("=", 1)
        stages.append((label, *read_stage(folder)))
    with open(args.endpoints) as stream:
        chosen = [plain(line.split("\t")[0]) for line in stream if line.strip()]
    nets = read_nets(args.nets)
    failing = [pin for pin, slack in reference.items() if slack < 0]

    # Totals and errors against the routed slack
    print(f"Routed: WNS {reference_summary['wns']} ns, TNS {reference_summary['tns']} ns, "
          f"{reference_summary['failing']} failing endpoints")
    print()
    print("stage | WNS | TNS | failing | 20 paths: mean error, rms, worst | "
          f"{len(failing)} endpoints under zero routed slack: mean error, rms")
    for label, slacks, _, summary in stages:
        mean, rms, worst = errors(slacks, reference, chosen)
        all_mean, all_rms, _ = errors(slacks, reference, failing)
        print(f"{label} | {summary['wns']} | {summary['tns']} | {summary['failing']} | "
              f"{mean:+.3f}, {rms:.3f}, {worst:+.3f} | {all_mean:+.3f}, {all_rms:.3f}")

    # One row per path with its longest routed net
    def longest(pin):
        lengths = []
        for net in path_nets(reference_paths[pin]):
            row = nets[net]
            length = sum(float(row[layer]) for layer in ("Metal2", "Metal3", "Metal4", "Metal5"))
            lengths.append((length, net, row))
        return max(lengths)

    def table(pins):
        labels = " | ".join(label for label, *_ in stages)
        print(f"endpoint | {labels} | routed | longest net | pins | HPWL | routed length | detour "
              "| Metal4 and Metal5 | macros spanned")
        for pin in pins:
            slacks = " | ".join(f"{stage[pin]:+.3f}" for _, stage, *_ in stages)
            length, net, row = longest(pin)
            hpwl = float(row["hpwl"])
            upper = (float(row["Metal4"]) + float(row["Metal5"])) / length if length else 0.0
            print(f"{pin} | {slacks} | {reference[pin]:+.3f} | {net} | {row['pins']} | {hpwl:.0f} | "
                  f"{length:.0f} | {length / hpwl if hpwl else 0:.2f} | {upper * 100:.0f}% | {row['upright']}")

    print()
    table(chosen)

    # Worst traced endpoint behind each longest net
    if args.distinct:
        seen = set()
        picked = []
        for pin in sorted(reference_paths, key=reference.get):
            net = longest(pin)[1]
            if net not in seen:
                seen.add(net)
                picked.append(pin)
            if len(picked) == args.distinct:
                break
        print()
        print(f"Worst endpoint behind each of the first {len(picked)} longest nets, "
              f"from the {len(reference_paths)} traced routed paths")
        table(picked)

main()
