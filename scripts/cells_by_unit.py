#!/usr/bin/env python3
"""Count the cells of a flat netlist by the unit instance that their names begin with."""
import argparse
import re
import sys
from collections import defaultdict

instance_line = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")


def read_liberty(path, kinds):
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                kinds[cell] = {"area": 0.0, "kind": "logic"}
                continue
            if cell is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and kinds[cell]["area"] == 0.0:
                kinds[cell]["area"] = float(match.group(1))
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                kinds[cell]["kind"] = "gate"
            elif re.match(r"\s*(ff|ff_bank)\s*\(", line) and kinds[cell]["kind"] == "logic":
                kinds[cell]["kind"] = "flop"
            elif re.match(r"\s*(latch)\s*\(", line) and kinds[cell]["kind"] == "logic":
                kinds[cell]["kind"] = "latch"
            elif re.match(r"\s*memory\s*\(", line):
                kinds[cell]["kind"] = "macro"


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--expand", action="append", default=[],
                        help="units listed one level deeper as well")
    arguments = parser.parse_args()

    kinds = {}
    for path in arguments.lib:
        read_liberty(path, kinds)

    counts = defaultdict(lambda: defaultdict(float))
    with open(arguments.netlist) as handle:
        for line in handle:
            match = instance_line.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell = match.group(1)
            if cell not in kinds:
                sys.exit(f"{arguments.netlist}: cell {cell} is in no library given")
            units = [unit_of(match.group(2), arguments.depth)]
            if units[0] in arguments.expand:
                inner = unit_of(match.group(2), arguments.depth + 1)
                units.append(inner if inner != units[0] else units[0] + ".(own)")
            for unit in units:
                entry = counts[unit]
                kind = kinds[cell]["kind"]
                entry["cells"] += 1
                entry[kind] += 1
                entry["area"] += kinds[cell]["area"]
                if kind != "macro":
                    entry["cell area"] += kinds[cell]["area"]

    top_units = [unit for unit in counts if unit.count(".") < arguments.depth]
    total = defaultdict(float)
    for unit in top_units:
        for key, value in counts[unit].items():
            total[key] += value

    header = f"{'unit':<44} {'cells':>8} {'flops':>7} {'gates':>6} {'macros':>6} {'cell area um2':>14}"
    print(header)
    print("-" * len(header))
    for unit in sorted(counts, key=lambda name: (name.split(".")[0] == "(top)", name)):
        entry = counts[unit]
        label = unit if unit.count(".") < arguments.depth else "  " + unit
        print(f"{label:<44} {int(entry['cells']):>8} {int(entry['flop']):>7} {int(entry['gate']):>6} "
              f"{int(entry['macro']):>6} {entry['cell area']:>14.0f}")
    print("-" * len(header))
    print(f"{'total':<44} {int(total['cells']):>8} {int(total['flop']):>7} {int(total['gate']):>6} "
          f"{int(total['macro']):>6} {total['cell area']:>14.0f}")
    print(f"macro area {total['area'] - total['cell area']:.0f} um2, "
          f"standard cells without macros {int(total['cells'] - total['macro'])}")


if __name__ == "__main__":
    main()
