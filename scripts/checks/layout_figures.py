#!/usr/bin/env python3
"""Layout figures of both levels"""

import argparse
import os
import re
import shutil
import sys

SLVT_LIMIT_PCT = 25.0
UTILIZATION_TARGET_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
CHANNEL_LIMIT_UM = 12.0
BANK_TOP_LAYER = "M5"
TOP_SIGNAL_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")

SUPPLY_TYPES = ("POWER", "GROUND")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def reopen_in_openroad():
    openroad = shutil.which("openroad")
    if openroad is None:
        print("layout: FAIL openroad is not installed, so no database can be read")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])


class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def item(self, name, passed, detail):
        print(f"layout: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed.append(name)

    def note(self, text):
        print(f"layout: note {text}", flush=True)


def load(path, lefs):
    import odb

    if not os.path.exists(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    block = database.getChip().getBlock()
    print(f"layout: read {path} ({block.getName()}, {len(block.getInsts())} instances)", flush=True)
    return block


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(platform, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]


# Vt mix

def vt_counts(block):
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        match = VT_SUFFIX.search(master.getName())
        flavor = VT_NAMES[match.group(1)] if match else "other"
        counts[flavor] = counts.get(flavor, 0) + 1
    return counts


def vt_text(counts):
    total = sum(counts.values())
    parts = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
    return total, parts


def check_vt(report, name, counts):
    total, parts = vt_text(counts)
    if total == 0:
        report.item(f"vt/{name}", False, "no standard cells found")
        return
    share = 100.0 * counts.get("SLVT", 0) / total
    report.item(f"vt/{name}", share <= SLVT_LIMIT_PCT,
                f"SLVT {share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}% ({parts})")


# Partition utilization

def utilization(block):
    """Standard cells and macros over the core, without taps, fill and decaps"""
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()):
            continue
        used += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    return 100.0 * used / core_area, core_area


# Top channels

def channels(block):
    """Gaps between neighbouring partitions, and between the outer partitions and the die edge"""
    die = block.getDieArea()
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = []
    for one in boxes:
        # Find the nearest partition to the east and to the north that overlaps this one's span
        east = [other.xMin() - one.xMax() for other in boxes if other.xMin() >= one.xMax()
                and min(one.yMax(), other.yMax()) > max(one.yMin(), other.yMin())]
        north = [other.yMin() - one.yMax() for other in boxes if other.yMin() >= one.yMax()
                 and min(one.xMax(), other.xMax()) > max(one.xMin(), other.xMin())]
        if east:
            found.append(("spine", min(east)))
        else:
            found.append(("east strip", die.xMax() - one.xMax()))
        if north:
            found.append(("row channel", min(north)))
        else:
            found.append(("north strip", die.yMax() - one.yMax()))
        if not any(other.xMax() <= one.xMin() and min(one.yMax(), other.yMax()) > max(one.yMin(), other.yMin())
                   for other in boxes):
            found.append(("west strip", one.xMin() - die.xMin()))
        if not any(other.yMax() <= one.yMin() and min(one.xMax(), other.xMax()) > max(one.xMin(), other.xMin())
                   for other in boxes):
            found.append(("south strip", one.yMin() - die.yMin()))
    widest = {}
    for kind, gap in found:
        widest[kind] = max(widest.get(kind, 0), microns(gap, block))
    return len(boxes), widest


# Routing layers

def routed_layers(block):
    """Layers of signal wiring and pins, and of supply wiring"""
    import odb

    signal = set()
    supply = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            for wire in net.getSWires():
                for box in wire.getWires():
                    layer = box.getTechLayer()
                    if layer is None:
                        via = box.getTechVia() or box.getBlockVia()
                        layer = via.getTopLayer() if via else None
                    if layer is not None:
                        supply.add(layer.getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                signal.add(layer.getName())
            operation = decoder.next()
    for term in block.getBTerms():
        if term.getSigType() in SUPPLY_TYPES:
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                signal.add(box.getTechLayer().getName())
    return routed, signal, supply


def level_of(block, name):
    layer = block.getTech().findLayer(name)
    return layer.getRoutingLevel() if layer is not None else 0


def check_layers(report, name, block, signal_top, supply_top):
    routed, signal, supply = routed_layers(block)

    def in_order(layers):
        return ", ".join(sorted(layers, key=lambda layer: level_of(block, layer))) or "no layer"

    listed = f"signal on {in_order(signal)}, supply on {in_order(supply)}"
    if routed == 0:
        report.item(f"layers/{name}", False,
                    f"no routed signal net in the database, so routing cannot be judged ({listed})")
        return
    high_signal = [layer for layer in signal if level_of(block, layer) > level_of(block, signal_top)]
    high_supply = [layer for layer in supply if level_of(block, layer) > level_of(block, supply_top)]
    passed = not high_signal and not high_supply
    report.item(f"layers/{name}", passed,
                f"{routed} routed signal net{'' if routed == 1 else 's'}, {listed}; "
                f"limits signal {signal_top}, supply {supply_top}")


def main():
    parser = argparse.ArgumentParser(description="Vt mix, utilization, channel widths and routing layers")
    parser.add_argument("--bank", required=True, help="the partition's final database (.odb, or .def with kit LEFs)")
    parser.add_argument("--bank-floorplan", help="the partition's floorplan database, for the utilization target")
    parser.add_argument("--top", help="the top's final database")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for a .def (a partition abstract)")
    arguments = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        reopen_in_openroad()

    report = Report()
    lefs = kit_lefs() + arguments.lef
    bank = top = None

    # Partition
    try:
        bank = load(arguments.bank, lefs)
        bank_counts = vt_counts(bank)
        check_vt(report, "bank", bank_counts)
        if arguments.bank_floorplan:
            floorplan = load(arguments.bank_floorplan, lefs)
            share, area = utilization(floorplan)
            report.item("utilization/bank", abs(share - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT,
                        f"{share:.1f}% of {area:.0f} um2 at the floorplan, target {UTILIZATION_TARGET_PCT:.0f}% "
                        f"(+/-{UTILIZATION_TOLERANCE_PCT} points)")
        else:
            report.item("utilization/bank", False, "no floorplan database given")
        share, area = utilization(bank)
        report.note(f"bank utilization in {os.path.basename(arguments.bank)} is {share:.1f}% of {area:.0f} um2")
        check_layers(report, "bank", bank, BANK_TOP_LAYER, BANK_TOP_LAYER)
    except Exception as error:
        report.item("bank", False, f"{type(error).__name__}: {error}")

    # Top level
    try:
        if not arguments.top:
            raise FileNotFoundError("no top database given")
        top = load(arguments.top, lefs)
        top_counts = vt_counts(top)
        check_vt(report, "top", top_counts)
        copies, widest = channels(top)
        if copies == 0:
            report.item("channels", False, "no partition instance in the top")
        else:
            worst = max(widest.values())
            listed = ", ".join(f"{kind} {gap:.2f}" for kind, gap in sorted(widest.items()))
            report.item("channels", worst <= CHANNEL_LIMIT_UM,
                        f"widest {worst:.2f} um, limit {CHANNEL_LIMIT_UM:.0f} um ({listed} um, {copies} partitions)")
        check_layers(report, "top", top, TOP_SIGNAL_LAYER, SUPPLY_ONLY_LAYERS[-1])
        if bank is not None:
            overall = dict(top_counts)
            for flavor, count in bank_counts.items():
                overall[flavor] = overall.get(flavor, 0) + copies * count
            check_vt(report, "overall", overall)
    except Exception as error:
        report.item("top", False, f"{type(error).__name__}: {error}")

    total = report.passed + len(report.failed)
    if report.failed:
        print(f"layout figures: {len(report.failed)} of {total} items over their limits or not measurable "
              f"({', '.join(report.failed)}) FAIL")
        sys.exit(1)
    print(f"layout figures: all {total} items within their limits PASS")


if __name__ == "__main__":
    main()
