#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition, and floorplan check of the top"""

import argparse
import fnmatch
import os
import re
import shutil
import sys

# Utilization after placement may sit this far above the floorplan's target, because port buffers and
# design repair add cells to the outline that was sized from the scan netlist.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 4.0

SUPPLY_TYPES = ("POWER", "GROUND")

# The top's limits: channels between partitions from the specification, the aspect as the plan reads its 1.8:1
CHANNEL_LIMIT = 12.0
ASPECT_LOW = 1.65
ASPECT_HIGH = 1.95
# A margin may differ from its setting by the origin grid's step, to which the floorplan moves it
MARGIN_TOLERANCE = 2.2
# clk and rst_n lie within this share of the die height from the middle of the partition rows
CLOCK_PIN_REACH = 0.05
PIN_SIDES = (("west", ("in_", "out_", "clk", "rst_n")),
             ("east", ("l2_",)),
             ("north", ("ring_", "scan_", "test_mode")))
# A column register may stand this many placement rows from its pin's height, or outside its near result group
COLUMN_REACH_ROWS = 2
# Pins further apart than this start a new result group
RESULT_GROUP_GAP = 10.0
# Cells that may stand in the top's south strip besides decoupling cells
SOUTH_STRIP_TYPES = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")
# Macros may be mirrored either way, but never turned, since their pins are on one vertical edge
DATA_ORIENTATIONS = ("R0", "MY", "MX", "R180")


