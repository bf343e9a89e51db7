# Gate netlist and Liberty readers

import json
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "mirror_buffer"
SRAM_NAMES = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]


def pdk_dir():
    root = os.environ.get("PDK_ROOT")
    if not root or not Path(root, "ihp-sg13g2").is_dir():
        fail("PDK_ROOT does not hold ihp-sg13g2")
    return Path(root, "ihp-sg13g2")


def stdcell_liberty():
    return pdk_dir() / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def sram_liberty(name):
    return pdk_dir() / f"libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"


def flow_results(variant):
    return ROOT / f"build/flow/{variant}/results/ihp-sg13g2/{TOP}/{variant}"


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(2)


# Run a tool and stop on a non-zero exit
def run(command, log=None, echo=None):
    shown = " ".join(str(part) for part in command)
    print(f"run: {shown if len(shown) < 160 else shown[:157] + '...'}", flush=True)
    process = subprocess.Popen([str(part) for part in command], text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    lines = []
    for line in process.stdout:
        lines.append(line)
        if echo and line.startswith(echo):
            print(line, end="", flush=True)
    process.wait()
    output = "".join(lines)
    if log:
        Path(log).write_text(output)
    if process.returncode != 0:
        print(output[-4000:])
        fail(f"{command[0]} exited with {process.returncode}" + (f", see {log}" if log else ""))
    return output


def write_netlist_from_odb(odb, netlist, log):
    if not Path(odb).is_file():
        fail(f"no database at {odb}")
    script = Path(netlist).with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script], log=log)
    if not Path(netlist).is_file():
        fail(f"openroad wrote no netlist from {odb}")


# Find the synthesized netlist, or write one from the placed or final database
def stage_netlist(variant, stage, work):
    results = flow_results(variant)
    if stage == "synth":
        for name in ("1_synth.v", "1_2_yosys.v"):
            if (results / name).is_file():
                return results / name
        fail(f"no 1_synth.v or 1_2_yosys.v in {results}")
    names = {"place": ["3_place.odb"], "final": ["6_final.odb"], "auto": ["6_final.odb", "3_place.odb"]}[stage]
    found = [results / name for name in names if (results / name).is_file()]
    if not found:
        fail(f"no {' or '.join(names)} in {results}")
    database = found[0]
    netlist = Path(work) / f"{database.stem}.v"
    if netlist.is_file() and netlist.stat().st_mtime > database.stat().st_mtime:
        print(f"netlist: {netlist.name} is newer than {database}", flush=True)
        return netlist
    print(f"netlist: writing {netlist.name} from {database}", flush=True)
    write_netlist_from_odb(database, netlist, Path(work) / f"{database.stem}.write.log")
    return netlist


# Copy a netlist with one pin of one instance reconnected
def edit_instance(netlist_path, instance, cell, pin, value, output):
    text = Path(netlist_path).read_text()
    start = re.search(re.escape(cell) + r"\s+\\?" + re.escape(instance) + r"\s*\(", text)
    if not start:
        fail(f"cannot find {instance} in {netlist_path}")
    end = text.index(");", start.end())
    body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({value})", text[start.end():end])
    if count != 1:
        fail(f"{instance} has no single {pin} connection")
    Path(output).write_text(text[:start.end()] + body + text[end:])


# Liberty

@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    kind: str = "logic"


GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*)\s*;')
CLOSE = re.compile(r'\}')


# Keep only pin directions, functions and the kind of each cell
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    pin = None
    token = re.compile(f"{GROUP.pattern}|{ATTRIBUTE.pattern}|{CLOSE.pattern}")
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
            elif kind in ("ff", "ff_bank") and cell is not None:
                cell.kind = "flop"
            elif kind in ("latch", "latch_bank") and cell is not None and cell.kind == "logic":
                cell.kind = "latch"
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip().strip('"')
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell.kind = "clock_gate"
            elif pin is not None and len(stack) == 3 and key == "direction":
                cell.directions[pin] = value
            elif pin is not None and len(stack) == 3 and key == "function":
                cell.functions[pin] = value.replace(" ", "")
        else:
            if not stack:
                continue
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
    return cells


def read_libraries():
    cells = read_liberty(stdcell_liberty())
    for name in SRAM_NAMES:
        cells.update(read_liberty(sram_liberty(name)))
    return cells


# Give 0 for a buffer, 1 for an inverter, None otherwise
def buffer_sense(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "")
    if function in (inputs[0], f"({inputs[0]})"):
        return 0
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
        return 1
    return None


# Netlist

@dataclass
class Instance:
    name: str
    cell: str
    pins: dict
    directions: dict


# Flat netlist read through Yosys
class Netlist:
    def __init__(self, path, work, libraries):
        self.path = Path(path)
        self.libraries = libraries
        json_path = Path(work) / (self.path.stem + ".json")
        script = [f"read_liberty -lib {stdcell_liberty()}"]
        script += [f"read_liberty -lib {sram_liberty(name)}" for name in SRAM_NAMES]
        script += [f"read_verilog {self.path}", f"hierarchy -top {TOP}", f"write_json {json_path}"]
        run(["yosys", "-q", "-l", Path(work) / (self.path.stem + ".yosys.log"), "-p", "; ".join(script)])
        module = json.loads(json_path.read_text())["modules"][TOP]

        # Index ports by bit
        self.ports = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            self.ports[name] = (port["direction"], len(port["bits"]))
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits.setdefault(bit, []).append((label, port["direction"]))

        # Prefer a named net over a generated one
        self.names = {}
        self.aliases = {}
        for name, net in module["netnames"].items():
            generated = name.startswith(("_", "$", "net"))
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.aliases.setdefault(bit, []).append(label)
                if bit not in self.names or not generated:
                    self.names[bit] = label

        # Index drivers and loads by bit
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for name, raw in module["cells"].items():
            name = name.lstrip("\\")
            directions = raw.get("port_directions", {})
            instance = Instance(name, raw["type"], {}, directions)
            for pin, bits in raw["connections"].items():
                instance.pins[pin] = bits[0] if len(bits) == 1 else bits
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
            self.instances[name] = instance

    def port_bit(self, label):
        for bit, entries in self.port_bits.items():
            if any(entry[0] == label for entry in entries):
                return bit
        return None

    def cell(self, instance):
        return self.libraries.get(self.instances[instance].cell)

    def kind(self, instance):
        cell = self.cell(instance)
        return cell.kind if cell else "macro"

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net bit {bit}")

    # Find the driver behind any buffers
    def source(self, bit):
        seen = set()
        while isinstance(bit, int) and bit not in seen and bit in self.driver:
            seen.add(bit)
            name, pin = self.driver[bit]
            cell = self.cell(name)
            if cell is None or buffer_sense(cell) is None:
                return name, pin
            inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
            bit = self.instances[name].pins.get(inputs[0])
        return None, None

    # Follow a net back through buffers, inverters and clock gates
    def trace_back(self, bit):
        seen = set()
        inverted = 0
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            if bit in self.port_bits:
                return self.port_bits[bit][0][0], inverted
            if bit not in self.driver:
                return None, inverted
            name, _ = self.driver[bit]
            cell = self.cell(name)
            sense = buffer_sense(cell) if cell else None
            if sense is not None:
                inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
                bit = self.instances[name].pins.get(inputs[0])
                inverted ^= sense
            elif cell and cell.kind == "clock_gate":
                bit = self.instances[name].pins.get("CLK")
            else:
                return f"{name} ({self.instances[name].cell})", inverted
        return (f"constant {bit}" if isinstance(bit, str) else None), inverted
