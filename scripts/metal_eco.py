#!/usr/bin/env python3
"""DEF wiring for a metal-only change: cut the pieces that served freed pins, choose where each
tapped net takes its branch, and splice the branches and new nets routed apart back in."""
import argparse
import re
import sys
from collections import defaultdict

LOWER_LAYERS = ("Metal1", "Metal2", "Metal3")
LOWER_CUTS = ("Via1", "Via2")


def read_technology(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer is not None and layer not in widths and len(words) == 3:
            widths[layer] = float(words[1])
        elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {}
            layer = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            vias[via].setdefault(via_layer, []).append(box)
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
            via_layer = None
    return widths, vias


class Def:
    """The DEF as lines, with each net's statements located."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.units = 1000
        self.nets = {}
        self.tracks = {}
        section = None
        current = None
        for index, line in enumerate(self.lines):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                self.units = int(match.group(1))
            match = re.match(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER Metal2 ;", line)
            if match:
                self.tracks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            if re.match(r"^NETS \d+", line):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section != "nets":
                continue
            match = re.match(r"^\s*- (\S+) ", line)
            if match and current is None:
                current = match.group(1)
                start = index
            if current is not None and line.rstrip().endswith(";"):
                self.nets[current] = (start, index)
                current = None

    def net_text(self, name):
        start, end = self.nets[name]
        return self.lines[start:end + 1]


def parse_statements(text_lines):
    """The header (name, pins, attributes) and the routing statements of one net."""
    text = " ".join(line.strip() for line in text_lines)
    text = text.rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return text, None, []
    header = text[:match.start()].rstrip()
    kind = match.group(1)
    body = text[match.end():]
    tail = ""
    attributes = re.search(r" \+ (?!ROUTED|FIXED|COVER)", " " + body)
    if attributes:
        tail = body[attributes.start() - 1:].strip()
        body = body[:attributes.start() - 1]
    statements = [part.strip() for part in re.split(r"\bNEW\b", body) if part.strip()]
    if tail:
        header = header + " " + tail
    return header, kind, statements


def elements_of(statement):
    """One routing statement as elements: ('wire', layer, points with ext, width) split into
    segments, ('via', layer, x, y, name) and ('patch', layer, x, y, box)."""
    tokens = re.findall(r"\(\s*[^)]*\)|\S+", statement)
    layer = tokens[0]
    rest = tokens[1:]
    elements = []
    points = []
    index = 0
    last = None
    while index < len(rest):
        token = rest[index]
        if token.startswith("("):
            values = token[1:-1].split()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            points.append((x, y, ext))
            index += 1
        elif token == "RECT":
            box = [int(value) for value in rest[index + 1][1:-1].split()]
            elements.append(("patch", layer, last[0], last[1], tuple(box)))
            index += 2
        elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
            raise ValueError(f"unread routing keyword {token} in: {statement}")
        else:
            elements.append(("via", layer, last[0], last[1], token))
            index += 1
    for first, second in zip(points, points[1:]):
        elements.append(("wire", layer, first, second))
    return elements


def statement_of(element):
    kind, layer = element[0], element[1]
    if kind == "wire":
        (x1, y1, e1), (x2, y2, e2) = element[2], element[3]
        first = f"( {x1} {y1}{'' if e1 is None else f' {e1}'} )"
        second = f"( {x2 if x2 != x1 else '*'} {y2 if y2 != y1 else '*'}{'' if e2 is None else f' {e2}'} )"
        return f"{layer} {first} {second}"
    if kind == "via":
        return f"{layer} ( {element[2]} {element[3]} ) {element[4]}"
    box = element[4]
    return f"{layer} ( {element[2]} {element[3]} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


def snap(value, track, low, high):
    """The track nearest the value within [low, high], or the value where none lies there."""
    if track is None or low == high:
        return int(value)
    start, step = track
    candidates = [start + step * round((value - start) / step) + offset * step for offset in (-1, 0, 1)]
    inside = [candidate for candidate in candidates if low <= candidate <= high]
    if not inside:
        return int(round(value))
    return min(inside, key=lambda candidate: abs(candidate - value))


def via_layers(name, vias):
    shapes = vias.get(name)
    if shapes is None:
        match = re.match(r"(?i)via(\d)", name)
        if not match:
            raise ValueError(f"unknown via {name}")
        level = int(match.group(1))
        return [f"Metal{level}", f"Via{level}", f"Metal{level + 1}"]
    return list(shapes)


def shapes_of(element, widths, vias, units):
    """Rectangles of an element in DEF units, by layer."""
    kind, layer = element[0], element[1]
    if kind == "wire":
        (x1, y1, e1), (x2, y2, e2) = element[2], element[3]
        half = round(widths[layer] * units / 2)
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x2 < x1:
                low, high = high, low
            return [(layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))]
        low, high = (y1, e1), (y2, e2)
        if y2 < y1:
            low, high = high, low
        return [(layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))]
    if kind == "patch":
        box = element[4]
        return [(layer, (element[2] + box[0], element[3] + box[1], element[2] + box[2], element[3] + box[3]))]
    name = element[4]
    x, y = element[2], element[3]
    if name not in vias:
        raise ValueError(f"via {name} is not in the technology LEF")
    return [(via_layer, (x + round(box[0] * units), y + round(box[1] * units),
                         x + round(box[2] * units), y + round(box[3] * units)))
            for via_layer, boxes in vias[name].items() for box in boxes]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def split_wires(elements, vias):
    """Wire segments split at every point of the net that lies inside them, so that a branch
    that starts mid-segment meets it at a node."""
    points = defaultdict(set)
    for element in elements:
        if element[0] == "wire":
            for x, y, _ in element[2:4]:
                points[element[1]].add((x, y))
        elif element[0] == "via":
            for layer in via_layers(element[4], vias):
                points[layer].add((element[2], element[3]))
        else:
            points[element[1]].add((element[2], element[3]))
    result = []
    for element in elements:
        if element[0] != "wire":
            result.append(element)
            continue
        (x1, y1, e1), (x2, y2, e2) = element[2], element[3]
        inner = sorted(point for point in points[element[1]] if point not in ((x1, y1), (x2, y2))
                       and min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2))
        if not inner:
            result.append(element)
            continue
        chain = [(x1, y1, e1)] + [(x, y, None) for x, y in sorted(inner, key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))] \
            + [(x2, y2, e2)]
        for first, second in zip(chain, chain[1:]):
            result.append(("wire", element[1], first, second))
    return result


def graph_of(elements, pins, vias):
    """Nodes are (layer, x, y). A wire joins two nodes on its layer, a via its two metal layers
    at one point, and a patch hangs on its point. A node touches a pin whose shape holds it."""
    edges = []
    for index, element in enumerate(elements):
        if element[0] == "wire":
            (x1, y1, _), (x2, y2, _) = element[2], element[3]
            edges.append(((element[1], x1, y1), (element[1], x2, y2)))
        elif element[0] == "via":
            layers = [layer for layer in via_layers(element[4], vias) if layer.startswith(("Metal", "TopMetal"))]
            edges.append(((layers[0], element[2], element[3]), (layers[-1], element[2], element[3])))
        else:
            edges.append(((element[1], element[2], element[3]),))
    node_pins = defaultdict(set)
    for edge in edges:
        for node in edge:
            for pin_index, pin in enumerate(pins):
                box = pin["box"]
                if node[0] == pin["layer"] and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]:
                    node_pins[node].add(pin_index)
    return edges, node_pins


def prune(elements, pins, vias):
    """Indices of the elements that serve no kept pin: dead ends are taken off until every
    remaining end holds a pin."""
    edges, node_pins = graph_of(elements, pins, vias)
    removed = set()
    while True:
        degree = defaultdict(int)
        for index, edge in enumerate(edges):
            if index in removed or len(edge) == 1:
                continue
            for node in edge:
                degree[node] += 1
        dead = set()
        for index, edge in enumerate(edges):
            if index in removed or len(edge) == 1:
                continue
            for node in edge:
                if degree[node] == 1 and not node_pins[node]:
                    dead.add(index)
        if not dead:
            break
        removed |= dead
    live_nodes = set()
    for index, edge in enumerate(edges):
        if index not in removed and len(edge) == 2:
            live_nodes.update(edge)
    for index, edge in enumerate(edges):
        if len(edge) == 1 and edge[0] not in live_nodes and not node_pins[edge[0]]:
            removed.add(index)
    return removed, edges, node_pins


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            pins[fields["net"]].append({
                "kind": fields["kind"], "instance": fields["instance"].replace("\\", ""), "pin": fields["pin"],
                "direction": fields["direction"], "layer": fields["layer"],
                "box": tuple(int(fields[key]) for key in ("x1", "y1", "x2", "y2"))})
    return pins


def read_edits(path):
    rows = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            instance, pin, net = line.split("\t")
            rows.append((instance.replace("\\", ""), pin, net))
    return rows


def write_net(header, kind, elements):
    if not elements:
        return [f"    {header} ;"]
    lines = [f"    {header}"]
    for index, element in enumerate(elements):
        prefix = f"+ {kind} " if index == 0 else "NEW "
        lines.append(f"      {prefix}{statement_of(element)}")
    lines[-1] += " ;"
    return lines


def replace_nets(design, replacements, path):
    output = []
    skip_until = -1
    starts = {design.nets[name][0]: name for name in replacements}
    for index, line in enumerate(design.lines):
        if index <= skip_until:
            continue
        if index in starts:
            name = starts[index]
            output.extend(replacements[name])
            skip_until = design.nets[name][1]
            continue
        output.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(output))


def cut(arguments):
    widths, vias = read_technology(arguments.tech_lef)
    design = Def(arguments.def_file)
    pins = read_pins(arguments.pins)
    edits = read_edits(arguments.edits)
    freed = defaultdict(list)
    for line in open(arguments.freed):
        instance, pin, net = line.rstrip("\n").split("\t")
        freed[net].append((instance.replace("\\", ""), pin))
    new_pins = defaultdict(list)
    for instance, pin, net in edits:
        new_pins[net].append((instance, pin))

    replacements = {}
    cut_rows = []
    routes = []
    for net in sorted(pins):
        net_pins = pins[net]
        kind = net_pins[0]["kind"]
        header, route_kind, statements = parse_statements(design.net_text(net))
        elements = [element for statement in statements for element in elements_of(statement)]
        if kind == "new":
            if elements:
                raise ValueError(f"new net {net} has wiring")
            routes.append((net, "new", None))
            continue
        added = {(instance, pin) for instance, pin in new_pins.get(net, [])}
        kept_pins = [pin for pin in net_pins if (pin["instance"], pin["pin"]) not in added]
        elements = split_wires(elements, vias)
        removed = set()
        if kind == "freed" and arguments.reroute_ties and re.match(arguments.reroute_ties, net):
            # a tie net's wiring runs across the pins of its cluster and shuts in the freed
            # ones, so it is cut whole, where it stays below Metal4, and routed again
            high = [statement_of(element) for element in elements
                    if element[1] not in LOWER_LAYERS or element[0] == "via"
                    and not set(via_layers(element[4], vias)) <= set(LOWER_LAYERS + LOWER_CUTS)]
            if high:
                raise ValueError(f"tie net {net} runs above Metal3: {high[0]}")
            for element in elements:
                cut_rows.append((net, statement_of(element)))
            replacements[net] = write_net(header, route_kind or "ROUTED", [])
            routes.append((net, "rerouted", None))
            continue
        if net in freed:
            removed, edges, node_pins = prune(elements, kept_pins, vias)
            for index in sorted(removed):
                cut_rows.append((net, statement_of(elements[index])))
            remaining = [element for index, element in enumerate(elements) if index not in removed]
            replacements[net] = write_net(header, route_kind or "ROUTED", remaining)
        if kind != "tapped":
            continue

        # the branch's tap: the part of the net that joins its driver on Metal1 to Metal3
        edges, node_pins = graph_of(elements, kept_pins, vias)
        drivers = {index for index, pin in enumerate(kept_pins) if pin["direction"] == "output"}
        if not drivers:
            raise ValueError(f"tapped net {net} has no driver among its pins")
        lower = [index for index, edge in enumerate(edges) if index not in removed
                 and all(node[0] in LOWER_LAYERS for node in edge)]
        adjacent = defaultdict(set)
        for index in lower:
            for node in edges[index]:
                adjacent[node].add(index)
        component = set()
        queue = [node for node, found in node_pins.items() if found & drivers]
        seen = set(queue)
        while queue:
            node = queue.pop()
            for index in adjacent[node]:
                component.add(index)
                for other in edges[index]:
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
        targets = [pin for pin in net_pins if (pin["instance"], pin["pin"]) in added]
        if not targets:
            raise ValueError(f"tapped net {net} gains no pin")
        target_x = sum((pin["box"][0] + pin["box"][2]) / 2 for pin in targets) / len(targets)
        target_y = sum((pin["box"][1] + pin["box"][3]) / 2 for pin in targets) / len(targets)
        best = None
        for index in component:
            element = elements[index]
            if element[0] == "wire" and element[1] in ("Metal2", "Metal3"):
                (x1, y1, _), (x2, y2, _) = element[2], element[3]
                x = min(max(target_x, min(x1, x2)), max(x1, x2))
                y = min(max(target_y, min(y1, y2)), max(y1, y2))
                layer = element[1]
            elif element[0] == "via" and element[4].lower().startswith(("via1", "via2")):
                x, y = element[2], element[3]
                layer = "Metal2" if element[4].lower().startswith("via1") else "Metal3"
            else:
                continue
            x = snap(x, design.tracks.get("X"), min(x1, x2) if element[0] == "wire" else x, max(x1, x2) if element[0] == "wire" else x)
            y = snap(y, design.tracks.get("Y"), min(y1, y2) if element[0] == "wire" else y, max(y1, y2) if element[0] == "wire" else y)
            distance = abs(x - target_x) + abs(y - target_y)
            if best is None or distance < best[0]:
                best = (distance, layer, x, y)
        if best is None:
            # no wire left below Metal4 at the driver: the branch starts on the driver's pin
            routes.append((net, "driver", None))
        else:
            routes.append((net, "tapped", best[1:]))

    replace_nets(design, replacements, arguments.out_def)
    with open(arguments.routes, "w") as handle:
        handle.write("net\tkind\tlayer\tx\ty\n")
        for net, kind, anchor in routes:
            layer, x, y = anchor if anchor else ("-", "-", "-")
            handle.write(f"{net}\t{kind}\t{layer}\t{x}\t{y}\n")
    with open(arguments.cuts, "w") as handle:
        handle.write("net\tpiece\n")
        for net, text in cut_rows:
            handle.write(f"{net}\t{text}\n")
    print(f"metal_eco: {len(cut_rows)} pieces cut from {len(replacements)} nets, "
          f"{sum(1 for route in routes if route[1] == 'new')} new nets, "
          f"{sum(1 for route in routes if route[1] == 'rerouted')} tie nets routed again and "
          f"{sum(1 for route in routes if route[1] in ('tapped', 'driver'))} tapped nets to route")
    return 0


def covered(element, wiring):
    """A branch wire that lies along an existing wire of its net on the same layer."""
    if element[0] != "wire":
        return False
    (x1, y1, _), (x2, y2, _) = element[2], element[3]
    for other in wiring:
        if other[0] != "wire" or other[1] != element[1]:
            continue
        (a1, b1, _), (a2, b2, _) = other[2], other[3]
        if a1 == a2 == x1 == x2 and min(b1, b2) <= min(y1, y2) and max(y1, y2) <= max(b1, b2):
            return True
        if b1 == b2 == y1 == y2 and min(a1, a2) <= min(x1, x2) and max(x1, x2) <= max(a1, a2):
            return True
    return False


def splice(arguments):
    design = Def(arguments.def_file)
    routed = Def(arguments.routed)
    widths, vias = read_technology(arguments.tech_lef)
    routes = []
    with open(arguments.routes) as handle:
        handle.readline()
        for line in handle:
            routes.append(line.rstrip("\n").split("\t")[:2])
    replacements = {}
    report = []
    for net, kind in routes:
        header, route_kind, statements = parse_statements(design.net_text(net))
        old = [element for statement in statements for element in elements_of(statement)]
        _, _, branch_statements = parse_statements(routed.net_text(net))
        branch = [element for statement in branch_statements for element in elements_of(statement)]
        branch = [element for element in branch if not covered(element, old)]
        if not branch:
            raise ValueError(f"{net} was not routed")
        layers = defaultdict(float)
        cuts = defaultdict(int)
        for element in branch:
            if element[0] == "wire":
                (x1, y1, _), (x2, y2, _) = element[2], element[3]
                layers[element[1]] += (abs(x2 - x1) + abs(y2 - y1)) / design.units
            elif element[0] == "via":
                cuts[element[4]] += 1
            high = [layer for layer, _ in shapes_of(element, widths, vias, design.units)
                    if layer not in LOWER_LAYERS + LOWER_CUTS]
            if high and not arguments.allow_high:
                raise ValueError(f"{net}: the branch uses {high[0]}: {statement_of(element)}")
        replacements[net] = write_net(header, route_kind or "ROUTED", old + branch)
        report.append((net, kind, layers, cuts))
    replace_nets(design, replacements, arguments.out_def)
    with open(arguments.report, "w") as handle:
        handle.write("net\tkind\tlength_um\tby_layer\tvias\n")
        for net, kind, layers, cuts in report:
            total = sum(layers.values())
            by_layer = " ".join(f"{layer} {length:.2f}" for layer, length in sorted(layers.items()))
            via_text = " ".join(f"{name} {count}" for name, count in sorted(cuts.items()))
            handle.write(f"{net}\t{kind}\t{total:.2f}\t{by_layer}\t{via_text}\n")
    print(f"metal_eco: {len(report)} nets spliced into {arguments.out_def}")
    return 0


def rst_table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def timing(arguments):
    def load(paths):
        table = {}
        for path in paths:
            for line in open(path):
                corner, kind, name, setup, hold = line.rstrip("\n").split("\t")
                table[(corner, kind, name)] = (setup, hold)
        return table

    start = load(arguments.start)
    changed = load(arguments.changed)
    rows = []
    for key in sorted(changed, key=lambda key: (key[1], key[2], key[0])):
        corner, kind, name = key
        before = start.get(key, ("absent", "absent"))
        after = changed[key]
        rows.append((name, kind, corner, before[0], after[0], before[1], after[1]))
    print(".. generated by scripts/metal_eco.py timing from the sessions of flow/metal_eco_timing.tcl\n")
    print(rst_table(("Net or pin", "Kind", "Corner", "Setup before (ns)", "Setup after (ns)",
                     "Hold before (ns)", "Hold after (ns)"), rows))
    worst = {}
    for name, kind, corner, _, setup, _, hold in rows:
        for side, value in (("setup", setup), ("hold", hold)):
            if value not in ("-", "absent"):
                worst[side] = min(worst.get(side, float("inf")), float(value))
    print(f"\nworst setup {worst.get('setup', float('nan')):.4f} ns, worst hold {worst.get('hold', float('nan')):.4f} ns on the changed paths")
    return 0 if all(value >= 0 for value in worst.values()) else 1


def spares(arguments):
    design = open(arguments.def_file).read()
    components = re.findall(r"^\s*- (spare_(\d+)_(\d+)) (\S+) ", design, flags=re.M)
    used = {instance.replace("\\", "") for instance, _, _ in read_edits(arguments.edits) if instance.startswith("spare_")}
    clusters = defaultdict(lambda: ([], []))
    for name, cluster, member, master in components:
        clusters[int(cluster)][0 if name in used else 1].append(master.replace("sg13g2_", ""))
    rows = []
    for cluster in sorted(clusters):
        taken, left = clusters[cluster]
        if taken:
            rows.append((str(cluster), ", ".join(sorted(taken)), ", ".join(sorted(left))))
    untouched = [cluster for cluster in clusters if not clusters[cluster][0]]
    print(".. generated by scripts/metal_eco.py spares from the final DEF and eco/che_b1/edits.tsv\n")
    print(rst_table(("Cluster", "Used", "Left"), rows))
    print(f"\n{len(used)} of {len(components)} spare cells used, in {len(rows)} of {len(clusters)} clusters; "
          f"the other {len(untouched)} clusters are whole")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--def", dest="def_file", required=True)
    cut_parser.add_argument("--tech-lef", required=True)
    cut_parser.add_argument("--pins", required=True)
    cut_parser.add_argument("--freed", required=True)
    cut_parser.add_argument("--edits", required=True)
    cut_parser.add_argument("--out-def", required=True)
    cut_parser.add_argument("--routes", required=True)
    cut_parser.add_argument("--cuts", required=True)
    cut_parser.add_argument("--reroute-ties", help="pattern of tie nets that are cut whole and routed again")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--tech-lef", required=True)
    splice_parser.add_argument("--routes", required=True)
    splice_parser.add_argument("--out-def", required=True)
    splice_parser.add_argument("--report", required=True)
    splice_parser.add_argument("--allow-high", action="store_true",
                               help="accept branches on Metal4 and Via3, where the frozen layers release them")
    timing_parser = commands.add_parser("timing")
    timing_parser.add_argument("--start", nargs="+", required=True)
    timing_parser.add_argument("--changed", nargs="+", required=True)
    spares_parser = commands.add_parser("spares")
    spares_parser.add_argument("--def", dest="def_file", required=True)
    spares_parser.add_argument("--edits", required=True)
    arguments = parser.parse_args()
    return {"cut": cut, "splice": splice, "timing": timing, "spares": spares}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
