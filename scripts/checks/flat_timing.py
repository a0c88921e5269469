#!/usr/bin/env python3
"""Flat timing and clock skew across both levels"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FLAVOURS = ("R", "L", "SL")
MACROS = ("fakeram7_64x256", "fakeram_32x46")

# Limits, in ps
SETUP_UNCERTAINTY_PS = 30
HOLD_UNCERTAINTY_PS = 8
SKEW_LIMIT_PS = 100
INSERTION_LIMIT_PS = 600

# Held open by test_mode, the clock gate's rising arc has a condition that is false, so OpenSTA passes no rising
# edge. The sessions read a copy of the flop library without that condition.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def say(text):
    print(f"flat: {text}", flush=True)


def port_budgets(path, mode):
    """The partition's port budgets in one mode, in the order in which they bind, as (name, direction, early, late) in ps

    The sign-off configuration binds the first entry whose name matches a pin, so the credit answers' own 850 ps comes
    ahead of the other acknowledges' 400 ps. The scan ports are left out: their chains are stitched after placement
    and this check judges only the functional ports.
    """
    entries = tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])
    budgets = []
    for entry in entries:
        if entry["name"].startswith("scan_") or mode not in entry.get("modes", [mode]):
            continue
        sides = [side for side in ("input", "output") if f"{side}_ns" in entry]
        if not sides:
            continue
        if len(sides) > 1:
            raise ValueError(f"{path}: {entry['name']} has both an input and an output budget")
        early, late = (round(figure * 1000.0, 1) for figure in entry[f"{sides[0]}_ns"])
        budgets.append((entry["name"], sides[0], early, late))
    if not budgets:
        raise ValueError(f"{path}: no port budget for mode {mode}")
    return budgets


def corner_libs(corner, work):
    """The kit's libraries of one corner, with the clock gate mended, and the SRAM views"""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = []
    for flavour in FLAVOURS:
        for part, end in KIT_PARTS:
            path = folder / f"asap7sc7p5t_{part}_{flavour}VT_{corner}_nldm_{end}"
            if not path.is_file():
                raise FileNotFoundError(path)
            if part == "SEQ":
                text, count = GATE_CONDITION.subn(r"\1", path.read_text())
                if count:
                    path = work / "liberty" / path.name
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(text)
            libs.append(path)
    libs.extend(folder / f"{name}.lib" for name in MACROS)
    return libs


def run_session(arguments, mode, corner):
    out = Path(arguments.work) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CHECKS_MODE": mode, "CHECKS_CORNER": corner, "CHECKS_OUT": str(out),
        "CHECKS_LIBS": " ".join(str(path) for path in corner_libs(corner, Path(arguments.work))),
        "CHECKS_NETLISTS": f"{arguments.top_netlist} {arguments.bank_netlist}",
        "CHECKS_TOP": arguments.top, "CHECKS_BANKS": arguments.banks,
        "CHECKS_TOP_SPEF": arguments.top_spef.replace("CORNER", corner) if arguments.top_spef else "",
        "CHECKS_BANK_SPEF": arguments.bank_spef.replace("CORNER", corner) if arguments.bank_spef else "",
        "CHECKS_PARASITICS": arguments.parasitics, "CHECKS_CLOCKS": arguments.clocks,
        "CHECKS_SDC": arguments.sdc,
        "CHECKS_SETUP_UNCERTAINTY_PS": str(SETUP_UNCERTAINTY_PS),
        "CHECKS_HOLD_UNCERTAINTY_PS": str(HOLD_UNCERTAINTY_PS),
        "CHECKS_PORT_BUDGETS": " ".join(f"{name} {direction}"
                                        for name, direction, _, _ in port_budgets(arguments.budgets, mode)),
    })
    log = out / "session.log"
    say(f"{mode} {corner}: starting, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", str(HERE / "flat_timing.tcl")], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    finished = "RESULT" in text and re.search(r"^RESULT \S+ \S+ done 1", text, re.M)
    say(f"{mode} {corner}: {'finished' if finished and result.returncode == 0 else 'stopped'}")
    return text


