#!/usr/bin/env python3
"""Idle power against full load"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RATIO_LIMIT_PCT = 15.0
WINDOWS = (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
CLOCK_GATE_MODEL = ROOT / "tests" / "xcheck" / "icg_model.sv"
KIT_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FLAVOURS = ("R", "L", "SL")
MACROS = ("fakeram7_64x256", "fakeram_32x46")


def say(text):
    print(f"power: {text}", flush=True)


def fail(text):
    print(f"idle power: {text} FAIL", flush=True)
    sys.exit(1)


# Activity from the bench

def bench_sources(design, config):
    """The bench's files in compile order: clock gate model, packages, macro models, design, bench, trace top"""
    with open(design) as handle:
        setup = json.load(handle)
    with open(config, "rb") as handle:
        macros = tomllib.load(handle).get("macro", [])
    models = [model for macro in macros for model in macro.get("model", [])]
    bench = setup["bench"]["files"]
    packages = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*_pkg.sv"))
    ordered = [str(CLOCK_GATE_MODEL)] + packages + models + setup["files"] + \
        [path for path in bench if path not in packages] + [str(HERE / "power_trace.sv")]
    return [str(ROOT / path) for path in dict.fromkeys(ordered)], setup["bench"].get("timescale", "1ns/1ps")


def build_bench(work, design, config, jobs):
    sources, timescale = bench_sources(design, config)
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        fail(f"bench file {missing[0]} does not exist")
    objects = work / "obj"
    binary = objects / "power_trace"
    if binary.is_file() and all(Path(path).stat().st_mtime < binary.stat().st_mtime for path in sources):
        say(f"the bench in {objects} is newer than its sources")
        return binary
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "--top-module", "power_trace",
               "--trace-saif", "--trace-max-width", "4096", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-O1",
               "--build-jobs", str(jobs), "--Mdir", str(objects), "-o", "power_trace",
               f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}"] + sources
    say(f"building the bench with Verilator in {objects}")
    started = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Verilator stopped, see {work / 'build.log'}")
    say(f"built in {time.time() - started:.0f} s")
    return binary