def read_settings(path):
    settings = {}
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(path))))
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
        included = re.match(r"\s*include\s+\$\(PROJECT_ROOT\)/(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(root, included.group(1))))
    return settings


def reopen_in_openroad():
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: FAIL openroad is not installed, so the database cannot be read")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box_text(box, block):
    return "({:.2f} {:.2f}) ({:.2f} {:.2f})".format(*(microns(v, block) for v in
                                                      (box.xMin(), box.yMin(), box.xMax(), box.yMax())))


def pin_edge(inst):
    """The side of a macro that holds its signal pins, from the pins' placed boxes"""
    box = inst.getBBox()
    total = 0
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY_TYPES:
            continue
        total += iterm.getBBox().xCenter()
        count += 1
    if count == 0:
        return None
    return "west" if 2 * total / count < box.xMin() + box.xMax() else "east"


def check_utilization(report, block, settings):
    target = float(settings["PARTITION_UTILIZATION"])
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    utilization = 100.0 * used / core_area
    passed = target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE
    report.item("utilization", passed,
                f"{utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}% "
                f"(-{UTILIZATION_BELOW}/+{UTILIZATION_ABOVE} points)")


def check_keep_outs(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    room = round(float(settings["MACRO_HOLD_ROOM"]) * dbu)
    partial = [b.getBBox() for b in block.getBlockages() if 0 < b.getMaxDensity() < 100]
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report.item("keep-outs", False, "no macros found")
    for inst in macros:
        box = inst.getBBox()
        edge = pin_edge(inst)
        if edge == "west":
            low, high = box.xMin() - halo, box.xMin()
        else:
            low, high = box.xMax(), box.xMax() + halo

        def inside(other):
            return other.xMax() > low and other.xMin() < high and other.yMax() > box.yMin() \
                and other.yMin() < box.yMax()

        crossing_rows = sum(1 for row in rows if inside(row))
        intruders = sum(1 for cell in cells if inside(cell))
        reserve = [b for b in partial
                   if b.yMin() <= box.yMin() and b.yMax() >= box.yMax() and b.xMax() - b.xMin() >= room - 1
                   and (b.xMax() == low if edge == "west" else b.xMin() == high)]
        passed = edge is not None and crossing_rows == 0 and intruders == 0 and bool(reserve)
        report.item(f"keep-out {inst.getName()}", passed,
                    f"{edge} pin edge, {crossing_rows} rows and {intruders} cells in the "
                    f"{microns(halo, block):.2f} um halo, {len(reserve)} hold room blockages")


def check_mouths(report, block, settings):
    """Rows cut below the row halo at each data macro's channel mouth, on the side that faces the band"""
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    reach = round(float(settings["MACRO_MOUTH_REACH"]) * dbu)
    depth = round(float(settings["MACRO_MOUTH_DEPTH"]) * dbu)
    core = block.getCoreArea()
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["DATA_MACRO"]]
    if len(macros) != 8:
        report.item("mouth keep-outs", False, f"{len(macros)} data macros found, 8 expected")
        return
    for inst in macros:
        box = inst.getBBox()
        edge = pin_edge(inst)
        if edge == "west":
            x0, x1 = box.xMin() - halo - reach, box.xMin() + reach
        else:
            x0, x1 = box.xMax() - reach, box.xMax() + halo + reach
        if box.yMin() - core.yMin() > core.yMax() - box.yMax():
            y1 = box.yMin() - halo_y
            y0 = y1 - depth
        else:
            y0 = box.yMax() + halo_y
            y1 = y0 + depth

        def inside(other):
            return other.xMax() > x0 and other.xMin() < x1 and other.yMax() > y0 and other.yMin() < y1

        crossing_rows = sum(1 for row in rows if inside(row))
        intruders = sum(1 for cell in cells if inside(cell))
        report.item(f"mouth keep-out {inst.getName()}", edge is not None and crossing_rows == 0 and intruders == 0,
                    f"{crossing_rows} rows and {intruders} cells in ({microns(x0, block):.2f} {microns(y0, block):.2f}) "
                    f"({microns(x1, block):.2f} {microns(y1, block):.2f})")


def check_pins(report, block, settings):
    layer = settings["PIN_LAYER"]
    die = block.getDieArea()
    wrong = []
    supply_layers = set()
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in SUPPLY_TYPES:
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
            continue
        count += 1
        pins = term.getBPins()
        if not pins:
            wrong.append(f"{term.getName()} unplaced")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != layer or box.xMax() != die.xMax():
                    wrong.append(f"{term.getName()} on {box.getTechLayer().getName()} at "
                                 f"x = {microns(box.xMax(), block):.3f}")
    report.item("signal pins", not wrong and count > 0,
                f"{count} pins, {len(wrong)} off the east edge or off {layer}"
                + (f" (first {wrong[0]})" if wrong else ""))
    report.item("supply pins", supply_layers == {settings["MAX_ROUTING_LAYER"]},
                f"on {', '.join(sorted(supply_layers)) or 'no layer'}")


def check_macros(report, block, settings):
    core = block.getCoreArea()
    data = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["DATA_MACRO"]]
    tags = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["TAG_MACRO"]]
    report.item("macro count", len(data) == 8 and len(tags) == 4, f"{len(data)} data and {len(tags)} tag macros")
    strip = round(float(settings["PIN_STRIP"]) * block.getDbUnitsPerMicron())
    for inst in data:
        box = inst.getBBox()
        orientation = inst.getOrient()
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin()
                  and box.yMax() <= core.yMax() and box.xMax() <= core.xMax() - strip)
        status = inst.getPlacementStatus()
        report.item(f"data macro {inst.getName()}",
                    orientation in DATA_ORIENTATIONS and inside and status in ("FIRM", "LOCKED"),
                    f"{orientation}, {status}, {box_text(box, block)}, "
                    f"{'inside' if inside else 'outside'} the core west of the pin strip")
    # The tag macros stand in one row, the nearest a set distance from the pin edge
    width = microns(tags[0].getMaster().getWidth(), block) if tags else 0.0
    reach = float(settings["TAG_EDGE_DISTANCE"]) + len(tags) * (float(settings["TAG_GAP"]) + width) + 0.5
    nearest = min((microns(core.xMax() - inst.getBBox().xMax(), block) for inst in tags), default=0.0)
    rows = {inst.getBBox().yMin() for inst in tags}
    report.item("tag row", len(rows) == 1 and nearest <= float(settings["TAG_EDGE_DISTANCE"]) + 0.5,
                f"{len(rows)} row(s), nearest {nearest:.2f} um from the pin edge")
    for inst in tags:
        box = inst.getBBox()
        distance = microns(core.xMax() - box.xMax(), block)
        near = distance <= reach
        report.item(f"tag macro {inst.getName()}", inst.getOrient() in DATA_ORIENTATIONS and near,
                    f"{inst.getOrient()}, {distance:.2f} um from the pin edge")

    # A pin edge must face logic, never another macro's pin edge
    facing = []
    macros = data + tags
    for first in macros:
        for second in macros:
            if first is second:
                continue
            one = first.getBBox()
            two = second.getBBox()
            overlap = min(one.yMax(), two.yMax()) - max(one.yMin(), two.yMin())
            if overlap <= 0:
                continue
            if pin_edge(first) == "east" and pin_edge(second) == "west" and one.xMax() <= two.xMin():
                gap = microns(two.xMin() - one.xMax(), block)
                if gap < 2 * (float(settings["MACRO_ROWS_HALO_X"]) + float(settings["MACRO_HOLD_ROOM"])):
                    facing.append(f"{first.getName()} and {second.getName()} ({gap:.2f} um)")
    report.item("pin edges", not facing,
                "every pin edge faces a logic channel" if not facing else f"too close: {facing[0]}")


