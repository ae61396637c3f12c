#!/usr/bin/env python3
"""Compare the DEF of a timing ECO round with the DEF it started from."""
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"}


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = set()
        self.components = {}
        self.pins = {}
        self.special_nets = {}


def statements(lines):
    """Yield the statements of a section, each from its '-' up to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END "):
            if text:
                raise ValueError(f"unterminated statement before {stripped}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError("section without END")


def wiring_segments(tokens):
    """Split a special net's statement after its connections into its wiring and properties."""
    segments = []
    current = []
    for index, token in enumerate(tokens):
        starts = token == "NEW" or (
            token == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING_KEYWORDS | {"USE", "SOURCE"})
        if starts and current:
            segments.append(" ".join(current))
            current = []
        current.append(token)
    if current:
        segments.append(" ".join(current))
    return sorted(segments)


def read_def(path):
    layout = Layout()
    sections = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                layout.units = line.strip()
            elif keyword == "DIEAREA":
                layout.die = " ".join(words)
            elif keyword == "ROW":
                layout.rows.add(" ".join(words))
            elif keyword == "COMPONENTS":
                sections.add(keyword)
                for statement in statements(lines):
                    read_component(layout, statement)
            elif keyword == "PINS":
                sections.add(keyword)
                for statement in statements(lines):
                    name = statement.split()[1]
                    layout.pins[name] = statement
            elif keyword == "SPECIALNETS":
                sections.add(keyword)
                for statement in statements(lines):
                    tokens = statement.rstrip(";").split()
                    name = tokens[1]
                    first_property = tokens.index("+") if "+" in tokens else len(tokens)
                    layout.special_nets.setdefault(name, []).extend(wiring_segments(tokens[first_property:]))
            elif keyword == "NETS":
                for _ in statements(lines):
                    pass
    missing = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS") if name not in sections]
    if layout.die is None:
        missing.append("DIEAREA")
    if not layout.rows:
        missing.append("ROW")
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)}")
    for name in layout.special_nets:
        layout.special_nets[name].sort()
    return layout


def read_component(layout, statement):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError(f"unparsed component: {statement[:120]}")
    name, master = tokens[1], tokens[2]
    match = PLACEMENT.search(statement)
    if match:
        status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        place = (status, x, y, orient)
    elif "UNPLACED" in tokens:
        place = ("UNPLACED", None, None, None)
    else:
        raise ValueError(f"component {name} has no placement: {statement[:120]}")
    if name in layout.components:
        raise ValueError(f"component {name} appears twice")
    layout.components[name] = (master, place)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="DEF the round started from")
    parser.add_argument("--round", dest="round_def", type=Path, required=True, help="DEF of the round")
    parser.add_argument("--macro", action="append", default=None,
                        help="master pattern of the macros (default RM_IHPSG13_*); FIXED cells count as macros too")
    parser.add_argument("--exclude", action="append", default=None,
                        help="master pattern left out of the counts (default *_fill_*, *_decap_*, *tap*)")
    parser.add_argument("--max-resized-share", type=float, default=0.02)
    parser.add_argument("--max-added", type=int, default=400)
    parser.add_argument("--max-moved", type=int, default=1000)
    parser.add_argument("--max-removed", type=int, default=None, help="limit on removed cells; none by default")
    args = parser.parse_args()
    macro_patterns = args.macro or ["RM_IHPSG13_*"]
    excluded = args.exclude or ["*_fill_*", "*_decap_*", "*tap*"]

    layouts = []
    for path in (args.start, args.round_def):
        try:
            layouts.append(read_def(path))
        except (OSError, ValueError, IndexError) as error:
            print(f"eco_compare: FAIL {path}: {error}")
            return 1
    start, final = layouts

    failures = []

    # frozen parts
    if start.units != final.units:
        failures.append(f"units {start.units} became {final.units}")
    if start.die != final.die:
        failures.append(f"die {start.die} became {final.die}")
    # the rows span the core, so the core outline stands while they do
    if start.rows != final.rows:
        failures.append(f"rows: {len(start.rows - final.rows)} gone, {len(final.rows - start.rows)} new")
    print(f"ECO rows {len(start.rows)}")

    def is_macro(master, place):
        return matches(master, macro_patterns) or place[0] in ("FIXED", "COVER")

    start_macros = {name: entry for name, entry in start.components.items() if is_macro(*entry)}
    final_macros = {name: entry for name, entry in final.components.items() if is_macro(*entry)}
    for name in sorted(start_macros.keys() | final_macros.keys()):
        before = start_macros.get(name)
        after = final_macros.get(name)
        if before != after:
            failures.append(f"macro {name}: {before} became {after}")
    print(f"ECO macros {len(start_macros)}")

    for name in sorted(start.pins.keys() | final.pins.keys()):
        if start.pins.get(name) != final.pins.get(name):
            failures.append(f"pin {name} differs")
    print(f"ECO pins {len(start.pins)}")

    for name in sorted(start.special_nets.keys() | final.special_nets.keys()):
        before = start.special_nets.get(name, [])
        after = final.special_nets.get(name, [])
        if before != after:
            gone = len(set(before) - set(after))
            new = len(set(after) - set(before))
            failures.append(f"special net {name}: {gone} wires gone, {new} new")
        print(f"ECO special_wires {name} {len(before)}")

    # counts, without fill, tap and decap cells
    start_cells = {name: entry for name, entry in start.components.items() if not matches(entry[0], excluded)}
    final_cells = {name: entry for name, entry in final.components.items() if not matches(entry[0], excluded)}
    common = start_cells.keys() & final_cells.keys()
    counts = {
        "cells_resized": sum(start_cells[name][0] != final_cells[name][0] for name in common),
        "cells_added": len(final_cells.keys() - start_cells.keys()),
        "cells_removed": len(start_cells.keys() - final_cells.keys()),
        "cells_moved": sum(start_cells[name][1][1:] != final_cells[name][1][1:] for name in common),
    }
    limits = {
        "cells_resized": math.floor(args.max_resized_share * len(start_cells)),
        "cells_added": args.max_added,
        "cells_moved": args.max_moved,
    }
    if args.max_removed is not None:
        limits["cells_removed"] = args.max_removed
    print(f"ECO start_instances {len(start_cells)}")
    for figure, count in counts.items():
        print(f"ECO {figure} {count}")
        if figure in limits and count > limits[figure]:
            failures.append(f"{figure} {count} over the limit of {limits[figure]}")
    print(f"ECO limits cells_resized {limits['cells_resized']} ({args.max_resized_share:.0%} of {len(start_cells)})"
          f" cells_added {limits['cells_added']} cells_moved {limits['cells_moved']}"
          + (f" cells_removed {limits['cells_removed']}" if "cells_removed" in limits else ""))

    for failure in failures:
        print(f"eco_compare: FAIL {failure}")
    print(f"eco_compare: {'FAIL' if failures else 'PASS'} {args.round_def} against {args.start}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
