#!/usr/bin/env python3
# Four-state reset check

import argparse
import re
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

CLOCK_PERIOD_NS = 7.299
RING_PERIOD_NS = 50.0
RESET_NS = 200.0
Q_DELAY_NS = 0.1

# Control outputs and the data that each valid qualifies
CORE_CONTROL = [f"upd{port}_req_ready" for port in range(4)] + [f"upd{port}_rsp_valid" for port in range(4)] \
    + ["snp_req_ready", "snp_rsp_valid", "scan_out"]
RING_CONTROL = ["ring_out_valid"]
QUALIFIED = {f"upd{port}_rsp_valid": [f"upd{port}_rsp_code", f"upd{port}_rsp_index"] for port in range(4)}
QUALIFIED["snp_rsp_valid"] = ["snp_rsp_hit", "snp_rsp_data", "snp_rsp_poison"]
QUALIFIED["ring_out_valid"] = ["ring_out_data"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check that no output is unknown after reset")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--stage", default="auto", choices=["auto", "synth", "place", "final"],
                        help="netlist to simulate; auto takes the latest database")
    parser.add_argument("--netlist", help="simulate this netlist")
    parser.add_argument("--cycles", type=int, default=1000, help="clk cycles checked after reset")
    parser.add_argument("--drop-reset", nargs="?", const="auto", metavar="INSTANCE",
                        help="tie off the reset of one control flop first (auto: the one behind snp_rsp_valid)")
    return parser.parse_args()