def check_layers(report, block, settings):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    report.item("routing layers", low in ("M1", "M2") and high == "M5", f"{low} to {high} in the settings")
    top = block.getTech().findLayer(high).getRoutingLevel()
    too_high = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if shape_layer(box).getRoutingLevel() > top:
                    too_high.add(net.getName())
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    too_high.add(term.getName())
    report.item("metal above the top layer", not too_high,
                f"{len(too_high)} nets above {high}" if too_high else f"no pin or supply wire above {high}")


def shape_layer(box):
    """The layer of a wire, or the upper layer of a via"""
    if box.getTechLayer() is not None:
        return box.getTechLayer()
    via = box.getTechVia() or box.getBlockVia()
    return via.getTopLayer()


def next_scan_flops(net, seen_buffers):
    """Scan inputs reached from a net, through buffers that repair may have added"""
    found = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(iterm.getInst())
        elif master.startswith("BUF") and iterm.isInputSignal() and iterm.getInst() not in seen_buffers:
            seen_buffers.add(iterm.getInst())
            output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()]
            if output and output[0].getNet() is not None:
                found.extend(next_scan_flops(output[0].getNet(), seen_buffers))
    return found


def reaches_port(net, port, seen_buffers):
    if any(term.getName() == port for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("BUF") and iterm.isInputSignal() \
                and iterm.getInst() not in seen_buffers:
            seen_buffers.add(iterm.getInst())
            output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()]
            if output and output[0].getNet() is not None and reaches_port(output[0].getNet(), port, seen_buffers):
                return True
    return False