def run_bench(binary, work, name, plusargs):
    log = work / f"{name}.log"
    say(f"running the workload ({name})")
    with open(log, "w") as handle:
        result = subprocess.run([str(binary), "+verilator+seed+1", "+test=workload", "+period_ns=1"] + plusargs,
                                cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text()


def trace(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    binary = build_bench(work, arguments.design, arguments.config, arguments.jobs)

    # Find the windows from the whole run's FIGURE lines
    code, text = run_bench(binary, work, "workload", [])
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload run did not pass, see {work / 'workload.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    windows = {}
    for name, start, end in WINDOWS:
        if start not in figures or end not in figures:
            fail(f"the workload run prints no FIGURE {start} or {end}")
        windows[name] = (float(figures[start]), float(figures[end]))
        say(f"{name} window {windows[name][0]:.1f} to {windows[name][1]:.1f} ns")

    # Trace each window in a run of its own
    for name, (start, end) in windows.items():
        target = work / f"{name}.saif"
        target.unlink(missing_ok=True)
        code, text = run_bench(binary, work, name, [f"+trace_from_ns={start}", f"+trace_to_ns={end}",
                                                    f"+trace_file={target.name}"])
        if not target.is_file() or target.stat().st_size == 0:
            fail(f"the {name} run wrote no activity, see {work / (name + '.log')}")
        say(f"{name} activity in {target} ({target.stat().st_size // 1024} KB)")
    (work / "windows.json").write_text(json.dumps(windows) + "\n")


# Activity onto the netlists

def saif_activity(saif, scope, target):
    """Write each traced bit under scope as 'name high_ps toggles', its names joined by dots as in the netlists"""
    stack = []
    count = 0
    net_line = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    with open(saif) as source, open(target, "w") as out:
        for raw in source:
            line = raw.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            else:
                match = net_line.match(line)
                if not match:
                    continue
                names = [name for name in stack if name is not None]
                if names[:len(scope)] != scope:
                    continue
                path = names[len(scope):] + [match.group(1)]
                key = re.sub(r"\\(.)", r"\1", ".".join(path))
                out.write(f"{key} {match.group(2)} {match.group(3)}\n")
                count += 1
    return count


def kit_libs(corner):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = [folder / f"asap7sc7p5t_{part}_{flavour}VT_{corner}_nldm_{end}" for flavour in FLAVOURS
            for part, end in KIT_PARTS]
    return libs + [folder / f"{name}.lib" for name in MACROS]


def power(arguments):
    work = Path(arguments.work).resolve()
    windows_file = work / "windows.json"
    if not windows_file.is_file():
        fail(f"no traced windows in {work}; run the trace first")
    windows = json.loads(windows_file.read_text())
    netlists = [arguments.top_netlist] + ([arguments.bank_netlist] if arguments.bank_netlist else [])
    inputs = netlists + ([arguments.top_spef] if arguments.parasitics != "none" else []) + \
        ([arguments.bank_spef] if arguments.parasitics != "none" and arguments.bank_netlist else [])
    for path in inputs:
        if not path or not Path(path).is_file():
            fail(f"{path or 'a netlist or SPEF'} does not exist")
    libs = kit_libs(arguments.corner)
    for path in libs:
        if not path.is_file():
            fail(f"{path} does not exist")

    # Convert each window's trace
    for name in windows:
        count = saif_activity(work / f"{name}.saif", ["power_trace", "bench", "dut"], work / f"{name}.activity")
        if count == 0:
            fail(f"the {name} trace holds no signal of the design")
        say(f"{name}: {count} traced bits")

    # Time the power in one session, each window in turn
    environment = dict(os.environ)
    environment.update({
        "CHECKS_LIBS": " ".join(str(path) for path in libs),
        "CHECKS_NETLISTS": " ".join(netlists),
        "CHECKS_TOP": arguments.top, "CHECKS_BANKS": arguments.banks,
        "CHECKS_TOP_SPEF": arguments.top_spef if arguments.parasitics != "none" else "",
        "CHECKS_BANK_SPEF": arguments.bank_spef if arguments.parasitics != "none" else "",
        "CHECKS_CLOCKS": arguments.clocks, "CHECKS_SDC": arguments.sdc, "CHECKS_OUT": str(work),
        "CHECKS_WINDOWS": " ".join(f"{name} {work / (name + '.activity')} {end - start}"
                                   for name, (start, end) in windows.items()),
    })
    log = work / "power.log"
    say(f"timing power in sta at {arguments.corner}, log in {log}")
    with open(log, "w") as handle:
        process = subprocess.Popen(["sta", "-no_init", "-exit", str(HERE / "idle_power.tcl")], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, env=environment, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("power:"):
                print(line, end="", flush=True)
        process.wait()
    text = log.read_text()
    found = {}
    for window, key, number in re.findall(r"^RESULT (\w+) (\w+) (\S+)$", text, re.M):
        found.setdefault(window, {})[key] = float(number)
    if any("cells_mw" not in found.get(name, {}) for name in windows):
        fail(f"the power session did not finish, see {log}")

    # Judge the ratio
    estimated = []
    if arguments.parasitics != "extracted":
        estimated.append("estimated parasitics" if arguments.parasitics == "estimated" else "no parasitics")
    if arguments.clocks != "propagated":
        estimated.append("ideal clocks")
    faults = []
    for name in windows:
        share = found[name]["matched_registers"] / max(found[name]["registers"], 1)
        if share < arguments.least_matched:
            faults.append(f"only {100 * share:.0f}% of the {name} window's registers found in the trace")
    say("note: combinational activity is propagated by OpenSTA from the traced registers, clock gates, macro "
        "outputs and inputs, not simulated; glitches and the macros' own power are left out")
    load, idle = found["load"]["cells_mw"], found["idle"]["cells_mw"]
    ratio = 100.0 * idle / load if load > 0 else float("inf")
    if ratio > RATIO_LIMIT_PCT:
        faults.append("idle power over the limit")
    if estimated:
        faults.append(f"no sign-off data ({', '.join(estimated)})")
    detail = f"; {'; '.join(faults)}" if faults else ""
    print(f"idle power: {idle:.3g} mW idle against {load:.3g} mW at full load, standard cells at "
          f"{arguments.corner}, {ratio:.1f}% (limit {RATIO_LIMIT_PCT:.0f}%){detail} {'FAIL' if faults else 'PASS'}",
          flush=True)
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power when idle, against full load")
    parser.add_argument("action", choices=("trace", "power"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--config", default=str(ROOT / "signoff" / "ushuaia_l1d.toml"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--top", default="ushuaia_l1d")
    parser.add_argument("--banks", default="g_bank*")
    parser.add_argument("--top-netlist")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--bank-spef")
    parser.add_argument("--parasitics", choices=("extracted", "estimated", "none"), default="extracted")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "ushuaia_l1d.sdc"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--least-matched", type=float, default=0.95,
                        help="share of the netlist's registers that must be found in the trace")
    arguments = parser.parse_args()
    if arguments.action == "trace":
        trace(arguments)
    else:
        power(arguments)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the check stopped ({type(error).__name__}: {error})")
