#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# a via resistor belongs to the nearest via of its cut layer, which must lie this close
VIA_REACH = 6.0
BIN = 20.0


class CheckError(Exception):
    pass


def read_lef(path):
    layers = {}
    order = []
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        body = re.sub(r"#.*", "", body)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"type": kind.group(1), "limit": None, "width": None}
        # mA per um of width on routing layers and mA per cut on cut layers, as the kit states them
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            if not re.fullmatch(r"\s*[0-9.eE+-]+\s*", density.group(1)):
                raise CheckError(f"{path}: {name}: DCCURRENTDENSITY in a form this check does not read: {density.group(1).strip()}")
            layer["limit"] = float(density.group(1))
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if width:
            layer["width"] = float(width.group(1))
        layers[name] = layer
        order.append(name)
    if not layers:
        raise CheckError(f"{path}: no routing or cut layer")
    return layers, order


def cut_between(order, layers, lower, upper):
    if lower not in order or upper not in order:
        raise CheckError(f"layer {lower} or {upper} is not in the technology LEF")
    first, last = sorted((order.index(lower), order.index(upper)))
    between = order[first + 1:last]
    if len(between) != 1 or layers[between[0]]["type"] != "CUT":
        raise CheckError(f"{lower} and {upper} are not joined by one cut layer")
    return between[0]


def read_def(path, nets):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        raise CheckError(f"{path}: no UNITS or SPECIALNETS")
    scale = float(units.group(1))

    # generated vias: cut count and extent
    vias = {}
    via_section = re.search(r"^VIAS\b.*?^END VIAS", text, re.S | re.M)
    for statement in (via_section.group(0).split(";") if via_section else []):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        rule = {key: re.search(rf"\+\s*{key}\s+([^+]*)", statement) for key in
                ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "RECT", "POLYGON")}
        if rule["ORIGIN"] or rule["OFFSET"] or rule["RECT"] or rule["POLYGON"] or not all(
                rule[key] for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL")):
            raise CheckError(f"{path}: via {name.group(1)} is in a form this check does not read")
        cut_x, cut_y = (float(value) / scale for value in rule["CUTSIZE"].group(1).split())
        space_x, space_y = (float(value) / scale for value in rule["CUTSPACING"].group(1).split())
        enclosure = [float(value) / scale for value in rule["ENCLOSURE"].group(1).split()]
        rows, columns = (int(value) for value in rule["ROWCOL"].group(1).split())
        cut_layer = rule["LAYERS"].group(1).split()[1]
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        half_x = array_x / 2 + max(enclosure[0], enclosure[2])
        half_y = array_y / 2 + max(enclosure[1], enclosure[3])
        vias[name.group(1)] = (cut_layer, rows * columns, half_x, half_y)

    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    for statement in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in nets:
            continue
        net = name.group(1)
        for wire in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement)[1:]:
            fields = wire.split()
            if len(fields) < 2:
                continue
            layer, width = fields[0], float(fields[1]) / scale
            path_text = wire[wire.find("("):] if "(" in wire else ""
            tokens = re.findall(r"\(\s*([^)]*)\)|(\S+)", path_text)
            points = []
            for point, word in tokens:
                if point:
                    values = point.split()
                    x = points[-1][0] if values[0] == "*" else float(values[0]) / scale
                    y = points[-1][1] if values[1] == "*" else float(values[1]) / scale
                    points.append((x, y))
                elif word in vias:
                    via_layer, cuts, half_x, half_y = vias[word]
                    x, y = points[-1]
                    placed_vias[(net, via_layer)].append((x - half_x, y - half_y, x + half_x, y + half_y, cuts, word))
                elif word == "+" and points:
                    break
                elif word in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE",
                              "PADRING", "BLOCKRING"):
                    continue
                elif re.fullmatch(r"\d+", word):
                    continue
                else:
                    raise CheckError(f"{path}: {net}: unknown via or keyword {word}")
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                wires[(net, layer)].append((min(x0, x1) - half, min(y0, y1) - half,
                                            max(x0, x1) + half, max(y0, y1) + half, width))
    return wires, placed_vias


def binned(boxes):
    bins = defaultdict(list)
    for box in boxes:
        for column in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for row in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                bins[(column, row)].append(box)
    return bins


