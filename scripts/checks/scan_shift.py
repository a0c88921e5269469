#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist"""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_models import write_models  # noqa: E402

LENGTH_LIMIT = 1000
PATTERN_BITS = 200
HALF_PERIOD_NS = 5
SEED = 47


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def say(text):
    print(f"scan: {text}", flush=True)


def fail(text):
    print(f"scan shift: {text} FAIL", flush=True)
    sys.exit(1)


def module_ports(netlists, top):
    """Direction and width of each port of the top module, in order"""
    for path in netlists:
        text = Path(path).read_text()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if not match:
            continue
        ports = {}
        for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                 match.group(2), re.M):
            width = 1
            if bits:
                high, low = map(int, re.findall(r"\d+", bits))
                width = abs(high - low) + 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        return ports
    return None


def count_cells(netlists, pattern):
    """Instances whose cell matches the pattern, in each module that the netlists define"""
    counts = {}
    instances = {}
    for path in netlists:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            cells = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
            counts[name] = sum(1 for cell in cells if re.match(pattern, cell))
            instances[name] = cells
    return counts, instances


def scan_flop_total(netlists, top):
    """Scan flops in the design, each copy of a lower module counted"""
    counts, instances = count_cells(netlists, r"SDF")

    def total(module, depth=0):
        if depth > 8:
            return 0
        found = counts.get(module, 0)
        for cell in instances.get(module, []):
            if cell in counts and cell != module:
                found += total(cell, depth + 1)
        return found

    return total(top), counts