def check_scan(report, block, settings):
    chains = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_MAX_LENGTH"])
    no_end = settings.get("SCAN_NO_END", "")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName())
             and not fnmatch.fnmatchcase(inst.getName(), settings["SCAN_KEEP_OUT"])]
    report.item("scan flops", flops and not plain,
                f"{len(flops)} scan flops, {len(plain)} functional flops left out"
                + (f" (first {plain[0]})" if plain else ""))
    on_chain = set()
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or start.getNet() is None:
            report.item(f"scan chain {chain}", False, "scan_in is missing or drives nothing")
            continue
        order = []
        net = start.getNet()
        problem = ""
        while True:
            following = next_scan_flops(net, set())
            if not following:
                break
            if len(following) > 1:
                problem = f"fans out to {len(following)} scan inputs after {len(order)} flops"
                break
            flop = following[0]
            if flop.getName() in on_chain:
                problem = f"loops back at {flop.getName()}"
                break
            order.append(flop)
            on_chain.add(flop.getName())
            qn = flop.findITerm("QN").getNet()
            if qn is None:
                problem = f"{flop.getName()} has no QN net"
                break
            net = qn
        closed = bool(order) and reaches_port(net, end, set())
        last = order[-1].getName() if order else ""
        bad_end = bool(no_end) and fnmatch.fnmatchcase(last, no_end)
        passed = not problem and closed and 0 < len(order) <= limit and not bad_end
        detail = f"{len(order)} flops, limit {limit}, " + ("ends at " + end if closed else "does not reach " + end)
        if problem:
            detail += f", {problem}"
        if bad_end:
            detail += f", ends on synchronizer {last}"
        report.item(f"scan chain {chain}", passed, detail)
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    report.item("scan coverage", not missing,
                f"{len(on_chain)} of {len(flops)} scan flops on a chain"
                + (f" (first missing {missing[0]})" if missing else ""))
    enable = block.findBTerm("scan_en")
    loose = []
    for inst in flops:
        net = inst.findITerm("SE").getNet()
        if net is None or not driven_from_port(net, "scan_en", 0):
            loose.append(inst.getName())
    report.item("scan enable", enable is not None and not loose,
                f"{len(flops) - len(loose)} of {len(flops)} SE pins reach scan_en through buffers")


def driven_from_port(net, port, depth):
    if any(term.getName() == port for term in net.getBTerms()):
        return True
    if depth > 200:
        return False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("BUF"):
                return False
            source = [i for i in inst.getITerms() if i.isInputSignal()]
            return bool(source) and source[0].getNet() is not None \
                and driven_from_port(source[0].getNet(), port, depth + 1)
    return False


def bank_number(inst):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    return int(match.group(1)) if match else None


def check_partitions(report, block, settings):
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == settings["BANK_MACRO"]:
            banks[bank_number(inst)] = inst
    report.item("partition count", sorted(banks) == list(range(8)),
                f"{len(banks)} instances of {settings['BANK_MACRO']}, banks {sorted(banks)}")
    for number in sorted(banks):
        inst = banks[number]
        status = inst.getPlacementStatus()
        edge = pin_edge(inst)
        passed = inst.getOrient() == "MY" and edge == "west" and status in ("FIRM", "LOCKED")
        report.item(f"partition {number}", passed,
                    f"{inst.getOrient()}, {status}, pins on the {edge} edge, {box_text(inst.getBBox(), block)}")
    return banks


