#!/usr/bin/env python3
# Scan chain flush

import argparse
import random
import re
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

CHAINS = 8
CHAIN_CLOCK = ["clk"] * 7 + ["ring_clk"]
MARGIN = 16
HIGH_INPUTS = ("rst_n", "ring_rst_n", "scan_mode", "scan_en")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a placed netlist")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--stage", default="auto", choices=["auto", "place", "final"],
                        help="database to write the netlist from; auto takes the latest")
    parser.add_argument("--netlist", help="use this netlist in place of one written from the database")
    parser.add_argument("--cut-scan", action="store_true",
                        help="cut the scan input of one flop in the middle of chain 0 first")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# Collect the sync_cell instance names from the RTL
def sync_instance_names():
    pattern = re.compile(r"\bsync_cell\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S)
    names = set()
    for path in sorted((nl.ROOT / "rtl").glob("*.sv")):
        names.update(pattern.findall(path.read_text()))
    if not names:
        nl.fail("found no sync_cell instance in rtl/")
    return names


class ChainTracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = sorted(name for name in netlist.instances if netlist.kind(name) == "flop")

    def is_scan_flop(self, name):
        pins = self.netlist.instances[name].pins
        return "SCD" in pins and "SCE" in pins

    # Walk forward through buffers, lockup latches and the scan_out gate
    def follow(self, bit):
        netlist = self.netlist
        flops, ports, latches = [], [], []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            for label, direction in netlist.port_bits.get(bit, []):
                if direction == "output":
                    ports.append((label, parity))
            for name, pin in netlist.loads.get(bit, []):
                instance = netlist.instances[name]
                cell = netlist.cell(name)
                if cell is None:
                    continue
                sense = nl.buffer_sense(cell)
                if cell.kind == "flop" and pin == "SCD":
                    flops.append((name, parity))
                elif sense is not None:
                    output = [p for p, d in cell.directions.items() if d == "output"][0]
                    pending.append((instance.pins.get(output), parity ^ sense))
                elif cell.kind == "latch" and pin == "D":
                    latches.append(name)
                    pending.append((instance.pins.get("Q"), parity))
                elif cell.functions.get("X") in ("(A*B)", "A*B", "(A&B)"):
                    other = instance.pins.get("B" if pin == "A" else "A")
                    if netlist.trace_back(other)[0] == "scan_mode":
                        pending.append((instance.pins.get("X"), parity))
        return flops, ports, latches

    # List one chain in shift order, with its inversion and any fault
    def trace(self, index):
        netlist = self.netlist
        bit = netlist.port_bit(f"scan_in[{index}]")
        if bit is None:
            return [], 0, [], f"no port scan_in[{index}]"
        chain, latches, parity = [], [], 0
        on_chain = set()
        while True:
            flops, ports, passed = self.follow(bit)
            latches += passed
            if len(flops) > 1:
                names = ", ".join(name for name, _ in flops[:4])
                where = chain[-1][0] if chain else f"scan_in[{index}]"
                return chain, parity, latches, f"forks after {where} into {names}"
            if len(flops) == 1:
                name, sense = flops[0]
                if name in on_chain:
                    return chain, parity, latches, f"loops back to {name}"
                parity ^= sense
                chain.append((name, parity))
                on_chain.add(name)
                pins = netlist.instances[name].pins
                bit = pins.get("Q", pins.get("Q_N"))
                if "Q" not in pins:
                    parity ^= 1
                continue
            wanted = [sense for label, sense in ports if label == f"scan_out[{index}]"]
            if wanted:
                return chain, parity ^ wanted[0], latches, None
            where = chain[-1][0] if chain else f"scan_in[{index}]"
            others = ", ".join(label for label, _ in ports)
            if others:
                return chain, parity, latches, f"ends at {others} after {where}"
            return chain, parity, latches, f"is broken after {where}"


def build_testbench(netlist, work, cycles):
    lines = ["// Scan shift testbench", "", "`timescale 1ns/1ps", "", "module scan_tb;", "",
             f"    localparam int CYCLES = {cycles};", ""]
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name in HIGH_INPUTS else "'0"
            lines.append(f"    logic {vector}{name} = {value};")
        else:
            lines.append(f"    wire  {vector}{name};")
    lines += ["", "    logic [7:0] stimulus [0:2*CYCLES-1];", "    int cycle;", ""]
    connections = ",\n".join(f"        .{name}({name})" for name in sorted(netlist.ports))
    lines += [f"    {nl.TOP} dut (\n{connections}\n    );", ""]
    lines += [
        "    initial begin",
        f"        $readmemb(\"{work}/scan_stimulus.mem\", stimulus);",
        "        #10;",
        "",
        "        $display(\"scan: shifting %0d cycles on clk\", CYCLES);",
        "        for (cycle = 0; cycle < CYCLES; cycle++) begin",
        "            scan_in[6:0] = stimulus[cycle][6:0];",
        "            #2 $display(\"sample clk %0d %b\", cycle, scan_out);",
        "            clk = 1'b1;",
        "            #5 clk = 1'b0;",
        "            #3;",
        "        end",
        "",
        "        $display(\"scan: shifting %0d cycles on ring_clk\", CYCLES);",
        "        for (cycle = 0; cycle < CYCLES; cycle++) begin",
        "            scan_in[7] = stimulus[CYCLES + cycle][7];",
        "            #2 $display(\"sample ring_clk %0d %b\", cycle, scan_out);",
        "            ring_clk = 1'b1;",
        "            #5 ring_clk = 1'b0;",
        "            #3;",
        "        end",
        "",
        "        $display(\"scan: shift done\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path = work / "scan_tb.sv"
    path.write_text("\n".join(lines))
    return path


# Give each chain an alternating, a random and an inverted alternating pattern
def stimulus_streams(longest, seed):
    depth = longest + MARGIN
    streams = []
    for index in range(CHAINS):
        generator = random.Random(seed * 100 + index)
        alternating = [(cycle + index) % 2 for cycle in range(depth)]
        scrambled = [generator.randint(0, 1) for _ in range(depth)]
        streams.append(alternating + scrambled + [1 - bit for bit in alternating])
    return streams


def write_stimulus(path, streams):
    cycles = len(streams[0])
    rows = []
    for phase in range(2):
        for cycle in range(cycles):
            value = 0
            for index in range(CHAINS):
                if (index == 7) == (phase == 1):
                    value |= streams[index][cycle] << index
            rows.append(f"{value:08b}")
    path.write_text("\n".join(rows) + "\n")


# Model the cells from Liberty and the SRAMs as empty shells
def prepare_models(work):
    models = work.parent / "models"
    models.mkdir(parents=True, exist_ok=True)
    cells = models / "stdcell_liberty.v"
    if not cells.is_file() or cells.stat().st_mtime < nl.stdcell_liberty().stat().st_mtime:
        nl.run(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {nl.stdcell_liberty()}; write_verilog -noattr {cells}"])
    shells = models / "sram_shells.v"
    if not shells.is_file():
        reads = "; ".join(f"read_liberty -lib {nl.sram_liberty(name)}" for name in nl.SRAM_NAMES)
        nl.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {shells}"])
    return [cells, shells, nl.ROOT / "scripts/clock_gate_cells.v"]


def compare(outputs, stream, length, parity):
    errors = 0
    first = None
    for cycle in range(length, len(stream)):
        expected = stream[cycle - length] ^ parity
        if outputs[cycle] != expected:
            errors += 1
            if first is None:
                first = cycle
    return errors, first


# Find a shift depth and inversion that explain the output
def observed_length(outputs, stream):
    for length in range(len(stream) - 2 * MARGIN):
        for parity in (0, 1):
            if compare(outputs, stream, length, parity)[0] == 0:
                return length, parity
    return None, None


def main():
    arguments = parse_arguments()
    started = time.time()
    work = nl.ROOT / "build/checks" / arguments.variant
    work.mkdir(parents=True, exist_ok=True)
    libraries = nl.read_libraries()

    # Write the netlist
    if arguments.netlist:
        netlist_path = Path(arguments.netlist).resolve()
        if not netlist_path.is_file():
            nl.fail(f"no netlist at {netlist_path}")
    else:
        netlist_path = nl.stage_netlist(arguments.variant, arguments.stage, work)
    netlist = nl.Netlist(netlist_path, work, libraries)
    tracer = ChainTracer(netlist)

    # Cut one scan connection for the self-test
    if arguments.cut_scan:
        chain, _, _, fault = tracer.trace(0)
        if fault or len(chain) < 3:
            nl.fail("chain 0 must be whole and at least three flops long to cut it")
        victim = chain[len(chain) // 2][0]
        bad_path = work / f"{netlist_path.stem}_cut.v"
        nl.edit_instance(netlist_path, victim, netlist.instances[victim].cell, "SCD", "1'b0", bad_path)
        print(f"scan: cut the scan input of {victim} in {bad_path.name}", flush=True)
        netlist = nl.Netlist(bad_path, work, libraries)
        tracer = ChainTracer(netlist)
    print(f"scan: {len(netlist.instances)} instances, {len(tracer.flops)} flops "
          f"({time.time() - started:.0f} s)", flush=True)

    # Trace the chains
    problems = []
    chains = []
    sync_names = sync_instance_names()
    sync_first = re.compile(r"(^|\.)(" + "|".join(sorted(sync_names)) + r")(\[\d+\])*\.first($|[^\w])")
    for index in range(CHAINS):
        chain, parity, latches, fault = tracer.trace(index)
        domains = {}
        for name, _ in chain:
            root, _ = netlist.trace_back(netlist.instances[name].pins.get("CLK"))
            domains.setdefault(root, []).append(name)
        chains.append({"flops": chain, "parity": parity, "fault": fault, "domains": domains})
        if fault:
            problems.append(f"chain {index} {fault}")
        if not chain:
            problems.append(f"chain {index} holds no flop")
        if len(domains) > 1:
            counts = ", ".join(f"{root} ({len(names)})" for root, names in domains.items())
            problems.append(f"chain {index} crosses clock domains: {counts}")
        elif domains and CHAIN_CLOCK[index] not in domains:
            problems.append(f"chain {index} runs on {next(iter(domains))}, not {CHAIN_CLOCK[index]}")

        # Check scan enables and synchronizer stages
        for position, (name, _) in enumerate(chain):
            enable, inverted = netlist.trace_back(netlist.instances[name].pins.get("SCE"))
            if enable != "scan_en" or inverted:
                problems.append(f"chain {index}: {name} takes its scan enable from {enable}")
            q_bit = netlist.instances[name].pins.get("Q")
            labels = [name] + [label for label in netlist.aliases.get(q_bit, [])]
            if not any(sync_first.search(label) for label in labels):
                continue
            stage = name if sync_first.search(name) else f"{name} ({netlist.net_name(q_bit)})"
            if position == len(chain) - 1 and not fault:
                problems.append(f"chain {index} ends on the synchronizer first stage {stage}")
            elif position < len(chain) - 1:
                successor = chain[position + 1][0]
                if netlist.instances[successor].pins.get("D") != q_bit:
                    problems.append(f"chain {index}: synchronizer first stage {stage} feeds the scan input "
                                    f"of {successor}, which is not its second stage")
        lockups = f", {len(latches)} lockup latches" if latches else ""
        print(f"scan: chain {index} traced, {len(chain)} flops on {', '.join(domains) or 'no clock'}{lockups}"
              + (f", {fault}" if fault else ""), flush=True)

    # Count flops left off the chains
    chained = {name for entry in chains for name, _ in entry["flops"]}
    loose = [name for name in tracer.flops if name not in chained]
    if loose:
        shown = ", ".join(loose[:8]) + (" ..." if len(loose) > 8 else "")
        problems.append(f"{len(loose)} flops are on no chain: {shown}")
    plain = [name for name in tracer.flops if not tracer.is_scan_flop(name)]
    if plain:
        problems.append(f"{len(plain)} flops have no scan input: {', '.join(plain[:8])}")

    # Build the simulation
    lengths = [len(entry["flops"]) for entry in chains]
    streams = stimulus_streams(max(lengths) + len(loose), arguments.seed)
    cycles = len(streams[0])
    write_stimulus(work / "scan_stimulus.mem", streams)
    testbench = build_testbench(netlist, work, cycles)
    models = prepare_models(work)
    build = work / "verilator"
    print(f"scan: building {netlist.path.name} with Verilator ({time.time() - started:.0f} s)", flush=True)
    nl.run(["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
            "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_tb",
            "-CFLAGS", "-O1", "--Mdir", build, "-o", "scan_tb", *models, netlist.path, testbench],
           log=work / "verilator_build.log")

    # Shift the patterns
    print(f"scan: shifting {cycles} cycles a domain ({time.time() - started:.0f} s)", flush=True)
    output = nl.run([build / "scan_tb"], log=work / "scan_sim.log", echo="scan:")
    samples = {"clk": [None] * cycles, "ring_clk": [None] * cycles}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "sample":
            samples[fields[1]][int(fields[2])] = fields[3]
    if any(value is None for values in samples.values() for value in values):
        nl.fail("the simulation printed fewer samples than it shifted")

    # Check every chain at scan_out
    print("scan: chain  clock     flops  inverted  result")
    for index, entry in enumerate(chains):
        clock = CHAIN_CLOCK[index]
        outputs = [int(value[7 - index]) if value[7 - index] in "01" else 2 for value in samples[clock]]
        length = len(entry["flops"])
        if entry["fault"]:
            found, parity = observed_length(outputs, streams[index])
            result = "broken" if found is None else f"shifts through {found}, trace failed"
            problems.append(f"chain {index} does not shift" if found is None
                            else f"chain {index} shifts through {found} flops but its trace failed")
        else:
            errors, first = compare(outputs, streams[index], length, entry["parity"])
            if errors:
                found, parity = observed_length(outputs, streams[index])
                seen = "no consistent depth" if found is None else f"a depth of {found}"
                result = f"FAIL, {errors} bits wrong from cycle {first}, {seen}"
                problems.append(f"chain {index} shifts wrongly ({errors} bits, {seen})")
            else:
                result = f"pass, {cycles - length} bits checked"
        inverted = "yes" if entry["parity"] else "no"
        print(f"scan: {index:<6} {clock:<9} {length:<6} {inverted:<9} {result}", flush=True)

    # Report
    elapsed = time.time() - started
    print(f"scan: {sum(lengths)} of {len(tracer.flops)} flops on {CHAINS} chains, "
          f"longest {max(lengths)}, {elapsed:.0f} s")
    if problems:
        for problem in problems:
            print(f"scan: FAIL {problem}")
        print(f"scan: FAIL, {len(problems)} problems in {netlist.path.name}")
        return 1
    print(f"scan: PASS, {netlist.path.name}")
    return 0


if __name__ == "__main__":
    # Keep exit code 1 for a failed check, so that a crash never passes the self-test
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