def bench_text(top, ports, clocks, chains, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;", ""]
    lines.append(f"  logic shift_clock = 1'b0;")
    lines.append(f"  logic [{chains - 1}:0] stimulus [{cycles}];")
    lines.append(f"  logic [{chains - 1}:0] chain_in = '0;")
    lines.append(f"  wire [{chains - 1}:0] chain_out;")
    lines.append("")
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name in ("test_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(chain_in)")
        elif name == "scan_out":
            connections.append(f".{name}(chain_out)")
        elif direction == "input":
            level = "1'b1" if name.endswith("_n") else "1'b0"
            connections.append(f".{name}({level})" if width == 1 else f".{name}({width}'d0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      chain_in = stimulus[cycle];")
    lines.append(f"      #{HALF_PERIOD_NS} shift_clock = 1'b1;")
    lines.append(f"      #{HALF_PERIOD_NS} shift_clock = 1'b0;")
    lines.append('      $display("S %0d %b", cycle, chain_out);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def find_length(sent, seen, limit, unknown_matches=False):
    """The chain's length and the bits checked, from the bits sent in and the bits seen at its output

    seen[k] is the output after k + 1 clock edges, so a chain of n flops gives seen[k] = sent[k + 1 - n],
    inverted when n is odd. With unknown_matches, an x at the output matches either value.
    """
    cycles = len(sent)
    for length in range(1, limit + 1):
        invert = length % 2
        checked = 0
        for cycle in range(length - 1, cycles):
            expected = str(sent[cycle + 1 - length] ^ invert)
            if seen[cycle] != expected and not (unknown_matches and seen[cycle] == "x"):
                break
            checked += 1
        else:
            if checked >= PATTERN_BITS:
                return length, checked
    return None, 0


def diagnose(sent, seen, limit):
    """The length of a chain whose pattern does not come out clean, if it can be found, and a likely cause"""
    length, _ = find_length(sent, seen, limit, unknown_matches=True)
    if length is None:
        return None, f"the pattern never comes out (last outputs {''.join(seen[-16:])})"
    window = seen[length - 1:]
    values = {value: window.count(value) for value in "01x"}
    if values["x"] and not values["1"]:
        held = "low"
    elif values["x"] and not values["0"]:
        held = "high"
    else:
        return length, f"{counted(length, 'flop')}, but the output is unknown at {values['x']} of {len(window)} cycles"
    fought = "1" if held == "low" else "0"
    return length, (f"{counted(length, 'flop')}, but the output is x wherever the chain gives {fought}, "
                    f"so a second driver holds scan_out {held}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlists, the top's first")
    parser.add_argument("--top", required=True, help="the top module")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all pulsed together")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--limit", type=int, default=LENGTH_LIMIT, help="longest chain allowed")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in arguments.netlist:
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    # Write the cell models
    say(f"reading {', '.join(arguments.netlist)}")
    models = work / "cells.v"
    count, stubs, missing = write_models(arguments.netlist, [], models)
    if missing:
        fail(f"no kit model for {len(missing)} cells ({', '.join(missing[:5])})")
    say(f"{count} cell models from the kit and {stubs} macro stubs in {models}")

    # Count scan flops and chains
    ports = module_ports(arguments.netlist, arguments.top)
    if ports is None:
        fail(f"module {arguments.top} is not in the netlists")
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{arguments.top} has no scan_in or scan_out port")
    chains = ports["scan_in"][1]
    flops, per_module = scan_flop_total(arguments.netlist, arguments.top)
    clocks = [clock for clock in arguments.clock if clock in ports]
    say(f"{chains} chains, {flops} scan flops ({', '.join(f'{m} {n}' for m, n in per_module.items())}), "
        f"clocks {', '.join(clocks) or 'none'}")
    if not clocks:
        fail("no clock port to pulse")

    # Draw the pattern
    search = arguments.limit + PATTERN_BITS // 10
    cycles = search + PATTERN_BITS
    generator = random.Random(SEED)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    (work / "bench.sv").write_text(bench_text(arguments.top, ports, clocks, chains, cycles))

    # Compile
    say("compiling with Icarus Verilog")
    started = time.time()
    command = ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_bench",
               str(work / "bench.sv"), str(models)] + arguments.netlist
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped, see {work / 'compile.log'}")
    say(f"compiled in {time.time() - started:.0f} s; shifting {cycles} cycles")

    # Simulate, keeping each cycle's chain outputs
    seen = [[] for _ in range(chains)]
    process = subprocess.Popen(["vvp", "-n", "shift.vvp"], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    with open(work / "shift.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            match = re.match(r"S (\d+) ([01xzXZ]+)$", line.strip())
            if not match:
                continue
            cycle, bits = int(match.group(1)), match.group(2).lower()
            if len(bits) != chains:
                fail(f"cycle {cycle} shows {len(bits)} outputs, expected {chains}")
            for chain in range(chains):
                seen[chain].append(bits[chains - 1 - chain])
            if (cycle + 1) % 250 == 0:
                say(f"cycle {cycle + 1} of {cycles}, {time.time() - started:.0f} s")
    process.wait()
    if process.returncode != 0 or len(seen[0]) != cycles:
        fail(f"the simulation ended after {len(seen[0])} of {cycles} cycles, see {work / 'shift.log'}")

    # Judge each chain
    lengths = []
    broken = []
    for chain in range(chains):
        length, checked = find_length(sent[chain], seen[chain], search)
        if length is None:
            broken.append(chain)
            length, cause = diagnose(sent[chain], seen[chain], search)
            say(f"FAIL chain {chain}: {cause}")
            if length is not None:
                lengths.append(length)
            continue
        lengths.append(length)
        passed = length <= arguments.limit
        if not passed:
            broken.append(chain)
        say(f"{'PASS' if passed else 'FAIL'} chain {chain}: {counted(length, 'flop')}, {checked} bits out as shifted in"
            f"{', inverted' if length % 2 else ''}")

    total = sum(lengths)
    longest = max(lengths, default=0)
    complete = total == flops
    say(f"{'PASS' if complete else 'FAIL'} count: {total} flops on the chains, {flops} scan flops in the netlists")
    text = f"{total} of {flops} scan flops on {chains} chains, longest {longest} (limit {arguments.limit})"
    if broken or not complete:
        shown = ", ".join(str(chain) for chain in broken[:8]) + (" and more" if len(broken) > 8 else "")
        fail(f"{text}, {counted(len(broken), 'chain')} failing" + (f" ({shown})" if broken else "")
             + ("" if complete else ", flops missing from the chains"))
    print(f"scan shift: {text}, every chain shifts its pattern PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the check stopped ({type(error).__name__}: {error})")
