#!/usr/bin/env python3
"""Hold a placed DEF of the block and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# targets of the floorplan and scan plan
START_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 20.0
CHAINS = 8
CHAIN_BALANCE = 0.05
CLOCK_GATE = "sg13g2_slgcp_1"
TIE_LOW = "sg13g2_tielo"
SPARE_PREFIX = "spare_"
LOCKUP_LATCH = "sg13g2_dllrq_1"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

PIN_SIDES = [
    ("west", ["s_axis_*", "dfe_clk", "dfe_rst_n"]),
    ("east", ["m_axis_*", "irq"]),
    ("south", ["s_axil_*", "scan_*", "test_mode", "core_clk", "core_rst_n", "axil_clk", "axil_rst_n"]),
]

# role: row, expected orientation, side that the pins face
MACRO_PLAN = {
    "CAP0": ("north row", "N", "south"),
    "GRAM": ("north row", "N", "south"),
    "OUT0": ("north row", "N", "south"),
    "ACC0": ("island", "FS", "north"),
    "ACC1": ("island", "N", "south"),
    "CAP1": ("south row", "FS", "north"),
    "PINV": ("south row", "FS", "north"),
    "OUT1": ("east edge", "FS", "north"),
}
NORTH_ROW = ["CAP0", "GRAM", "OUT0"]
SOUTH_ROW = ["CAP1", "PINV"]

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}


class Report:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.pending = pending

    def item(self, ok, name, detail):
        key = "floorplan-" + name.replace(" ", "-")
        if key in self.pending:
            # a listed miss is still printed; a row under which nothing fails must go
            if ok:
                print(f"FAIL {name}: {detail}; passes, so the row {key} in signoff/pending must be removed")
                self.failed += 1
            else:
                print(f"PENDING {name}: {detail} ({key}: {self.pending[key]})")
                self.listed += 1
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl_* $name] || $name in {env argv argv0 argc auto_path}} continue\n"
        "  puts \"$name\\t[join [set $name] { }]\"\n"
        "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: settings unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def read_lef(path, macros):
    macro = None
    pin = None
    in_port = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "class": None, "pins": {}, "signal_rects": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and macro["class"] is None:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL"}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif words[0] == "RECT" and in_port and pin is not None and pin["use"] == "SIGNAL":
            macro["signal_rects"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {},
              "special_layers": set(), "signal_layers": set()}
    section = None
    lines = []
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count_x, step_x = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count_x * step_x, y))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
                lines = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, lines)
            section = None
            continue
        lines.append(stripped)
    return design


def parse_section(design, section, lines):
    for words in statements(lines):
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            status, location, orient = None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    location = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            design["components"][name] = {"master": master, "status": status, "location": location, "orient": orient}
        elif section == "PINS":
            name = unescape(words[1])
            pin = {"net": unescape(words[words.index("NET") + 1]), "layers": [], "rects": [], "location": None,
                   "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                   "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    pin["rects"].append(tuple(float(words[index + k]) for k in (3, 4, 7, 8)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                    pin["orient"] = words[index + 5]
            design["pins"][name] = pin
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT" and "RECT" in words:
                index = words.index("RECT")
                design["blockages"].append(tuple(float(words[index + k]) for k in (2, 3, 6, 7)))
        elif section == "NETS":
            name = unescape(words[1])
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            design["nets"][name] = members
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["signal_layers"].add(words[index + 1])
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])


def read_netlist_masters(path, masters):
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            counts[match.group(1)] += 1
    return counts


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(b[0] <= xa and xb <= b[2] and b[1] <= ya and yb <= b[3] for b in boxes):
                area += (xb - xa) * (yb - ya)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def oriented_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def pin_face(rects, size, orient):
    """Side of the placed macro that its signal pins lie on."""
    width, height = size
    sides = defaultdict(int)
    for x1, y1, x2, y2 in rects:
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        if orient in ("FS", "S"):
            cy = height - cy
        if orient in ("FN", "S"):
            cx = width - cx
        distance = {"south": cy, "north": height - cy, "west": cx, "east": width - cx}
        sides[min(distance, key=distance.get)] += 1
    return max(sides, key=sides.get) if sides else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/che/placed.def"))
    parser.add_argument("--netlist", type=Path, default=None, help="synthesized netlist (default: the settings' one)")
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--used-spares", type=Path, help="an edit list whose spare cells are in use")
    parser.add_argument("--before-stitching", action="store_true",
                        help="a floorplan DEF, whose scan chains are not stitched yet")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    netlist = args.netlist or Path(settings["netlist_file"][0])
    for path in (args.def_file, netlist):
        if not path.is_file():
            sys.exit(f"check_floorplan: missing {path}")

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lef = {}
    read_lef(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", lef)
    for master in settings["sram_masters"]:
        read_lef(kit / f"sg13g2_sram/lef/{master}.lef", lef)

    design = read_def(args.def_file)
    dbu = design["dbu"]
    row_height = float(settings["row_height"][0]) * dbu
    design["rows"] = [(x1, y1, x2, y1 + row_height) for x1, y1, x2, _ in design["rows"]]
    report = Report(read_pending(Path("signoff/pending")))

    # settings
    twins = dict(zip(settings["scan_twins"][0::2], settings["scan_twins"][1::2]))
    layers = f"{settings['min_routing_layer'][0]}-{settings['max_routing_layer'][0]}"
    checks = [
        ("start utilization", settings["start_utilization"][0], float(settings["start_utilization"][0]) == START_UTILIZATION),
        ("aspect ratio", settings["aspect_ratio"][0], float(settings["aspect_ratio"][0]) == ASPECT_RATIO),
        ("keep-out", settings["macro_keepout"][0] + " um", float(settings["macro_keepout"][0]) == KEEPOUT_UM),
        ("scan chains", settings["scan_chain_count"][0], int(settings["scan_chain_count"][0]) == CHAINS),
        ("scan balance", settings["scan_balance"][0], float(settings["scan_balance"][0]) <= CHAIN_BALANCE),
        ("lockup latch", settings["lockup_latch"][0], settings["lockup_latch"] == [LOCKUP_LATCH]),
        ("signal routing layers", layers, settings["min_routing_layer"][0] in SIGNAL_LAYERS
         and settings["max_routing_layer"][0] in SIGNAL_LAYERS),
        ("supply pin layer", settings["strap_layer"][0], settings["strap_layer"] == [SUPPLY_PIN_LAYER]),
        ("cells not to use", " ".join(settings["dont_use_cells"]),
         "sg13g2_lgcp_1" in settings["dont_use_cells"] and CLOCK_GATE not in settings["dont_use_cells"]),
    ]
    for name, value, ok in checks:
        report.item(ok, f"settings {name}", value)

    # core and macros
    margin_x, margin_y = (float(value) * dbu for value in settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_w, core_h = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    rows_inside = all(row[0] >= core[0] and row[1] >= core[1] and row[2] <= core[2] + 1 and row[3] <= core[3] + 1
                      for row in design["rows"])
    report.item(rows_inside and bool(design["rows"]), "core",
                f"{core_w:.2f} x {core_h:.2f} um, {len(design['rows'])} rows inside it")
    aspect = core_w / core_h
    report.item(abs(aspect / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE, "aspect ratio", f"{aspect:.3f} (plan {ASPECT_RATIO})")

    roles = settings["macro_roles"]
    macros = {}
    for role, master, pattern in zip(roles[0::3], roles[1::3], roles[2::3]):
        found = [name for name, comp in design["components"].items()
                 if comp["master"] == master and fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            report.item(False, f"macro {role}", f"{len(found)} instances of {master} match {pattern}")
            continue
        comp = design["components"][found[0]]
        width, height = (value * dbu for value in oriented_size(lef[master]["size"], comp["orient"]))
        x, y = comp["location"]
        macros[role] = {"name": found[0], "master": master, "box": (x, y, x + width, y + height),
                        "orient": comp["orient"], "status": comp["status"],
                        "face": pin_face(lef[master]["signal_rects"], lef[master]["size"], comp["orient"])}
    blocks = [name for name, comp in design["components"].items()
              if lef.get(comp["master"], {}).get("class") == "BLOCK"]
    report.item(len(blocks) == len(macros) == len(MACRO_PLAN), "macros found",
                f"{len(macros)} of {len(MACRO_PLAN)} roles, {len(blocks)} blocks in the layout")
    if len(macros) != len(MACRO_PLAN):
        return finish(report)

    edge = {"north": lambda box: abs(box[3] - core[3]) < 1, "south": lambda box: abs(box[1] - core[1]) < 1,
            "west": lambda box: abs(box[0] - core[0]) < 1, "east": lambda box: abs(box[2] - core[2]) < 1}
    for role, (row, orient, face) in MACRO_PLAN.items():
        macro = macros[role]
        ok = macro["orient"] == orient and macro["face"] == face and macro["status"] in ("FIXED", "FIRM")
        side = row.split()[0]
        if side in edge:
            ok = ok and edge[side](macro["box"])
        report.item(ok, f"macro {role}", f"{macro['name']} {ORIENT_NAMES.get(macro['orient'])} on the {row}, "
                    f"pins facing {macro['face']}")
    for row in (NORTH_ROW, SOUTH_ROW):
        boxes = [macros[role]["box"] for role in row]
        ordered = all(a[2] <= b[0] for a, b in zip(boxes, boxes[1:]))
        flush = edge["west"](boxes[0]) and edge["east"](boxes[-1])
        report.item(ordered and flush, f"row {' '.join(row)}", "west to east, flush with the core's west and east edges")
    top, bottom = macros["ACC0"]["box"], macros["ACC1"]["box"]
    north_low = min(macros[role]["box"][1] for role in NORTH_ROW)
    south_high = max(macros[role]["box"][3] for role in SOUTH_ROW)
    report.item(top[1] >= bottom[3] and top[0] < bottom[2] and bottom[0] < top[2]
                and bottom[1] > south_high and top[3] < north_low,
                "island", "ACC0 above ACC1, back to back, between the north and south rows")
    out0, out1 = macros["OUT0"]["box"], macros["OUT1"]["box"]
    report.item(out1[3] <= out0[1] and out1[1] > south_high, "east macro", "OUT1 below OUT0, above the south row")
    clashes = [(a, b) for a in macros for b in macros if a < b and overlaps(macros[a]["box"], macros[b]["box"])]
    report.item(not clashes, "macro overlaps", ", ".join(f"{a}/{b}" for a, b in clashes) or "none")

    # keep-outs
    keep = KEEPOUT_UM * dbu
    halos = {role: (max(core[0], box[0] - keep), max(core[1], box[1] - keep),
                    min(core[2], box[2] + keep), min(core[3], box[3] + keep))
             for role, box in ((role, macro["box"]) for role, macro in macros.items())}
    uncovered = [role for role, halo in halos.items()
                 if not any(b[0] <= halo[0] + 1 and b[1] <= halo[1] + 1 and b[2] >= halo[2] - 1 and b[3] >= halo[3] - 1
                            for b in design["blockages"])]
    report.item(not uncovered, "keep-out blockages",
                f"{len(design['blockages'])} placement blockages; {'missing at ' + ' '.join(uncovered) if uncovered else 'every macro covered'}")
    row_hits = [role for role, halo in halos.items() if any(overlaps(row, halo) for row in design["rows"])]
    report.item(not row_hits, "keep-out rows", "rows reach into " + " ".join(row_hits) if row_hits else "no row inside a keep-out")
    intruders = []
    for name, comp in design["components"].items():
        master = lef.get(comp["master"])
        if master is None or master["class"] == "BLOCK" or comp["location"] is None:
            continue
        width, height = (value * dbu for value in oriented_size(master["size"], comp["orient"]))
        box = (comp["location"][0], comp["location"][1], comp["location"][0] + width, comp["location"][1] + height)
        if any(overlaps(box, halo) for halo in halos.values()):
            intruders.append(name)
    report.item(not intruders, "keep-out cells",
                f"{len(intruders)} cells inside keep-outs{': ' + ', '.join(intruders[:5]) if intruders else ''}")

    # start utilization of the synthesized netlist with scan flops
    masters = read_netlist_masters(netlist, lef)
    cell_area = 0.0
    for master, count in masters.items():
        if lef[master]["class"] == "BLOCK":
            continue
        width, height = lef[twins.get(master, master)]["size"]
        cell_area += count * width * height
    blocked = union_area([tuple(value / dbu for value in halo) for halo in halos.values()])
    free = core_w * core_h - blocked
    utilization = cell_area / free
    placed_area = 0.0
    for comp in design["components"].values():
        master = lef.get(comp["master"])
        if master and not comp["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            placed_area += master["size"][0] * master["size"][1]
    print(f"NOTE utilisation: {100 * placed_area / (core_w * core_h):.1f}% (cells and macros over the whole core)")
    report.item(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "start utilization",
                f"{100 * utilization:.2f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2 left by macros and "
                f"keep-outs; plan {100 * START_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points)")

    # pins
    wrong = []
    sides = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        sides[side] += 1
        if expected != [side]:
            wrong.append(f"{name} {side}")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong.append(f"{name} on {' '.join(pin['layers'])}")
    report.item(not wrong, "pin sides",
                ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
                + (f"; wrong: {', '.join(wrong[:8])}" if wrong else ""))
    gap = (macros["CAP1"]["box"][2], macros["PINV"]["box"][0])
    outside = [name for name, pin in design["pins"].items()
               if pin["use"] not in ("POWER", "GROUND") and pin["location"]
               and pin["location"][1] - die[1] < 1000 and not gap[0] <= pin["location"][0] <= gap[1]]
    report.item(not outside, "south pin gap", "every south pin between CAP1 and PINV"
                + (f"; outside: {', '.join(outside[:5])}" if outside else ""))
    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.item(bool(supply) and all(set(pin["layers"]) == {SUPPLY_PIN_LAYER} for pin in supply), "supply pins",
                f"{len(supply)} supply ports on {SUPPLY_PIN_LAYER}")

    # layers
    report.item(FREE_LAYER not in design["special_layers"], "power grid layers",
                " ".join(sorted(design["special_layers"])) or "none")
    stray = sorted(design["signal_layers"] - set(SIGNAL_LAYERS))
    report.item(not stray, "signal layers", "routing on " + (" ".join(sorted(design["signal_layers"])) or "no layer yet")
                + (f"; outside Metal1..Metal5: {' '.join(stray)}" if stray else ""))

    # clock gates
    gates = defaultdict(int)
    for comp in design["components"].values():
        if "lgcp" in comp["master"]:
            gates[comp["master"]] += 1
    for master, count in masters.items():
        if "lgcp" in master and master != CLOCK_GATE:
            gates["netlist " + master] += count
    report.item(set(gates) <= {CLOCK_GATE}, "clock gates",
                ", ".join(f"{count} {master}" for master, count in sorted(gates.items())) or "none")

    check_scan(design, lef, settings, twins, args.before_stitching, report, args.used_spares)
    return finish(report)


def check_scan(design, lef, settings, twins, before_stitching, report, used_spares=None):
    components = design["components"]
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    drivers = {}
    port_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net
                continue
            pins_of[inst][pin] = net
            direction = lef.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    for name, pin in design["pins"].items():
        port_net.setdefault(name, pin["net"])

    def master(inst):
        return components[inst]["master"]

    def passes(inst):
        name = master(inst)
        if name.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
            return "A", "X" if "Y" not in lef[name]["pins"] else "Y"
        if name == LOCKUP_LATCH:
            return "D", "Q"
        if name == CLOCK_GATE:
            return "CLK", "GCLK"
        if inst.startswith("scan_out_gate_"):
            return "A", "X"
        return None

    ports = {net: name for name, net in port_net.items()}
    inputs = {pin["net"]: name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}

    def root(net, through_gates=True):
        for _ in range(64):
            if net in inputs:
                return inputs[net]
            driver = drivers.get(net)
            if driver is None:
                return None
            step = passes(driver[0])
            if step is None or (not through_gates and master(driver[0]) == CLOCK_GATE):
                return None
            net = pins_of[driver[0]].get(step[0])
        return None

    # spare cells stand apart: every input tied low, no chain, no clock
    spares = [inst for inst, comp in components.items() if inst.startswith(SPARE_PREFIX) and comp["master"] != TIE_LOW]
    used = set()
    if used_spares:
        for line in used_spares.read_text().splitlines():
            fields = line.split("#", 1)[0].split("\t")
            if fields[0].startswith(SPARE_PREFIX):
                used.add(fields[0])
        unknown = sorted(used - set(spares))
        if unknown:
            sys.exit(f"check_floorplan: {used_spares} names spare cells that the layout lacks: {', '.join(unknown[:5])}")
    loose_inputs = []
    for inst in spares:
        if inst in used:
            continue
        for pin, info in lef.get(components[inst]["master"], {}).get("pins", {}).items():
            if info["direction"] != "INPUT" or info["use"] not in ("SIGNAL", "CLOCK"):
                continue
            driver = drivers.get(pins_of[inst].get(pin))
            if driver is None or master(driver[0]) != TIE_LOW:
                loose_inputs.append(f"{inst}/{pin}")
    spare_flops = [inst for inst in spares if "SCD" in lef.get(components[inst]["master"], {}).get("pins", {})]
    report.item(not loose_inputs, "spare cells", f"{len(spares)} spare cells, {len(spare_flops)} of them flops, every input tied low"
                + (f" but on the {len(used)} that {used_spares} uses" if used else "")
                if not loose_inputs else f"inputs not tied low: {', '.join(loose_inputs[:5])} ({len(loose_inputs)})")

    flops = [inst for inst, comp in components.items()
             if "SCD" in lef.get(comp["master"], {}).get("pins", {}) and not inst.startswith(SPARE_PREFIX)]
    plain = [inst for inst, comp in components.items() if comp["master"] in twins]
    report.item(bool(flops) and not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops without scan")
    off_enable = [inst for inst in flops if root(pins_of[inst].get("SCE"), False) != "scan_en"]
    report.item(not off_enable, "scan enable", "every scan flop's SCE from scan_en"
                + (f"; not: {', '.join(off_enable[:5])} ({len(off_enable)})" if off_enable else ""))
    gates = [inst for inst, comp in components.items() if comp["master"] == CLOCK_GATE]
    gate_enables = [inst for inst in gates if root(pins_of[inst].get("SCE"), False) != "scan_en"]
    report.item(not gate_enables, "clock gate test enable", f"{len(gates)} clock gates with SCE from scan_en"
                + (f"; not: {', '.join(gate_enables[:5])}" if gate_enables else ""))

    if before_stitching:
        print("SKIP scan chains: the floorplan's flops are stitched after the first global placement")
        return

    clock_of = {inst: root(pins_of[inst].get("CLK")) for inst in flops}
    sync_patterns = settings["sync_flops"]
    flop_set = set(flops)

    def data_source(inst):
        net = pins_of[inst].get("D")
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] in flop_set:
                return driver[0]
            step = passes(driver[0])
            if step is None or master(driver[0]) == LOCKUP_LATCH:
                return None
            net = pins_of[driver[0]].get(step[0])
        return None

    def first_stage(inst):
        source = data_source(inst)
        if any(fnmatch.fnmatchcase(inst, pattern) for pattern in sync_patterns):
            prefix = inst[:inst.rfind(".") + 1]
            return source is None or not source.startswith(prefix)
        return source is not None and clock_of.get(source) != clock_of[inst]

    def next_stops(net):
        """Scan inputs and ports reached from a net through buffers and lockup latches."""
        found, latches, frontier, seen = [], [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if current in ports:
                found.append(("PIN", ports[current]))
            for inst, pin in loads[current]:
                if pin == "SCD" and inst in flop_set:
                    found.append((inst, pin))
                step = passes(inst)
                if step and pin == step[0] and master(inst) != CLOCK_GATE:
                    if master(inst) == LOCKUP_LATCH:
                        latches.append(inst)
                    frontier.append(pins_of[inst].get(step[1]))
        return found, latches

    lengths, problems, lockups, missing_lockups = [], [], 0, []
    chained = set()
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        members, net, ended = [], start, False
        for _ in range(len(flops) + 2):
            found, latches = next_stops(net)
            scan_inputs = [inst for inst, pin in found if inst != "PIN"]
            outputs = [pin for inst, pin in found if inst == "PIN" and pin == f"scan_out[{chain}]"]
            if len(scan_inputs) > 1:
                problems.append(f"chain {chain} forks after {members[-1] if members else 'scan_in'}")
                break
            if scan_inputs:
                inst = scan_inputs[0]
                if inst in chained:
                    problems.append(f"chain {chain} meets {inst} twice")
                    break
                if members and clock_of[members[-1]] != clock_of[inst]:
                    if latches:
                        lockups += 1
                    else:
                        missing_lockups.append(f"{members[-1]} -> {inst}")
                members.append(inst)
                chained.add(inst)
                net = pins_of[inst].get("Q")
                continue
            ended = bool(outputs)
            break
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] after {len(members)} flops")
        elif members and first_stage(members[-1]):
            problems.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        lengths.append(len(members))
    loose = len(flop_set - chained)
    balanced = bool(lengths) and min(lengths) > 0 and (max(lengths) - min(lengths)) <= CHAIN_BALANCE * sum(lengths) / CHAINS
    report.item(not problems and loose == 0 and balanced, "scan chains",
                f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {loose} flops outside them"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))
    report.item(not missing_lockups, "lockup latches",
                f"{lockups} where a chain changes clock tree"
                + (f"; missing at {', '.join(missing_lockups[:3])}" if missing_lockups else ""))


def finish(report):
    print(f"{report.passed} passed, {report.failed} failed, {report.listed} listed in signoff/pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
