#!/usr/bin/env python3
# Formal checks of the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join("build", "formal")

# The mutants check leaves clear_delayed[2] of the ring bridge inverted as a survivor. The inversion reaches
# only clear_last[2] and counter_clear[2], and the core side is inactive in the first cycle after any reset,
# so the miter must hold. Inverting clear_last[2] instead pulses the clear in every idle cycle.
CLEAR_MUTANT = {
    "name": "clear_delayed",
    "title": "ring bridge with clear_delayed[2] inverted against the RTL",
    "changed_title": "ring bridge with clear_last[2] inverted against the RTL",
    "kind": "miter",
    "sources": ["rtl/ring_bridge.sv", "rtl/sync_cell.sv"],
    "top": "ring_bridge",
    "mutation": "-mode inv -cell $driver$clear_delayed -port Q -portbit 2",
    "changed": "-mode inv -cell $driver$clear_last -port Q -portbit 2",
    "engine": "abc pdr",
    "depth": None,
    "timeout": 1800,
}

# The Interface drops a scrub write-back in a cycle in which a snoop releases an entry. The scrubber starts a
# read only in a slot that the snoop pipeline offers, so no write-back can meet a release. Without the
# stage-5 term of that slot, a read may start in cycle 6 of a hit and decode in its release cycle.
SCRUB_RELEASE = {
    "name": "scrub_release",
    "title": "scrub write-back never in a snoop release cycle",
    "changed_title": "the same without the stage-5 term of the scrub slot",
    "kind": "property",
    "sources": ["rtl/snoop_pipeline.sv", "rtl/scrubber.sv", "rtl/clock_gate.sv"],
    "top": "scrub_release",
    "property": "tests/formal/scrub_release.sv",
    "changed": ("rtl/snoop_pipeline.sv", " & ~stage[5]", ""),
    "engine": "smtbmc yices",
    "depth": 16,
    "timeout": 600,
}

# The snoop matches each way's stored tag against its own without waiting for the correction. The match
# must equal the corrected tag's compare, and the decoder's parity classification the column match, for
# every stored word. Dropping the check word's term from the one-bit case matches a tag two bits off.
TAG_MATCH = {
    "name": "tag_match",
    "title": "tag match ahead of correction against the corrected compare",
    "changed_title": "the same without the check word's term of the one-bit case",
    "kind": "property",
    "sources": ["rtl/tag_match.sv", "rtl/secded_32_26.sv"],
    "top": "tag_match_check",
    "property": "tests/formal/tag_match.sv",
    "changed": ("rtl/tag_match.sv", " & ~|check_difference", ""),
    "engine": "smtbmc yices",
    "depth": 1,
    "timeout": 600,
}

CHECKS = [CLEAR_MUTANT, SCRUB_RELEASE, TAG_MATCH]


def log(message):
    print(f"formal: {message}", flush=True)


# Write the yosys script that builds the design under proof
def yosys_script(check, folder, changed):
    design = os.path.join(folder, "design.il")
    if check["kind"] == "miter":
        mutation = check["changed"] if changed else check["mutation"]
        return "\n".join([
            f"read_slang {' '.join(check['sources'])} --top {check['top']}",
            "proc",
            "flatten",
            "opt_clean",
            f"rename {check['top']} gold",
            "copy gold gate",
            f"mutate -module gate {mutation}",
            "miter -equiv -flatten -make_assert gold gate miter",
            "hierarchy -top miter",
            "zinit -all",
            f"write_rtlil {design}",
        ]) + "\n"
    sources = list(check["sources"])
    if changed:
        path, old, new = check["changed"]
        text = open(path).read()
        if text.count(old) != 1:
            raise RuntimeError(f"'{old.strip()}' occurs {text.count(old)} times in {path}, expected once")
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text.replace(old, new))
        sources[sources.index(path)] = copy
    return "\n".join([
        "read_verilog -sv scripts/clock_gate_cells.v",
        f"read_slang {' '.join(sources)}",
        f"read_verilog -formal -sv {check['property']}",
        f"hierarchy -top {check['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_rtlil {design}",
    ]) + "\n"


def sby_config(check):
    options = ["mode prove", f"timeout {check['timeout']}"]
    if check["kind"] == "miter":
        options.append("multiclock on")
    if check["depth"]:
        options.append(f"depth {check['depth']}")
    top = "miter" if check["kind"] == "miter" else check["top"]
    return "\n".join([
        "[options]", *options, "",
        "[engines]", check["engine"], "",
        "[script]", "read_rtlil design.il", f"prep -top {top}", "",
        "[files]", "design.il", "",
    ])


# Build the design, run the prover and return PASS, FAIL or the reason it gave neither
def run_check(check, changed):
    label = check["name"] + (" on the changed copy" if changed else "")
    folder = os.path.join(WORK, check["name"] + ("-changed" if changed else ""))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    log(f"{label}: building ({check['changed_title' if changed else 'title']})")
    try:
        script = yosys_script(check, folder, changed)
    except (OSError, RuntimeError) as error:
        return f"ERROR ({error})"
    with open(os.path.join(folder, "design.ys"), "w") as handle:
        handle.write(script)
    build = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), os.path.join(folder, "design.ys")],
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        return f"ERROR (yosys stopped, see {folder}/yosys.log)"

    log(f"{label}: proving with {check['engine']}, at most {check['timeout']} s")
    with open(os.path.join(folder, "prove.sby"), "w") as handle:
        handle.write(sby_config(check))
    start = time.time()
    with open(os.path.join(folder, "sby.log"), "w") as output:
        subprocess.run(["sby", "-f", "prove.sby"], cwd=folder, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = open(os.path.join(folder, "sby.log")).read()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    status = done[-1] if done else "no verdict"
    step = re.findall(r"failed assertion .* step (\d+)", text)
    where = f", counterexample at step {step[-1]}" if step else ""
    log(f"{label}: {status} after {seconds:.0f} s{where}")
    return status if status in ("PASS", "FAIL") else f"ERROR ({status}, see {folder}/sby.log)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", action="store_true", help="run each check on its changed copy and require a counterexample")
    parser.add_argument("--only", help="name of one check")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    for tool in ("yosys", "sby"):
        if shutil.which(tool) is None:
            log(f"{tool} is not installed")
            return 1

    wanted = "FAIL" if arguments.changed else "PASS"
    passed = failed = 0
    for check in CHECKS:
        if arguments.only and check["name"] != arguments.only:
            continue
        status = run_check(check, arguments.changed)
        if status == wanted:
            passed += 1
        else:
            failed += 1
            log(f"{check['name']}: {status}, expected {wanted}")
    if passed + failed == 0:
        log(f"no check is named {arguments.only}")
        return 1
    print(f"formal: {passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
