# Own sign-off checks on small inputs

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks"
SCRIPTS = ROOT / "scripts" / "checks"
WORK = ROOT / "build" / "checks" / "cases"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode, result.stdout, lines[-1] if lines else ""


def fresh(name):
    folder = WORK / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


# Scan shift

def test_scan_shift_passes_whole_chains():
    code, _, summary = run("scan_shift.py", "--netlist", CASES / "scan_good.v", "--top", "scan_case",
                           "--clock", "clk", "--limit", 10, "--work", fresh("scan_good"))
    assert code == 0
    assert summary.startswith("scan shift: 5 of 5 scan flops on 2 chains") and summary.endswith("PASS")


def test_scan_shift_fails_on_broken_chains():
    code, output, summary = run("scan_shift.py", "--netlist", CASES / "scan_broken.v", "--top", "scan_case",
                                "--clock", "clk", "--limit", 10, "--work", fresh("scan_broken"))
    assert code == 1
    assert summary.startswith("scan shift: 4 of 5 scan flops on 2 chains") and summary.endswith("FAIL")
    assert "chain 0: 3 flops, but the output is x wherever the chain gives 1" in output


def test_scan_shift_fails_without_netlist():
    code, _, summary = run("scan_shift.py", "--netlist", CASES / "missing.v", "--top", "scan_case",
                           "--clock", "clk", "--work", fresh("scan_missing"))
    assert code == 1
    assert summary.endswith("does not exist FAIL")


# Flat timing and clock skew

@pytest.fixture(scope="module")
def flat_case():
    work = fresh("flat")
    code, _, _ = run("flat_timing.py", "run", "--work", work, "--modes", "func", "--corners", "SS",
                     "--top", "flat_case", "--top-netlist", CASES / "flat_top.v",
                     "--bank-netlist", CASES / "flat_block.v", "--parasitics", "none",
                     "--sdc", CASES / "flat_case.sdc", "--jobs", 1)
    assert code == 0
    return work


def test_flat_timing_fails_on_slow_request(flat_case):
    code, output, summary = run("flat_timing.py", "timing", "--work", flat_case, "--modes", "func",
                                "--corners", "SS")
    assert code == 1
    assert "req_* over budget" in summary and summary.endswith("FAIL")
    assert "rsp_* over budget" not in summary


def test_clock_skew_fails_on_late_partition_clock(flat_case):
    code, _, summary = run("flat_timing.py", "skew", "--work", flat_case, "--modes", "func", "--corners", "SS")
    assert code == 1
    assert summary.startswith("clock skew: skew 1") and "; skew" in summary and summary.endswith("FAIL")


@pytest.fixture(scope="module")
def credit_case():
    work = fresh("flat_credit")
    code, _, _ = run("flat_timing.py", "run", "--work", work, "--modes", "func", "--corners", "SS",
                     "--top", "credit_case", "--top-netlist", CASES / "credit_top.v",
                     "--bank-netlist", CASES / "credit_block.v", "--parasitics", "none",
                     "--sdc", CASES / "credit_case.sdc", "--jobs", 1)
    assert code == 0
    return work


def test_flat_timing_holds_credits_to_their_own_budget(credit_case):
    code, output, summary = run("flat_timing.py", "timing", "--work", credit_case, "--modes", "func",
                                "--corners", "SS")
    assert code == 1
    used = {}
    for part in summary.split(", "):
        words = part.split()
        if len(words) == 5 and words[2] == "of" and words[4] == "ps":
            used[words[0]] = (float(words[1]), float(words[3]))
    print(used)

    # Check the entry credit passes between 400 and 850 ps
    assert used["ack_entry_credit"][1] == 850 and 400 < used["ack_entry_credit"][0] < 850
    assert "ack_entry_credit over budget" not in summary

    # Check the record credit fails over 850 ps
    assert used["ack_record_credit"][1] == 850 and used["ack_record_credit"][0] > 850
    assert "ack_record_credit over budget" in summary

    # Check the miss descriptor still fails over 400 ps
    assert used["ack_*"][1] == 400 and 400 < used["ack_*"][0] < 850
    assert "ack_* over budget" in summary and "leave the top up to" in output
    assert "rsp_* over budget" not in summary and "req_* over budget" not in summary
    assert summary.endswith("FAIL")


def test_flat_timing_fails_without_sessions():
    work = fresh("flat_missing")
    for check in ("timing", "skew"):
        code, _, summary = run("flat_timing.py", check, "--work", work)
        assert code == 1
        assert "did not finish" in summary and summary.endswith("FAIL")


# Idle power

def test_idle_power_fails_with_gate_left_open():
    work = fresh("power")
    for source, target in (("power_load.saif", "load.saif"), ("power_idle.saif", "idle.saif"),
                           ("power_windows.json", "windows.json")):
        shutil.copy(CASES / source, work / target)
    code, _, summary = run("idle_power.py", "power", "--work", work, "--top", "power_case",
                           "--top-netlist", CASES / "power_case.v", "--parasitics", "none",
                           "--sdc", CASES / "power_case.sdc")
    assert code == 1
    assert "100.0% (limit 15%)" in summary and "idle power over the limit" in summary
    assert summary.endswith("FAIL")


def test_idle_power_fails_without_trace():
    code, _, summary = run("idle_power.py", "power", "--work", fresh("power_missing"), "--top-netlist",
                           CASES / "power_case.v")
    assert code == 1
    assert summary.startswith("idle power: no traced windows") and summary.endswith("FAIL")


# Layout figures

def test_layout_fails_on_bad_layout():
    code, output, summary = run("layout_figures.py", "--bank", CASES / "layout_bank.def",
                                "--bank-floorplan", CASES / "layout_bank.def", "--top", CASES / "layout_top.def",
                                "--lef", CASES / "layout_block.lef")
    assert code == 1
    for item in ("vt/bank: SLVT 75.0%", "utilization/bank: 8.0%", "channels: widest 20.00 um",
                 "layers/bank: 3 routed signal nets, signal on M2, M3, M4, M6", "layers/top: 1 routed signal net"):
        assert f"layout: FAIL {item}" in output
    assert "layout: PASS vt/top" in output
    assert summary.endswith("FAIL")


def test_layout_fails_without_database():
    code, _, summary = run("layout_figures.py", "--bank", CASES / "missing.odb")
    assert code == 1
    assert summary.endswith("FAIL")
