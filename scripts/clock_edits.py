#!/usr/bin/env python3
"""Propose one round of clock cell resizes that bring a layout's port and crossing skews to the base's."""
import argparse
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CROSSINGS = ("core_clk>axil_clk", "axil_clk>core_clk")

# an SRAM clock pin may move this far, in ns: the SRAMs are clocked early on purpose
SRAM_MOVE = 0.005
SRAM_PRICE = 1e6


class PlanError(Exception):
    pass


def read_table(path, width):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise PlanError(f"{path}:{number}: {len(fields)} fields, {width} expected")
            rows.append(fields)
    return rows[1:]


def watched_pins(port_files, pair_files):
    """Port registers and crossing registers, each with its clock, in a stable order."""
    pins = {}
    for path in port_files:
        for corner, clock, kind, pin, arrival, driver in read_table(path, 6):
            if kind == "register":
                pins.setdefault(pin, (clock, "port"))
    for path in pair_files:
        for corner, crossing, launch, capture, difference in read_table(path, 5):
            first, second = crossing.split(">")
            pins.setdefault(launch, (first, "crossing"))
            pins.setdefault(capture, (second, "crossing"))
    if not pins:
        raise PlanError("no port or crossing register in the reports")
    return pins


def read_targets(path):
    targets = {}
    for corner, figure, clock, value, count in read_table(path, 5):
        if figure in ("port_skew", "crossing_skew"):
            targets[(corner, clock)] = float(value)
    for corner in CORNERS:
        for name in ("core_clk", "axil_clk", "dfe_clk") + CROSSINGS:
            if (corner, name) not in targets:
                raise PlanError(f"{path}: no skew of {name} at {corner}")
    return targets