def check_top_geometry(report, block, settings, banks):
    die = block.getDieArea()
    if len(banks) != 8:
        report.item("geometry", False, "needs all eight partitions")
        return
    west = [banks[b].getBBox() for b in (0, 2, 4, 6)]
    east = [banks[b].getBBox() for b in (1, 3, 5, 7)]
    aligned = len({box.xMin() for box in west}) == 1 and len({box.xMin() for box in east}) == 1
    report.item("columns", aligned, "each column's partitions share one x" if aligned else "columns are ragged")

    # Channels between partitions
    spine = microns(min(box.xMin() for box in east) - max(box.xMax() for box in west), block)
    report.item("spine", 0 < spine <= CHANNEL_LIMIT, f"{spine:.3f} um, limit {CHANNEL_LIMIT} um")
    for column, boxes in (("west", west), ("east", east)):
        ordered = sorted(boxes, key=lambda box: box.yMin())
        for lower, upper in zip(ordered, ordered[1:]):
            gap = microns(upper.yMin() - lower.yMax(), block)
            report.item(f"row channel {column} at y {microns(lower.yMax(), block):.2f}", 0 < gap <= CHANNEL_LIMIT,
                        f"{gap:.3f} um, limit {CHANNEL_LIMIT} um")

    # Margins of the die against their settings
    margins = {
        "WEST_REGION": microns(min(box.xMin() for box in west) - die.xMin(), block),
        "EAST_STRIP": microns(die.xMax() - max(box.xMax() for box in east), block),
        "NORTH_STRIP": microns(die.yMax() - max(box.yMax() for box in west + east), block),
    }
    south = microns(min(box.yMin() for box in west + east) - block.getCoreArea().yMin(), block)
    margins["SOUTH_STRIP"] = south
    for name, width in margins.items():
        wanted = float(settings.get(name, "0"))
        report.item(f"margin {name.lower()}", abs(width - wanted) <= MARGIN_TOLERANCE,
                    f"{width:.3f} um against {wanted:g} um")

    # The south strip keeps the aspect and takes only decoupling and spare cells
    strip = (min(box.xMin() for box in west), block.getCoreArea().yMin(), max(box.xMax() for box in east),
             min(box.yMin() for box in west + east))
    if strip[3] > strip[1]:
        rows = [row.getName() for row in block.getRows()
                if row.getBBox().xMax() > strip[0] and row.getBBox().xMin() < strip[2]
                and row.getBBox().yMax() > strip[1] and row.getBBox().yMin() < strip[3]]
        logic = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in SOUTH_STRIP_TYPES or "DECAP" in master.getName() \
                    or inst.getName().startswith("spare"):
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            if strip[0] <= x < strip[2] and strip[1] <= y < strip[3]:
                logic.append(inst.getName())
        report.item("south strip", not rows and not logic,
                    f"{len(rows)} rows and {len(logic)} logic cells in it"
                    + (f" (first {(rows + logic)[0]})" if rows or logic else ""))

    aspect = die.dy() / die.dx()
    report.item("aspect", ASPECT_LOW <= aspect <= ASPECT_HIGH,
                f"{microns(die.dx(), block):.3f} x {microns(die.dy(), block):.3f} um, height/width {aspect:.3f}, "
                f"limits {ASPECT_LOW} to {ASPECT_HIGH}")


def check_top_pins(report, block, settings, banks):
    die = block.getDieArea()
    rows = [inst.getBBox() for inst in banks.values()]
    middle = (min(box.yMin() for box in rows) + max(box.yMax() for box in rows)) / 2 if rows else die.yCenter()
    for side, prefixes in PIN_SIDES:
        count = 0
        wrong = []
        for term in block.getBTerms():
            name = term.getName()
            if term.getSigType() in SUPPLY_TYPES or not any(name.startswith(prefix) for prefix in prefixes):
                continue
            count += 1
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                wrong.append(f"{name} unplaced")
                continue
            for box in boxes:
                on_side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                           "north": box.yMax() == die.yMax()}[side]
                if not on_side:
                    wrong.append(f"{name} at {box_text(box, block)}")
        report.item(f"{side} pins", count > 0 and not wrong,
                    f"{count} pins, {len(wrong)} off the {side} edge" + (f" (first {wrong[0]})" if wrong else ""))
    reach = CLOCK_PIN_REACH * die.dy()
    for name in ("clk", "rst_n"):
        term = block.findBTerm(name)
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()] if term else []
        distance = min((abs((box.yMin() + box.yMax()) / 2 - middle) for box in boxes), default=None)
        report.item(f"{name} pin", distance is not None and distance <= reach,
                    "unplaced" if distance is None else
                    f"{microns(distance, block):.1f} um from the middle of the rows, limit {microns(reach, block):.1f} um")


def check_top_layers(report, block, settings):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    report.item("routing layers", low in ("M1", "M2") and high == "M7", f"{low} to {high} in the settings")
    tech = block.getTech()
    highest = tech.findLayer(high).getRoutingLevel()
    lowest = tech.findLayer(low).getRoutingLevel()
    wrong = set()
    for term in block.getBTerms():
        if term.getSigType() in SUPPLY_TYPES:
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if level < lowest or level > highest:
                    wrong.add(f"{term.getName()} on {box.getTechLayer().getName()}")
    report.item("pin layers", not wrong, f"{len(wrong)} pins outside {low} to {high}"
                + (f" (first {sorted(wrong)[0]})" if wrong else ""))


