#!/usr/bin/env python3
"""Hold a layout's outline, rows, pins, macros and supply grid to those of the base's routed DEF."""
import argparse
import fnmatch
import sys
from collections import Counter

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class DefError(Exception):
    pass


class Floorplan:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = Counter()
        self.macros = {}
        self.pins = {}
        self.blockages = Counter()
        self.special_headers = {}
        self.special_wires = {}
        self.vias = {}


def points_fixed(tokens):
    """Tokens of a wire with '*' in its points replaced by the previous point's value, and a
    two-point segment written from its lower point."""
    fixed = []
    points = []
    previous = None
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            fixed.append(tokens[index])
            index += 1
            continue
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if previous is not None:
            values = [previous[position] if value == "*" and position < len(previous) else value
                      for position, value in enumerate(values)]
        if "*" in values:
            raise DefError(f"a point with '*' and nothing before it in {' '.join(tokens)}")
        previous = values
        points.append(len(fixed))
        fixed.append("( " + " ".join(values) + " )")
        index = close + 1
    def position(text):
        return [int(value) if value.lstrip("-").isdigit() else 0 for value in text.strip("( )").split()]

    if len(points) == 2 and points[1] == points[0] + 1 and position(fixed[points[1]]) < position(fixed[points[0]]):
        fixed[points[0]], fixed[points[1]] = fixed[points[1]], fixed[points[0]]
    return " ".join(fixed)


def special_net(text):
    """The name, the header (connections and properties) and the wiring elements of a special net."""
    tokens = text.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"a special net without a name: {text[:80]}")
    name = tokens[1]
    header = []
    wires = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        header.append(tokens[index])
        index += 1
    status = None
    current = None
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following in ROUTE_KEYWORDS:
            status = following
            index += 2
            if following in {"SHIELD"}:
                status = f"SHIELD {tokens[index]}"
                index += 1
            current = [status]
            wires.append(current)
        elif token == "NEW":
            if status is None:
                raise DefError(f"{name}: NEW before any wiring")
            current = [status]
            wires.append(current)
            index += 1
        elif token == "+" and following in WIRE_OPTIONS and current is not None:
            current.extend(tokens[index:index + 3])
            index += 3
        elif token == "+":
            # a property of its own (USE, RECT, POLYGON, VIA, SOURCE, ...), which ends the wiring
            status = None
            end = index + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            item = tokens[index + 1:end]
            if item and item[0] in {"RECT", "POLYGON", "VIA"}:
                wires.append(item)
            else:
                header.extend(item)
            current = None
            index = end
        else:
            if current is None:
                raise DefError(f"{name}: '{token}' outside any wiring")
            current.append(token)
            index += 1
    return name, " ".join(header), Counter(points_fixed(wire) for wire in wires)


def statements(lines, first):
    """Statements from '-' to ';', starting with the given first line."""
    text = [first]
    for line in lines:
        if text and ";" in text[-1]:
            yield " ".join(text)
            text = []
        stripped = line.strip()
        if stripped.startswith("END "):
            if text and ";" not in text[-1]:
                raise DefError(f"a statement without its ';' before {stripped}")
            if text:
                yield " ".join(text)
            return
        if not stripped:
            continue
        text.append(stripped)
    raise DefError("the file ends inside a section")


def read_def(path, macro_masters):
    plan = Floorplan()
    sections = set()
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if not stripped:
                continue
            keyword = stripped.split(None, 1)[0]
            if keyword == "UNITS":
                plan.units = " ".join(stripped.split())
            elif keyword == "DIEAREA":
                plan.die = " ".join(stripped.split())
            elif keyword == "ROW":
                words = stripped.rstrip(";").split()
                plan.rows[" ".join(words[2:])] += 1
            elif keyword in {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"}:
                sections.add(keyword)
                first = next(lines).strip()
                if first.startswith("END "):
                    continue
                for text in statements(lines, first):
                    read_statement(plan, keyword, text, macro_masters)
            elif keyword == "NETS":
                for line in lines:
                    if line.startswith("END NETS"):
                        break
                else:
                    raise DefError(f"{path}: the file ends inside NETS")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")
    if plan.units is None or plan.die is None or not plan.rows:
        raise DefError(f"{path}: no UNITS, DIEAREA or ROW")
    return plan


def read_statement(plan, section, text, macro_masters):
    words = text.rstrip(";").split()
    if not words or words[0] != "-" or len(words) < 2:
        raise DefError(f"{section}: unparsed statement '{text[:80]}'")
    name = words[1]
    if section == "VIAS":
        plan.vias[name] = " ".join(words[2:])
    elif section == "COMPONENTS":
        master = words[2]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_masters):
            placement = [word for word in words[3:] if word not in {"+", "SOURCE", "DIST", "NETLIST", "USER", "TIMING"}]
            plan.macros[name] = f"{master} {' '.join(placement)}"
    elif section == "PINS":
        # the net behind a pin is the netlist's, which a new synthesis names anew
        fields = words[2:]
        if len(fields) >= 3 and fields[0] == "+" and fields[1] == "NET":
            fields = fields[3:]
        plan.pins[name] = " ".join(fields)
    elif section == "BLOCKAGES":
        plan.blockages[" ".join(words[1:])] += 1
    elif section == "SPECIALNETS":
        name, header, wires = special_net(text.rstrip(";"))
        plan.special_headers[name] = header
        plan.special_wires[name] = wires


