#!/usr/bin/env python3
"""Run the stricter antenna deck on the block with a long wire on every input pin."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import antenna_strict  # noqa: E402
from merge_gds import DRAWING, METALS, view  # noqa: E402

# the top's wire into each port, which the block's abstract leaves out
WIRE_LENGTH = 1000.0

ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


class ProbeError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise ProbeError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ProbeError(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = 1 / int(units.group(1))
    die_box = db.Box(*(int(value) for value in die.groups()))

    pins = []
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        if not re.search(r"\+ DIRECTION INPUT\b", entry) or re.search(r"\+ USE (POWER|GROUND)\b", entry):
            continue
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not net or not shape or not place:
            raise ProbeError(f"pin {name} lacks a net, a shape or a placement in {path}")
        rotation, mirror = ORIENTATIONS[place.group(3)]
        move = db.Trans(rotation, mirror, int(place.group(1)), int(place.group(2)))
        box = db.Box(*(int(value) for value in shape.groups()[1:])).transformed(move)
        pins.append((name, net.group(1), shape.group(1), box))

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             section(text, "COMPONENTS"), re.M):
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x) * scale, int(y) * scale, orientation)

    inputs = {net for _, net, _, _ in pins}
    loads = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", section(text, "NETS"), re.M):
        if match.group(1) in inputs:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                if instance != "PIN":
                    loads.setdefault(instance, []).append((pin, match.group(1)))
    return scale, die_box, pins, components, loads


def master_sizes(masters):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [platform / "lef" / "sg13g2_stdcell.lef"]
    lefs += [view(platform, kit, "lef", f"{master}.lef") for master in sorted(masters) if master.startswith("RM_")]
    sizes = {}
    for lef in lefs:
        if not lef.is_file():
            raise ProbeError(f"missing {lef}")
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def outward(die, box, length):
    if box.left <= die.left:
        return db.Box(box.left - length, box.bottom, box.right, box.top)
    if box.right >= die.right:
        return db.Box(box.left, box.bottom, box.right + length, box.top)
    if box.bottom <= die.bottom:
        return db.Box(box.left, box.bottom - length, box.right, box.top)
    if box.top >= die.top:
        return db.Box(box.left, box.bottom, box.right, box.top + length)
    return None


def write_wrapper(gds, top, scale, die, pins, path):
    layout = db.Layout()
    layout.read(str(gds))
    block = layout.cell(top)
    if block is None:
        raise ProbeError(f"{gds} has no cell {top}")
    wrapper = layout.create_cell(f"{top}_antenna_probe")
    wrapper.insert(db.CellInstArray(block.cell_index(), db.Trans()))
    for name, _, layer, box in pins:
        if layer not in METALS:
            raise ProbeError(f"pin {name} is on {layer}, which has no GDS layer here")
        wire = outward(die, box, round(WIRE_LENGTH / scale))
        if wire is None:
            raise ProbeError(f"pin {name} at {box.to_dtype(scale)} is not on the die's edge {die.to_dtype(scale)}")
        index = layout.layer(METALS[layer], DRAWING)
        if block.begin_shapes_rec_touching(index, box.to_dtype(scale).to_itype(layout.dbu)).at_end():
            raise ProbeError(f"pin {name} has no drawn {layer} in {gds}, so a wire would not join it")
        wrapper.shapes(index).insert(wire.to_dtype(scale))
    layout.write(str(path))
    return wrapper.name


def instance_at(point, components, sizes):
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if ORIENTATIONS[orientation][0] % 2:
            width, height = height, width
        if x <= point.x <= x + width and y <= point.y <= y + height:
            return name, master
    return None, None


def flagged_cells(violations, components, loads):
    sizes = master_sizes({master for master, _, _, _ in components.values()})
    cells = {}
    for rule, items in violations.items():
        for shape, properties in items:
            try:
                center = db.DPolygon.from_s(shape.split(":", 1)[1].strip()).bbox().center()
                instance, master = instance_at(center, components, sizes)
            except (IndexError, RuntimeError):
                instance, master = None, None
            cell = cells.setdefault(instance or shape, {"master": master, "ratio": None, "rules": set(),
                                                        "nets": sorted({net for _, net in loads.get(instance, [])})})
            ratio = antenna_strict.cumulative_ratio(rule, properties)
            if ratio is not None and (cell["ratio"] is None or ratio > cell["ratio"]):
                cell["ratio"] = ratio
            cell["rules"].add(rule)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True, help="routed block")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="its DEF, for the pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    wrapper_gds = arguments.work / "antenna_probe.gds"
    strict_work = arguments.work / "strict"
    try:
        for path in (arguments.gds, arguments.def_file):
            if not path.is_file():
                raise ProbeError(f"missing {path}")
        scale, die, pins, components, loads = read_def(arguments.def_file)
        if not pins:
            raise ProbeError(f"{arguments.def_file} has no input pins")
        wrapper = write_wrapper(arguments.gds, arguments.top, scale, die, pins, wrapper_gds)
        layers = sorted({layer for _, _, layer, _ in pins})
        print(f"antenna_probe: {len(pins)} input pins, a {WIRE_LENGTH:g} um wire on each ({', '.join(layers)}), "
              f"in {wrapper_gds}", flush=True)

        status = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "antenna_strict.py"),
                                 "--gds", str(wrapper_gds), "--top", wrapper, "--work", str(strict_work),
                                 "--threads", str(arguments.threads)]).returncode
        limits, violations = antenna_strict.read_report(strict_work / "antenna_strict.lyrdb")
    except (ProbeError, antenna_strict.ReportError, OSError, RuntimeError) as error:
        print(f"antenna_probe: FAIL: {error}")
        return 1

    cells = flagged_cells(violations, components, loads) if any(violations.values()) else {}
    print()
    for name, cell in sorted(cells.items(), key=lambda entry: -(entry[1]["ratio"] or 0)):
        ratio = "no ratio" if cell["ratio"] is None else f"ratio {cell['ratio']:.1f}"
        print(f"antenna_probe: {name} ({cell['master'] or 'no cell found'}) on {' '.join(cell['nets']) or 'no input net'}: "
              f"{ratio}, {len(cell['rules'])} rules from {min(cell['rules'])}")

    failed = status != 0 or bool(cells)
    print(f"antenna_probe: {len(cells)} cells flagged, deck check exit {status}, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