def prepare_models(models):
    models.mkdir(parents=True, exist_ok=True)
    source = nl.pdk_dir() / "libs.ref/sg13g2_stdcell/verilog"
    adapted = models / "sg13g2_stdcell_icarus.v"
    text = (source / "sg13g2_stdcell.v").read_text()

    # Drop the timing checks, which Icarus rejects, and use the pins in place of their delayed copies
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    # Delay flop and latch outputs so that a register behind a deeper clock branch still samples the old value
    modules = re.split(r"(?=\bmodule\b)", text)
    delayed = 0
    for index, module in enumerate(modules):
        if re.search(r"\bihp_(dff|latch)", module) and "GCLK" not in module:
            modules[index], count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({Q_DELAY_NS}) (\1,", module)
            delayed += count > 0
    if delayed < 10:
        nl.fail(f"delayed the outputs of only {delayed} sequential cells in {source}")
    adapted.write_text("".join(modules))

    files = [adapted, source / "sg13g2_udp.v"]
    sram = nl.pdk_dir() / "libs.ref/sg13g2_sram/verilog"
    files += [sram / f"{name}.v" for name in nl.SRAM_NAMES]
    files.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files


def build_testbench(netlist, work, cycles):
    ports = netlist.ports
    missing = [name for name in CORE_CONTROL + RING_CONTROL + sum(QUALIFIED.values(), []) if name not in ports]
    if missing:
        nl.fail(f"the netlist lacks the outputs {', '.join(missing)}")
    lines = ["// Four-state reset testbench", "", "`timescale 1ns/1ps", "", "module four_state_tb;", "",
             f"    localparam int CYCLES = {cycles};", ""]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    logic {vector}{name} = '0;" if direction == "input" else f"    wire  {vector}{name};")
    connections = ",\n".join(f"        .{name}({name})" for name in sorted(ports))
    lines += ["", f"    {nl.TOP} dut (\n{connections}\n    );", ""]
    lines += [
        f"    always #({CLOCK_PERIOD_NS / 2}) clk = ~clk;",
        f"    always #({RING_PERIOD_NS / 2}) ring_clk = ~ring_clk;",
        "",
        "    int unknowns = 0;",
        "    int cycle = 0;",
        "    bit checking = 1'b0;",
        "",
        "    task automatic flag(input string name, input string what, inout int count);",
        "        unknowns++;",
        "        count++;",
        "        if (count == 1)",
        "            $display(\"four-state: X on %s at %0t ps, clk cycle %0d after reset, %s\", name, $time, cycle, what);",
        "    endtask",
        "",
    ]

    # Count unknown samples of each output
    checked = []
    for clock, controls in (("clk", CORE_CONTROL), ("ring_clk", RING_CONTROL)):
        for name in controls:
            checked.append((clock, name, None))
            checked += [(clock, data, name) for data in QUALIFIED.get(name, [])]
    lines += [f"    int unknown_{name} = 0;" for _, name, _ in checked] + [""]

    # Sample each domain on the falling edge of its own clock
    for clock in ("clk", "ring_clk"):
        lines.append(f"    always @(negedge {clock}) if (checking) begin")
        for _, name, valid in (entry for entry in checked if entry[0] == clock):
            if valid is None:
                lines.append(f"        if ((^{name}) === 1'bx) flag(\"{name}\", $sformatf(\"%b\", {name}), "
                             f"unknown_{name});")
            else:
                lines.append(f"        if ({valid} === 1'b1 && (^{name}) === 1'bx) "
                             f"flag(\"{name}\", \"while {valid} is high\", unknown_{name});")
        lines += ["    end", ""]

    # Report the count of each output and the control values reached
    report = []
    for _, name, _ in checked:
        report.append(f"        if (unknown_{name} != 0) $display(\"four-state: %0d unknown samples on {name}\", "
                      f"unknown_{name});")
    values = " ".join(f"{name}=%b" for name in CORE_CONTROL + RING_CONTROL)
    report.append(f"        $display(\"four-state: last values {values}\", "
                  + ", ".join(CORE_CONTROL + RING_CONTROL) + ");")

    lines += [
        "    initial begin",
        "        rst_n = 1'b0;",
        "        ring_rst_n = 1'b0;",
        f"        $display(\"four-state: resets asserted for {RESET_NS:.0f} ns\");",
        f"        #({RESET_NS} + 1.0) rst_n = 1'b1;",
        "        #3 ring_rst_n = 1'b1;",
        "        $display(\"four-state: resets released at %0t ps\", $time);",
        "        checking = 1'b1;",
        "        repeat (CYCLES) begin",
        "            @(posedge clk);",
        "            cycle++;",
        "            if (cycle % 100 == 0)",
        "                $display(\"four-state: cycle %0d, %0d unknown samples so far\", cycle, unknowns);",
        "        end",
        *report,
        "        $display(\"four-state: checked %0d clk cycles, %0d unknown samples\", CYCLES, unknowns);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path = work / "four_state_tb.sv"
    path.write_text("\n".join(lines))
    return path


# Pick the snp_rsp_valid flop, which holds its value while snp_rsp_ready is low
def choose_victim(netlist):
    name, _ = netlist.source(netlist.port_bit("snp_rsp_valid"))
    if name is None or netlist.kind(name) != "flop" or "RESET_B" not in netlist.instances[name].pins:
        nl.fail("snp_rsp_valid is not driven by a flop with a reset, name one with --drop-reset")
    return name


def main():
    arguments = parse_arguments()
    started = time.time()
    work = nl.ROOT / "build/checks" / arguments.variant
    work.mkdir(parents=True, exist_ok=True)

    # Find the netlist
    if arguments.netlist:
        netlist_path = Path(arguments.netlist).resolve()
        if not netlist_path.is_file():
            nl.fail(f"no netlist at {netlist_path}")
    else:
        netlist_path = nl.stage_netlist(arguments.variant, arguments.stage, work)
    netlist = nl.Netlist(netlist_path, work, nl.read_libraries())
    flops = [name for name in netlist.instances if netlist.kind(name) == "flop"]
    print(f"four-state: {netlist_path.name}, {len(netlist.instances)} instances, {len(flops)} flops", flush=True)

    # Remove one reset for the self-test
    if arguments.drop_reset:
        victim = choose_victim(netlist) if arguments.drop_reset == "auto" else arguments.drop_reset
        if victim not in netlist.instances:
            nl.fail(f"no instance {victim}")
        bad_path = work / f"{netlist_path.stem}_no_reset.v"
        nl.edit_instance(netlist_path, victim, netlist.instances[victim].cell, "RESET_B", "1'b1", bad_path)
        print(f"four-state: tied the reset of {victim} high in {bad_path.name}", flush=True)
        netlist_path = bad_path

    # Build with the kit's models
    testbench = build_testbench(netlist, work, arguments.cycles)
    models = prepare_models(work.parent / "models")
    binary = work / "four_state.vvp"
    print(f"four-state: compiling with Icarus ({time.time() - started:.0f} s)", flush=True)
    nl.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", binary,
            *models, netlist_path, testbench], log=work / "four_state_build.log")

    # Run and judge
    print(f"four-state: simulating {arguments.cycles} clk cycles after reset ({time.time() - started:.0f} s)",
          flush=True)
    output = nl.run(["vvp", "-n", binary], log=work / "four_state_sim.log", echo="four-state:")
    summary = re.search(r"checked (\d+) clk cycles, (\d+) unknown samples", output)
    elapsed = time.time() - started
    if not summary:
        print(f"four-state: FAIL, the simulation did not finish ({elapsed:.0f} s)")
        return 2
    unknowns = int(summary.group(2))
    if unknowns:
        print(f"four-state: FAIL, {unknowns} unknown samples in {netlist_path.name} ({elapsed:.0f} s)")
        return 1
    print(f"four-state: PASS, {netlist_path.name}, {summary.group(1)} clk cycles ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    # Keep exit code 1 for a failed check, so that a crash never passes the self-test
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