def compare_named(kind, base, layout):
    differences = []
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            differences.append(f"{name} only in the base: {base[name]}")
        elif name not in base:
            differences.append(f"{name} only in the layout: {layout[name]}")
        elif base[name] != layout[name]:
            differences.append(f"{name} differs: base {base[name]}; layout {layout[name]}")
    return kind, differences


def compare_counted(kind, base, layout, prefix=""):
    differences = []
    for item, count in sorted((base - layout).items()):
        differences.append(f"{prefix}only in the base{'' if count == 1 else f' ({count} times)'}: {item}")
    for item, count in sorted((layout - base).items()):
        differences.append(f"{prefix}only in the layout{'' if count == 1 else f' ({count} times)'}: {item}")
    return kind, differences


def used_vias(plan):
    names = set()
    for wires in plan.special_wires.values():
        for wire in wires:
            for token in wire.split():
                if token in plan.vias:
                    names.add(token)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--layout", required=True, help="the DEF to hold to it")
    parser.add_argument("--macro-master", action="append", default=None,
                        help="glob of the macros' masters, RM_IHPSG13_* unless given")
    parser.add_argument("--show", type=int, default=10, help="differences shown of each kind")
    args = parser.parse_args()
    macro_masters = args.macro_master or ["RM_IHPSG13_*"]

    try:
        base = read_def(args.base, macro_masters)
        layout = read_def(args.layout, macro_masters)
    except (OSError, DefError, ValueError, StopIteration) as error:
        print(f"compare_floorplan: {error}")
        return 2
    if not base.macros:
        print(f"compare_floorplan: no macro of {' '.join(macro_masters)} in {args.base}")
        return 2

    results = [
        compare_named("units", {"UNITS": base.units}, {"UNITS": layout.units}),
        compare_named("die area", {"DIEAREA": base.die}, {"DIEAREA": layout.die}),
        compare_counted("rows", base.rows, layout.rows),
        compare_named("macros", base.macros, layout.macros),
        compare_named("pins", base.pins, layout.pins),
        compare_counted("blockages", base.blockages, layout.blockages),
        compare_named("supply nets", base.special_headers, layout.special_headers),
    ]
    wiring = []
    for net in sorted(set(base.special_wires) & set(layout.special_wires)):
        wiring += compare_counted("", base.special_wires[net], layout.special_wires[net], f"{net} ")[1]
    results.append(("supply wires and vias", wiring))
    vias = used_vias(base) | used_vias(layout)
    results.append(compare_named("supply via definitions", {name: base.vias.get(name, "(none)") for name in vias},
                                 {name: layout.vias.get(name, "(none)") for name in vias}))

    wire_count = sum(sum(wires.values()) for wires in base.special_wires.values())
    print(f"compare_floorplan: {args.layout} against {args.base}: {len(base.rows)} row kinds, "
          f"{len(base.macros)} macros, {len(base.pins)} pins, {len(base.special_wires)} supply nets "
          f"with {wire_count} wires and vias")
    total = 0
    for kind, differences in results:
        total += len(differences)
        print(f"compare_floorplan: {kind}: {len(differences)} differences")
        for difference in differences[:args.show]:
            print(f"  {difference}")
        if len(differences) > args.show:
            print(f"  ... and {len(differences) - args.show} more")
    print(f"compare_floorplan: {'same floorplan' if total == 0 else f'{total} differences'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