def run(arguments):
    for path in (arguments.top_netlist, arguments.bank_netlist, arguments.sdc, arguments.budgets):
        if not Path(path).is_file():
            say(f"{path} does not exist")
            return 1
    for spef in (arguments.top_spef, arguments.bank_spef):
        for corner in arguments.corners:
            if spef and not Path(spef.replace("CORNER", corner)).is_file():
                say(f"{spef.replace('CORNER', corner)} does not exist")
                return 1
    if shutil.which("sta") is None:
        say("sta is not installed")
        return 1
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    settings = f"parasitics {arguments.parasitics}, clocks {arguments.clocks}"
    (work / "settings.txt").write_text(settings + "\n")
    say(f"{len(arguments.modes) * len(arguments.corners)} sessions, {arguments.jobs} at a time, {settings}")
    started = time.time()
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda session: run_session(arguments, *session), sessions))
    say(f"all sessions ended after {time.time() - started:.0f} s")
    return 0


# Reading the sessions

def results(work, modes, corners):
    """Each session's RESULT lines as {(mode, corner): {key: [words]}}, with the sessions that did not finish"""
    found = {}
    missing = []
    for mode in modes:
        for corner in corners:
            log = Path(work) / f"{mode}_{corner}" / "session.log"
            entries = {}
            if log.is_file():
                for line in log.read_text().splitlines():
                    words = line.split()
                    if len(words) >= 4 and words[0] == "RESULT" and words[1] == mode and words[2] == corner:
                        key = words[3] if words[3] not in ("clock", "port") else f"{words[3]} {words[4]}"
                        entries[key] = words[4:] if words[3] not in ("clock", "port") else words[5:]
            if "done" not in entries:
                missing.append(f"{mode} {corner}")
            found[(mode, corner)] = entries
    return found, missing


def value(words, key):
    if key not in words:
        return None
    return words[words.index(key) + 1]


def judge_timing(arguments):
    found, missing = results(arguments.work, arguments.modes, arguments.corners)
    settings = (Path(arguments.work) / "settings.txt").read_text().strip() if \
        (Path(arguments.work) / "settings.txt").is_file() else "unknown settings"
    faults = [f"session {name} did not finish" for name in missing]
    worst = {}
    ports = {}
    parasitics = "parasitics none" not in settings

    def keep(name, figure, where, low_is_bad=True):
        if name not in worst or (figure < worst[name][0] if low_is_bad else figure > worst[name][0]):
            worst[name] = (figure, where)

    for (mode, corner), entries in sorted(found.items()):
        if "done" not in entries:
            continue
        setup = float(entries["setup_wns_ps"][0])
        hold = float(entries["hold_wns_ps"][0])
        say(f"{mode} {corner}: setup WNS {setup:.1f} ps TNS {float(entries['setup_tns_ps'][0]):.1f} ps, "
            f"hold WNS {hold:.1f} ps TNS {float(entries['hold_tns_ps'][0]):.1f} ps")
        keep("setup", setup, f"{mode} {corner}")
        keep("hold", hold, f"{mode} {corner}")
        if parasitics and "unannotated_drivers" not in entries:
            faults.append(f"no parasitic annotation report in {mode} {corner}")
        elif parasitics:
            words = entries["unannotated_drivers"]
            if words[0] != "0" or value(words, "partial") != "0":
                faults.append(f"{words[0]} drivers without parasitics and {value(words, 'partial')} partly without "
                              f"in {mode} {corner}")
        for name, direction, early_budget, late_budget in port_budgets(arguments.budgets, mode):
            words = entries.get(f"port {name}", ["none"])
            if words[0] == "none":
                faults.append(f"no {name} port timed in {mode} {corner}")
                continue
            late, early = float(value(words, "late_ps")), float(value(words, "early_ps"))
            pins = [words[index + 1] for index, word in enumerate(words) if word == "at"]
            if direction == "input":
                say(f"{mode} {corner}: {name} arrive up to {late:.1f} ps after the copy's mean register clock "
                    f"({pins[0]}), budget {late_budget:g} ps, and the earliest {early:+.1f} ps from it ({pins[1]}), "
                    f"budget {early_budget:g} ps or later")
            else:
                say(f"{mode} {corner}: {name} leave the top up to {late:.1f} ps of the cycle ({pins[0]}), "
                    f"budget {late_budget:g} ps, and a hold margin of {early:+.1f} ps ({pins[1]}), "
                    f"budget {early_budget:g} ps or more")
            if late > late_budget:
                faults.append(f"{name} over budget")
            if early < early_budget:
                faults.append(f"{name} earlier than the budget's minimum")
            if name not in ports or late - late_budget > ports[name][0] - ports[name][1]:
                ports[name] = (late, late_budget)

    if not worst:
        print(f"flat timing: no session finished ({'; '.join(faults)}) FAIL", flush=True)
        return 1
    parts = [f"setup WNS {worst['setup'][0]:.1f} ps ({worst['setup'][1]})",
             f"hold WNS {worst['hold'][0]:.1f} ps ({worst['hold'][1]})"]
    if worst["setup"][0] < 0:
        faults.append("setup")
    if worst["hold"][0] < 0:
        faults.append("hold")
    for name, (late, late_budget) in ports.items():
        parts.append(f"{name} {late:.0f} of {late_budget:g} ps")
    if re.search(r"estimated|none|ideal", settings):
        faults.append(f"no sign-off data ({settings})")
    verdict = "FAIL" if faults else "PASS"
    detail = f"; {'; '.join(dict.fromkeys(faults))}" if faults else ""
    print(f"flat timing: {', '.join(parts)}, limits 0 ps slack and the port budgets{detail} {verdict}", flush=True)
    return 1 if faults else 0