def read_sensitivity(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    columns = header[2:]
    if not rows or rows[0][:2] != ["-", "-"]:
        raise PlanError(f"{path}: no start row")
    start = [float(value) for value in rows[0][2:]]
    edits = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise PlanError(f"{path}: {len(row)} fields in the row of {row[0]}")
        moved = {index: float(value) - start[index] for index, value in enumerate(row[2:])
                 if abs(float(value) - start[index]) > 1e-6}
        edits[(row[0], row[1])] = moved
    return columns, start, edits


class Plan:
    def __init__(self, columns, start, pins, pair_files, targets, margin, skip):
        self.start = start
        self.targets = targets
        self.margin = margin
        index = {}
        self.count = None
        for position, column in enumerate(columns):
            corner, pin = column.split(":", 1)
            index[(corner, pin)] = position
        self.ports = {}
        self.srams = []
        for corner in CORNERS:
            for (column_corner, pin), position in index.items():
                if column_corner != corner:
                    continue
                if pin in pins and pins[pin][1] == "port":
                    self.ports.setdefault((corner, pins[pin][0]), []).append(position)
                elif pin not in pins:
                    self.srams.append(position)
        self.pairs = {}
        for path in pair_files:
            for corner, crossing, launch, capture, difference in read_table(path, 5):
                if skip and re.search(skip, launch + " " + capture):
                    continue
                for each in CORNERS:
                    key = (each, crossing)
                    pair = (index[(each, launch)], index[(each, capture)])
                    if pair not in self.pairs.setdefault(key, []):
                        self.pairs[key].append(pair)

    def figures(self, arrivals):
        found = {}
        for key, positions in self.ports.items():
            values = [arrivals[position] for position in positions]
            found[key] = max(values) - min(values)
        for key, pairs in self.pairs.items():
            found[key] = max(abs(arrivals[capture] - arrivals[launch]) for launch, capture in pairs)
        return found

    def cost(self, arrivals):
        total = 0.0
        for key, value in self.figures(arrivals).items():
            total += (value / (self.targets[key] * (1 - self.margin))) ** 8
        for position in self.srams:
            moved = abs(arrivals[position] - self.start[position])
            if moved > SRAM_MOVE:
                total += SRAM_PRICE * (moved - SRAM_MOVE)
        return total


def arrivals_after(start, edits, choice):
    arrivals = list(start)
    for key in choice.values():
        for position, change in edits[key].items():
            arrivals[position] += change
    return arrivals


def choose(plan, edits, price, limit):
    """Greedy: take, change or drop the edit that lowers the cost most, while any does."""
    choice = {}
    cost = plan.cost(plan.start)
    while len(choice) < limit:
        best = None
        for key in edits:
            if choice.get(key[0]) == key:
                continue
            trial = dict(choice)
            trial[key[0]] = key
            value = plan.cost(arrivals_after(plan.start, edits, trial)) + price * len(trial)
            if best is None or value < best[0]:
                best = (value, key[0], key)
        for cell in list(choice):
            trial = dict(choice)
            del trial[cell]
            value = plan.cost(arrivals_after(plan.start, edits, trial)) + price * len(trial)
            if value < best[0]:
                best = (value, cell, None)
        if best is None or best[0] >= cost + price * len(choice) - 1e-9:
            break
        if best[2] is None:
            del choice[best[1]]
        else:
            choice[best[1]] = best[2]
        cost = plan.cost(arrivals_after(plan.start, edits, choice))
    return choice


def register_name(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def describe(key, edits, columns, pins):
    """The watched registers that the edit moves most, at the slow corner."""
    moved = {}
    for position, change in edits[key].items():
        corner, pin = columns[position].split(":", 1)
        if corner != CORNERS[0] or pin not in pins or abs(change) < 0.001:
            continue
        clock, kind = pins[pin]
        moved.setdefault((clock, kind, register_name(pin)), []).append(change)
    if not moved:
        return "moves no watched register by 1 ps at the slow corner"
    ranked = sorted(moved.items(), key=lambda item: -max(abs(change) for change in item[1]))
    parts = []
    for (clock, kind, name), changes in ranked[:2]:
        mean = sum(changes) / len(changes) * 1000
        parts.append(f"{clock} {kind} register {name} ({len(changes)}) {mean:+.0f} ps")
    return ", ".join(parts) + " at the slow corner"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins_command = commands.add_parser("pins", help="the watched registers of the clock reports")
    pins_command.add_argument("--port-sinks", nargs="+", required=True)
    pins_command.add_argument("--pairs", nargs="+", required=True)
    plan_command = commands.add_parser("plan", help="one round of resizes")
    plan_command.add_argument("--sensitivity", required=True)
    plan_command.add_argument("--port-sinks", nargs="+", required=True)
    plan_command.add_argument("--pairs", nargs="+", required=True)
    plan_command.add_argument("--base", required=True, help="the base's clock report, whose skews are the targets")
    plan_command.add_argument("--margin", type=float, default=0.2, help="share of each target kept free")
    plan_command.add_argument("--price", type=float, default=0.02, help="cost of each edit")
    plan_command.add_argument("--limit", type=int, default=40, help="most edits in the round")
    plan_command.add_argument("--skip-pairs", default="", help="pattern of crossing pairs left to edits by hand")
    plan_command.add_argument("--keep", default="", help="pattern of clock cells left as they are")
    arguments = parser.parse_args()
    try:
        pins = watched_pins(arguments.port_sinks, arguments.pairs)
        if arguments.command == "pins":
            print("clock\tpin\tkind")
            for pin, (clock, kind) in pins.items():
                print(f"{clock}\t{pin}\t{kind}")
            return 0
        columns, start, edits = read_sensitivity(arguments.sensitivity)
        if arguments.keep:
            edits = {key: moved for key, moved in edits.items() if not re.search(arguments.keep, key[0])}
        plan = Plan(columns, start, pins, arguments.pairs, read_targets(arguments.base), arguments.margin,
                    arguments.skip_pairs)
        choice = choose(plan, edits, arguments.price, arguments.limit)
        before = plan.figures(start)
        after = plan.figures(arrivals_after(start, edits, choice))
        options = f"margin {arguments.margin}, price {arguments.price}"
        if arguments.skip_pairs:
            options += f", crossing pairs of '{arguments.skip_pairs}' left out"
        if arguments.keep:
            options += f", cells of '{arguments.keep}' kept"
        print(f"# proposed by scripts/clock_edits.py plan: {options}")
        print("# skew at the start, as this plan expects it after the round, and the base's")
        for corner in CORNERS:
            for name in ("core_clk", "axil_clk", "dfe_clk") + CROSSINGS:
                key = (corner, name)
                print(f"# {corner} {name}: {before[key] * 1000:.1f} ps, expected {after[key] * 1000:.1f} ps, "
                      f"base {plan.targets[key] * 1000:.1f} ps")
        for cell, key in sorted(choice.items()):
            print(f"replace_cell {cell} {key[1]} ;# {describe(key, edits, columns, pins)}")
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"clock_edits: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
