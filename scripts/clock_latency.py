#!/usr/bin/env python3
"""Hold a layout's clock insertion and skew to those of the base it replaces."""
import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "axil_clk", "dfe_clk")
CROSSINGS = ("core_clk>axil_clk", "axil_clk>core_clk")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
LIBERTY_PATHS = ("min_clock_tree_path", "max_clock_tree_path")

# figures held to a limit, by the clocks or crossings that must have them
RULED = {"insertion_mean": CLOCKS, "port_skew": CLOCKS, "crossing_skew": CROSSINGS}
SHOWN = {"insertion_min", "insertion_max", "port_min", "port_max", "port_sram_min", "port_sram_max",
         "crossing_min", "crossing_max", "crossing_other_min", "crossing_other_max"}
HEADER = ["corner", "figure", "clock", "value", "count"]


class ReportError(Exception):
    pass


def read_reports(paths):
    """{(corner, figure, clock): (value, count)} and {corner: core period} from report files."""
    figures = {}
    periods = {}
    for path in paths:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                where = f"{path}:{number}"
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if fields == HEADER:
                    continue
                if len(fields) != 5:
                    raise ReportError(f"{where}: {len(fields)} fields in '{line.strip()}'")
                corner, figure, clock, value, count = fields
                try:
                    value = float(value)
                except ValueError:
                    raise ReportError(f"{where}: no number in '{line.strip()}'") from None
                if figure == "core_period":
                    periods[corner] = value
                    continue
                if figure not in RULED and figure not in SHOWN:
                    raise ReportError(f"{where}: unknown figure {figure}")
                if not count.isdigit():
                    raise ReportError(f"{where}: no count in '{line.strip()}'")
                key = (corner, figure, clock)
                if key in figures:
                    raise ReportError(f"{where}: {corner} {figure} {clock} given twice")
                figures[key] = (value, int(count))
    return figures, periods


def numbers(arguments):
    return [float(number) for number in arguments.replace('"', " ").replace(",", " ").split()]