def reached(inst, levels):
    """Partition pins that a cell drives and takes, and the registers it reaches, through a few levels of logic

    Buffers and inverters, which repair adds, do not count as a level.
    """
    driven, taken, registers = [], [], set()
    seen = set()
    work = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        work.append((net, iterm.isOutputSignal(), 0))
    while work:
        net, forward, level = work.pop()
        if (net.getId(), forward) in seen or net.getITermCount() > 64:
            continue
        seen.add((net.getId(), forward))
        for other in net.getITerms():
            if not (other.isInputSignal() if forward else other.isOutputSignal()):
                continue
            cell = other.getInst()
            master = cell.getMaster()
            if cell.getId() == inst.getId() or other.getMTerm().getName() in ("CLK", "SE", "SI"):
                continue
            if master.isBlock():
                (driven if forward else taken).append(other)
                continue
            if master.isSequential():
                registers.add(cell.getName())
                continue
            ends = [far for far in cell.getITerms()
                    if far.getNet() is not None and far.getNet().getSigType() == "SIGNAL"
                    and (far.isOutputSignal() if forward else far.isInputSignal())]
            inputs = [far for far in cell.getITerms() if far.isInputSignal() and far.getNet() is not None
                      and far.getNet().getSigType() == "SIGNAL"]
            step = 0 if len(inputs) == 1 else 1
            if level + step <= levels:
                work.extend((far.getNet(), forward, level + step) for far in ends)
    return driven, taken, registers


def pin_height(iterm):
    box = iterm.getBBox()
    return (box.yMin() + box.yMax()) / 2