def near(bins, x, y, reach=0.0):
    found = []
    for column in range(math.floor((x - reach) / BIN), math.floor((x + reach) / BIN) + 1):
        for row in range(math.floor((y - reach) / BIN), math.floor((y + reach) / BIN) + 1):
            found.extend(bins.get((column, row), ()))
    return found


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def read_currents(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise CheckError(f"{path}: header is not {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                rows.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}")
    if not rows:
        raise CheckError(f"{path}: no segment")
    return rows


def check_net(net, rows, layers, order, wires, placed_vias):
    items = []
    fallback = defaultdict(int)
    via_bins = {key[1]: binned(boxes) for key, boxes in placed_vias.items() if key[0] == net}
    wire_bins = {key[1]: binned(boxes) for key, boxes in wires.items() if key[0] == net}
    via_current = defaultdict(float)

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        for layer in (layer0, layer1):
            if layer not in layers:
                raise CheckError(f"{net}: layer {layer} is not in the technology LEF")
        if layer0 == layer1:
            limit = layers[layer0]["limit"]
            if limit is None:
                raise CheckError(f"{net}: {layer0} has no DCCURRENTDENSITY")
            widths = [box[4] for box in near(wire_bins.get(layer0, {}), x0, y0)
                      if distance(box, x0, y0) < 1e-3 and distance(box, x1, y1) < 1e-3]

            # off the DEF's wires (cell and macro pins) the layer's minimum width is taken
            if widths:
                width = min(widths)
            else:
                width = layers[layer0]["width"]
                fallback[layer0] += 1
                if width is None:
                    raise CheckError(f"{net}: {layer0} has no WIDTH for a segment off the DEF's wires")
            ratio = current * 1e3 / (limit * width)
            items.append((ratio, layer0, f"{current * 1e3:.4f} mA in {width:g} um from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"))
            continue

        cut = cut_between(order, layers, layer0, layer1)
        if layers[cut]["limit"] is None:
            raise CheckError(f"{net}: {cut} has no DCCURRENTDENSITY")
        candidates = near(via_bins.get(cut, {}), x0, y0, VIA_REACH) + near(via_bins.get(cut, {}), x1, y1, VIA_REACH)
        best = min(candidates, key=lambda box: min(distance(box, x0, y0), distance(box, x1, y1)), default=None)
        if best is None or min(distance(best, x0, y0), distance(best, x1, y1)) > VIA_REACH:
            raise CheckError(f"{net}: no {cut} via in the DEF near ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
        via_current[(cut, best)] += current

    # a via's resistors add up to its current, shared by its cuts
    for (cut, box), current in via_current.items():
        cuts = box[4]
        ratio = current * 1e3 / (layers[cut]["limit"] * cuts)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        items.append((ratio, cut, f"{current * 1e3:.4f} mA in {cuts} cuts of {box[5]} at ({centre[0]:g}, {centre[1]:g})"))
    return items, fallback


def check_feeds(net, rows, layers, order, feeds, cuts):
    # the solver joins each feed to the nearest node, from which every branch carries current away
    leaving = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        leaving[(layer0, x0, y0)] += current
        leaving[(layer1, x1, y1)] += current
    nodes = defaultdict(list)
    for layer, x, y in leaving:
        nodes[layer].append((x, y, x, y))
    node_bins = {layer: binned(points) for layer, points in nodes.items()}

    items = []
    currents = []
    for layer, x, y in feeds:
        if layer not in order:
            raise CheckError(f"{net}: feed layer {layer} is not in the technology LEF")
        above = order[order.index(layer) + 1] if order.index(layer) + 1 < len(order) else None
        if above is None or layers[above]["type"] != "CUT" or layers[above]["limit"] is None:
            raise CheckError(f"{net}: no cut layer with a limit above the feed layer {layer}")
        node = min(near(node_bins.get(layer, {}), x, y, VIA_REACH), key=lambda point: distance(point, x, y), default=None)
        if node is None or distance(node, x, y) > VIA_REACH:
            raise CheckError(f"{net}: no {layer} node near the feed point ({x:g}, {y:g})")
        current = leaving[(layer, node[0], node[1])]
        currents.append(current)
        ratio = current * 1e3 / (layers[above]["limit"] * cuts)
        items.append((ratio, above, f"{current * 1e3:.4f} mA in {cuts} cuts of the feed at ({x:g}, {y:g})"))
    print(f"{net}: {len(currents)} feeds carry {sum(currents) * 1e3:.3f} mA, at most {max(currents) * 1e3:.4f} mA each")
    return items


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Judge the supply currents of a sign-off run against the technology LEF's limits.")
    parser.add_argument("--run", required=True, help="sign-off output folder, with ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run analysed")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--feeds", help="TOML with [power] sources, whose via arrays to the top are judged too")
    parser.add_argument("--feed-cuts", type=int, help="cuts of the via array at each feed point")
    parser.add_argument("--list", type=int, default=10, help="items listed when over the limit")
    args = parser.parse_args()

    if bool(args.feeds) != bool(args.feed_cuts):
        parser.error("--feeds and --feed-cuts go together")

    try:
        layers, order = read_lef(args.lef)
        wires, placed_vias = read_def(args.def_file, args.nets)
        feeds = {}
        if args.feeds:
            with open(args.feeds, "rb") as stream:
                sources = tomllib.load(stream).get("power", {}).get("sources", {})
            for net in args.nets:
                if not sources.get(net):
                    raise CheckError(f"{args.feeds}: no power.sources.{net}")
                feeds[net] = sources[net]
        results = []
        for net in args.nets:
            rows = read_currents(Path(args.run) / "ir" / f"{net}.current.csv")
            items, fallback = check_net(net, rows, layers, order, wires, placed_vias)
            if net in feeds:
                items += check_feeds(net, rows, layers, order, feeds[net], args.feed_cuts)
            for layer, count in sorted(fallback.items()):
                print(f"{net}: {count} {layer} segments off the DEF's wires, judged at {layers[layer]['width']:g} um")
            results.extend((ratio, net, layer, text) for ratio, layer, text in items)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    worst = {}
    for item in results:
        key = (item[1], item[2])
        if key not in worst or item[0] > worst[key][0]:
            worst[key] = item
    print(f"{'net':4} {'layer':10} {'ratio':>8}  worst item")
    for key in sorted(worst, key=lambda key: (key[0], order.index(key[1]))):
        ratio, net, layer, text = worst[key]
        print(f"{net:4} {layer:10} {ratio:8.4f}  {text}")

    over = sorted((item for item in results if item[0] > 1.0), reverse=True)
    if over:
        print(f"FAIL: {len(over)} segments and vias over the limit")
        for ratio, net, layer, text in over[:args.list]:
            print(f"  {net} {layer} {ratio:.3f}: {text}")
        return 1
    print(f"PASS: {len(results)} segments and vias within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