def judge_skew(arguments):
    found, missing = results(arguments.work, arguments.modes, arguments.corners)
    faults = [f"session {name} did not finish" for name in missing]
    worst_skew = None
    worst_insertion = None
    ideal = []
    for (mode, corner), entries in sorted(found.items()):
        clocks = {key.split()[1]: words for key, words in entries.items() if key.startswith("clock ")}
        if "done" in entries and not clocks:
            faults.append(f"no clock reaches a register in {mode} {corner}")
        for clock, words in sorted(clocks.items()):
            low, high, mean = (float(value(words, key)) for key in ("min_ps", "max_ps", "mean_ps"))
            skew = high - low
            say(f"{mode} {corner} {clock}: {value(words, 'sinks')} sinks, {words[2]}, arrivals {low:.1f} to "
                f"{high:.1f} ps, mean {mean:.1f} ps, skew {skew:.1f} ps (earliest {value(words, 'earliest')}, "
                f"latest {value(words, 'latest')})")
            if words[2] != "propagated":
                ideal.append(f"{clock} {mode} {corner}")
            if worst_skew is None or skew > worst_skew[0]:
                worst_skew = (skew, f"{clock} {mode} {corner}")
            if worst_insertion is None or high > worst_insertion[0]:
                worst_insertion = (high, f"{clock} {mode} {corner}")
    if worst_skew is None:
        print(f"clock skew: no clock measured ({'; '.join(faults)}) FAIL", flush=True)
        return 1
    if ideal:
        faults.append(f"clocks ideal in {len(ideal)} measurements ({ideal[0]} first), so no tree was measured")
    if worst_skew[0] > SKEW_LIMIT_PS:
        faults.append("skew")
    if worst_insertion[0] > INSERTION_LIMIT_PS:
        faults.append("insertion")
    detail = f"; {'; '.join(dict.fromkeys(faults))}" if faults else ""
    print(f"clock skew: skew {worst_skew[0]:.1f} ps ({worst_skew[1]}), limit {SKEW_LIMIT_PS} ps, insertion "
          f"{worst_insertion[0]:.1f} ps ({worst_insertion[1]}), limit {INSERTION_LIMIT_PS} ps{detail} "
          f"{'FAIL' if faults else 'PASS'}", flush=True)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Time both levels flat, and measure the clock tree across them")
    parser.add_argument("action", choices=("run", "timing", "skew"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--top", default="ushuaia_l1d")
    parser.add_argument("--banks", default="g_bank*", help="the partition copies, as a pattern of top instances")
    parser.add_argument("--top-netlist")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--top-spef", help="CORNER in the name is replaced by the corner")
    parser.add_argument("--bank-spef")
    parser.add_argument("--parasitics", choices=("extracted", "estimated", "none"), default="extracted")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--sdc", default="constraints/ushuaia_l1d.sdc")
    parser.add_argument("--budgets", default="signoff/l1d_bank.toml",
                        help="the partition's sign-off configuration, whose port entries give the budgets")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    if arguments.action == "run":
        if not arguments.top_netlist or not arguments.bank_netlist:
            say("run needs --top-netlist and --bank-netlist")
            sys.exit(1)
        if arguments.parasitics != "none" and not (arguments.top_spef and arguments.bank_spef):
            say("run needs --top-spef and --bank-spef, or --parasitics none")
            sys.exit(1)
        sys.exit(run(arguments))
    sys.exit(judge_timing(arguments) if arguments.action == "timing" else judge_skew(arguments))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"flat timing: the check stopped ({type(error).__name__}: {error}) FAIL", flush=True)
        sys.exit(1)