def median(values):
    return sorted(values)[len(values) // 2]


def result_groups(heights, gap, merge_y):
    """The near and far result groups, the two largest spans of the pins' heights"""
    spans = []
    for y in sorted(heights):
        if spans and y - spans[-1][1] <= gap:
            spans[-1][1] = y
            spans[-1][2] += 1
        else:
            spans.append([y, y, 1])
    spans = sorted(spans, key=lambda span: -span[2])[:2]
    spans.sort(key=lambda span: abs((span[0] + span[1]) / 2 - merge_y))
    return spans


def check_columns(report, block, settings, banks):
    """Each row's port registers and fill copies at their pins' heights, its capture registers in the near group"""
    dbu = block.getDbUnitsPerMicron()
    row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else 0
    reach = COLUMN_REACH_ROWS * row_height
    levels = int(settings["COLUMN_LEVELS"])
    fields = settings["COLUMN_GROUPS"].split()
    groups = [fields[i:i + 5] for i in range(0, len(fields), 5)]
    if not groups or len(fields) % 5 or len(banks) != 8:
        report.item("columns", False, "COLUMN_GROUPS unreadable or partitions missing")
        return
    outputs = [(box.yMin() + box.yMax()) / 2 for term in block.getBTerms() if term.getName().startswith("out_")
               for pin in term.getBPins() for box in [pin.getBBox()]]
    if not outputs:
        report.item("columns", False, "no out_* pins to find the merge")
        return
    merge_y = sum(outputs) / len(outputs)
    named = [(inst.getName().replace("\\", ""), inst) for inst in block.getInsts() if not inst.getMaster().isBlock()]
    pin_heights = {}
    for pair in range(4):
        near_distance = []
        band_distance = []
        missing = []
        unplaced = 0
        for name, count, select, height, pattern in groups:
            numbers = [2 * pair, 2 * pair + 1] if count == "bank" else [pair]
            for number in numbers:
                expression = re.compile(pattern.replace("%d", str(number)))
                cells = []
                for cell_name, inst in named:
                    master = inst.getMaster()
                    if not expression.search(cell_name):
                        continue
                    if select == "flops" and master.isSequential() and master.findMTerm("D") is not None:
                        cells.append(inst)
                if not cells:
                    continue
                found = {}
                links = {}
                for inst in cells:
                    driven, taken, linked = reached(inst, levels)
                    pins = driven or taken
                    if pins:
                        found[inst.getName()] = [pin_height(pin) for pin in pins]
                    links[inst.getName()] = linked
                    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
                        unplaced += 1
                if height == "near":
                    spans = result_groups({y for ys in found.values() for y in ys}, RESULT_GROUP_GAP * dbu, merge_y)
                    if not spans:
                        missing.append(f"{name}_{number} takes no result pin")
                        continue
                    low, high = spans[0][0], spans[0][1]
                    for inst in cells:
                        box = inst.getBBox()
                        y = (box.yMin() + box.yMax()) / 2
                        band_distance.append((max(low - y, y - high, 0), inst.getName(), low, high))
                    continue
                for inst in cells:
                    ys = found.get(inst.getName())
                    if ys is None:
                        ys = [pin_heights[other] for other in links[inst.getName()] if other in pin_heights]
                    if not ys:
                        missing.append(inst.getName())
                        continue
                    pin_heights[inst.getName()] = median(ys)
                    box = inst.getBBox()
                    y = (box.yMin() + box.yMax()) / 2
                    near_distance.append((abs(y - pin_heights[inst.getName()]), inst.getName()))
        far = [entry for entry in near_distance if entry[0] > reach]
        worst = max(near_distance, default=(0, "none"))
        report.item(f"column {pair} pin heights", bool(near_distance) and not far and not missing and not unplaced,
                    f"{len(near_distance)} port registers and fill copies, {len(far)} more than "
                    f"{microns(reach, block):.2f} um from their pin's height, worst {microns(worst[0], block):.2f} um "
                    f"({worst[1]}), {len(missing)} without a pin, {unplaced} unplaced"
                    + (f" (first {missing[0]})" if missing else ""))
        outside = [entry for entry in band_distance if entry[0] > reach]
        worst = max(band_distance, default=(0, "none", 0, 0))
        report.item(f"column {pair} capture band", bool(band_distance) and not outside and not unplaced,
                    f"{len(band_distance)} capture registers, {len(outside)} more than {microns(reach, block):.2f} um "
                    f"outside the near result group {microns(worst[2], block):.1f} to {microns(worst[3], block):.1f} um, "
                    f"worst {microns(worst[0], block):.2f} um ({worst[1]})")


def check_top(report, block, settings, placed):
    banks = check_partitions(report, block, settings)
    check_top_geometry(report, block, settings, banks)
    check_top_pins(report, block, settings, banks)
    check_top_layers(report, block, settings)
    if placed:
        check_columns(report, block, settings, banks)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets, or the "
                                     "top to its floorplan")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--odb", required=True, help="the placed database")
    parser.add_argument("--placed", action="store_true",
                        help="also hold the top's register columns to their pins (a placed top database)")
    arguments = parser.parse_args()

    try:
        import odb
    except ImportError:
        reopen_in_openroad()

    report = Report()
    print(f"check_floorplan: reading {arguments.config} and {arguments.odb}")
    try:
        settings = read_settings(arguments.config)
        database = odb.dbDatabase.create()
        if not os.path.exists(arguments.odb):
            raise FileNotFoundError(arguments.odb)
        odb.read_db(database, arguments.odb)
        block = database.getChip().getBlock()
        if "BANK_MACRO" in settings:
            check_top(report, block, settings, arguments.placed)
        else:
            for step in (check_utilization, check_keep_outs, check_mouths, check_pins, check_macros, check_layers, check_scan):
                step(report, block, settings)
    except Exception as error:
        report.item("read", False, f"{type(error).__name__}: {error}")

    if report.failed:
        print(f"check_floorplan: FAILED, {report.failed} items")
        sys.exit(1)
    print("check_floorplan: PASSED")


if __name__ == "__main__":
    main()