def liberty_groups(path):
    """Clock tree path tables of a timing model: {(pin, timing_type, table): (index, values)}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    tables = {}
    stack = []
    timing_type = None
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]+);|(\w+)\s*\(([^{;]*)\)\s*;", text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "timing":
                timing_type = None
            continue
        if match.group(0) == "}":
            if not stack:
                raise ReportError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        names = [name for name, _ in stack]
        if match.group(3):
            if names[-1:] == ["timing"] and match.group(3) == "timing_type":
                timing_type = match.group(4).strip()
            continue
        attribute, arguments = match.group(5), match.group(6)
        if names[-1:] == ["lu_table_template"] and attribute == "index_1":
            templates[stack[-1][1]] = numbers(arguments)
        elif (len(names) >= 4 and names[-4:-1] == ["cell", "pin", "timing"] and attribute == "values"
              and timing_type in LIBERTY_PATHS):
            table, template = stack[-1]
            pin = stack[-3][1]
            if template not in templates:
                raise ReportError(f"{path}: pin {pin} uses the unknown template {template}")
            tables[(pin, timing_type, table)] = (templates[template], numbers(arguments))
    if stack:
        raise ReportError(f"{path}: unbalanced braces")
    return tables


def liberty_corner(path):
    match = re.search(r"_((?:slow|typ|fast)_[0-9p]+V_m?[0-9]+C)\.lib$", Path(path).name)
    if not match:
        raise ReportError(f"{path}: no corner in the file name")
    return match.group(1)


def compare_liberty(base_paths, stepping_paths, corners, tolerance, rows):
    """Rows of the clock tree path tables of both timing models, the rising edge on every slew."""
    base = {liberty_corner(path): path for path in base_paths}
    stepping = {liberty_corner(path): path for path in stepping_paths}
    misses = []
    for corner in list(corners) + sorted((set(base) | set(stepping)) - set(corners)):
        if corner not in base or corner not in stepping:
            misses.append(f"{corner}: timing model of the {'stepping' if corner in base else 'base'} missing")
            continue
        base_tables = liberty_groups(base[corner])
        stepping_tables = liberty_groups(stepping[corner])
        for clock in CLOCKS:
            for path_type in LIBERTY_PATHS:
                key = (clock, path_type, "cell_rise")
                name = f"liberty {path_type.split('_')[0]}_tree"
                if key not in base_tables or key not in stepping_tables:
                    side = "base" if key not in base_tables else "stepping"
                    misses.append(f"{corner} {name} {clock}: missing in the {side}'s model")
                    rows.append((corner, name, clock, "-", "-", "-", f"{tolerance:.4f}", "MISSING"))
                    continue
                (base_index, base_values), (stepping_index, stepping_values) = base_tables[key], stepping_tables[key]
                # the last slew is the pin's own limit, which follows the root cell's and may move by
                # a thousandth of itself
                if (len(base_index) != len(stepping_index) or len(base_values) != len(stepping_values)
                        or any(abs(b - s) > 0.001 for b, s in zip(base_index[:-1], stepping_index[:-1]))
                        or abs(base_index[-1] - stepping_index[-1]) > 0.001 * max(abs(base_index[-1]), 1.0)):
                    misses.append(f"{corner} {name} {clock}: the models use different slews")
                    rows.append((corner, name, clock, "-", "-", "-", f"{tolerance:.4f}", "SLEWS"))
                    continue
                worst = max(abs(s - b) for b, s in zip(base_values, stepping_values))
                result = "pass" if worst <= tolerance else "MISS"
                if result == "MISS":
                    misses.append(f"{corner} {name} {clock}: moves by up to {worst:.4f} ns")
                rows.append((corner, name, clock, f"{base_values[0]:.4f}", f"{stepping_values[0]:.4f}",
                             f"{worst:+.4f}", f"{tolerance:.4f}", result))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs="+", required=True, help="clock tree reports of the base")
    parser.add_argument("--stepping", nargs="+", required=True, help="clock tree reports of the new layout")
    parser.add_argument("--base-lib", nargs="*", default=[], help="the base's timing models, che_<corner>.lib")
    parser.add_argument("--stepping-lib", nargs="*", default=[], help="the new layout's timing models")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--period", type=float, default=8.6806, help="core_clk period of the new layout, ns")
    parser.add_argument("--share", type=float, default=0.02, help="allowed move of a mean, as a share of the period")
    parser.add_argument("--skew-limit", type=float, default=0.150, help="ns")
    parser.add_argument("--skew-margin", type=float, default=0.0, help="allowed growth of a skew over the base's, ns")
    args = parser.parse_args()
    tolerance = args.share * args.period

    try:
        base, base_periods = read_reports(args.base)
        stepping, stepping_periods = read_reports(args.stepping)
    except (OSError, ReportError) as error:
        print(f"clock_latency: {error}")
        return 2

    rows = []
    misses = []
    for corner in args.corners:
        for side, periods in (("base", base_periods), ("stepping", stepping_periods)):
            if corner not in periods:
                misses.append(f"{corner}: no report of the {side}")
        for figure, clocks in RULED.items():
            for clock in clocks:
                key = (corner, figure, clock)
                if key not in base or key not in stepping:
                    side = "base" if key not in base else "stepping"
                    misses.append(f"{corner} {figure} {clock}: missing in the {side}'s report")
                    rows.append((corner, figure, clock, "-", "-", "-", "-", "MISSING"))
                    continue
                (base_value, _), (stepping_value, _) = base[key], stepping[key]
                change = stepping_value - base_value
                if figure == "insertion_mean":
                    limit = f"±{tolerance:.4f}"
                    passed = abs(change) <= tolerance
                else:
                    bound = min(base_value + args.skew_margin, args.skew_limit)
                    limit = f"≤{bound:.4f}"
                    passed = stepping_value <= bound
                    if base_value > args.skew_limit:
                        misses.append(f"{corner} {figure} {clock}: the base's {base_value:.4f} ns is over "
                                      f"{args.skew_limit:.4f} ns")
                if not passed:
                    misses.append(f"{corner} {figure} {clock}: {stepping_value:.4f} ns against {base_value:.4f} ns")
                rows.append((corner, figure, clock, f"{base_value:.4f}", f"{stepping_value:.4f}", f"{change:+.4f}",
                             limit, "pass" if passed else "MISS"))

    # the other figures are shown, and one that the base has may not go missing
    order = {corner: index for index, corner in enumerate(args.corners)}
    for key in sorted(set(base) | set(stepping), key=lambda key: (order.get(key[0], len(order)), key[1:])):
        corner, figure, clock = key
        if figure in RULED or corner not in args.corners:
            continue
        if key not in stepping:
            misses.append(f"{corner} {figure} {clock}: missing in the stepping's report")
            rows.append((corner, figure, clock, f"{base[key][0]:.4f}", "-", "-", "-", "MISSING"))
            continue
        base_text = f"{base[key][0]:.4f}" if key in base else "-"
        change = f"{stepping[key][0] - base[key][0]:+.4f}" if key in base else "-"
        rows.append((corner, figure, clock, base_text, f"{stepping[key][0]:.4f}", change, "-",
                     "shown" if key in base else "new"))

    rows.sort(key=lambda row: order.get(row[0], len(order)))
    if args.base_lib or args.stepping_lib:
        try:
            misses += compare_liberty(args.base_lib, args.stepping_lib, args.corners, tolerance, rows)
        except (OSError, ReportError, ValueError) as error:
            print(f"clock_latency: {error}")
            return 2

    heading = ("corner", "figure", "clock", "base", "stepping", "change", "limit", "result")
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    for corner in args.corners:
        if base_periods.get(corner) != stepping_periods.get(corner):
            print(f"clock_latency: note, {corner} reports at core_clk periods {base_periods.get(corner)} "
                  f"and {stepping_periods.get(corner)} ns")
    for miss in misses:
        print(f"clock_latency: miss, {miss}")
    print(f"clock_latency: mean insertion within {tolerance:.4f} ns ({args.share:.0%} of {args.period} ns), "
          f"skews within the base's{f' + {args.skew_margin:.4f} ns' if args.skew_margin else ''} "
          f"and {args.skew_limit:.3f} ns; {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
