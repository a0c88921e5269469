"""ASAP7 cell models for zero-delay gate-level simulation"""

import os
import re
from pathlib import Path

# A flop's output changes this long after its clock edge (ns), so that flops behind clock gates and buffers,
# which the zero-delay models clock in the same time step, still sample the old value.
CLOCK_TO_OUTPUT_NS = 0.02

KIT_SUFFIX = "_ASAP7_75t_R"
VT_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)


def kit_folder():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"


def read_kit(folder):
    """Modules and primitives of the kit's behavioural files, by name"""
    modules = {}
    primitives = {}
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise FileNotFoundError(f"no ASAP7 cell models in {folder}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def function_only(text, name, template):
    """The module's function part, renamed, with the delayed copies of its inputs replaced by the inputs"""
    head, _, _ = text.partition("// Timing")
    lines = []
    for line in head.splitlines():
        if re.match(r"\s*wire\s+delayed_", line):
            continue
        lines.append(re.sub(r"\bdelayed_(\w+)", r"\1", line))
    body = "\n".join(lines)
    body = body.replace(f"module {template}", f"module {name}", 1)
    if re.search(r"\baltos_dff", body):
        body = re.sub(r"^(\s*)(buf|not)\s*\((QN?),", rf"\1\2 #({CLOCK_TO_OUTPUT_NS}) (\3,", body, flags=re.M)
    return body + "\nendmodule\n"


def macro_stub(cell, lef):
    """A module with the macro's pins from its LEF, outputs held low, for a run that never reads it"""
    text = lef.read_text()
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        base, _, index = name.partition("[")
        entry = pins.setdefault(base, [direction.group(1).lower() if direction else "input", -1])
        if index:
            entry[1] = max(entry[1], int(index.rstrip("]")))
    lines = [f"module {cell} ("]
    declarations = []
    for base, (direction, high) in pins.items():
        width = f"[{high}:0] " if high >= 0 else ""
        declarations.append(f"  {direction} {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for base, (direction, high) in pins.items():
        if direction == "output":
            lines.append(f"  assign {base} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def used_cells(netlists):
    """Cell names instantiated in the netlists, and the modules that the netlists define"""
    cells = set()
    defined = set()
    for path in netlists:
        text = Path(path).read_text()
        defined.update(MODULE.findall(text))
        for cell, _ in INSTANCE.findall(text):
            if cell not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                cells.add(cell)
    return cells, defined


def write_models(netlists, known, target):
    """Write models for every kit cell and macro that the netlists use

    Returns the counts of cell models and macro stubs, and the names that have neither.
    """
    cells, defined = used_cells(netlists)
    modules, primitives = read_kit(kit_folder())
    parts = ["`timescale 1ns/10ps", ""]
    parts.extend(primitives[name] + "\n" for name in sorted(primitives))
    missing = []
    count = 0
    stubs = 0
    for cell in sorted(cells - defined - set(known)):
        if PHYSICAL_ONLY.match(cell):
            parts.append(f"module {cell};\nendmodule\n")
            continue
        match = VT_PATTERN.match(cell)
        template = f"{match.group(1)}{KIT_SUFFIX}" if match else None
        lef = kit_folder().parents[1] / "lef" / f"{cell}.lef"
        if template not in modules and lef.is_file():
            parts.append(macro_stub(cell, lef))
            stubs += 1
            continue
        if template not in modules:
            missing.append(cell)
            continue
        parts.append(function_only(modules[template], cell, template))
        count += 1
    Path(target).write_text("\n".join(parts))
    return count, stubs, missing
