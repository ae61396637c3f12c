#!/usr/bin/env python3
"""Power of two routed layouts by group and by unit, side by side, as reStructuredText
tables: sign-off's total per instance, summed the same way as scripts/power_breakdown.py."""

import argparse

from power_breakdown import GROUP_ORDER, UNITS, collect, table


def side_by_side(names, before, after):
    rows = []
    for name in names:
        if name not in before and name not in after:
            continue
        cells_before, *_, watts_before = before.get(name, [0, 0, 0, 0, 0.0])
        cells_after, *_, watts_after = after.get(name, [0, 0, 0, 0, 0.0])
        rows.append([name, cells_before, f"{watts_before * 1e3:.3f}", cells_after, f"{watts_after * 1e3:.3f}",
                     f"{(watts_after - watts_before) * 1e3:+.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", nargs=2, required=True, help="headings of the two layouts")
    parser.add_argument("--instances", nargs=2, required=True, help="the layout tool's power per instance, each layout")
    parser.add_argument("--signoff", nargs=2, required=True, help="sign-off's power folders, each layout")
    parser.add_argument("--config", nargs=2, required=True, help="configurations with the SRAM additions, each layout")
    args = parser.parse_args()

    first = collect(args.instances[0], args.signoff[0], args.config[0])
    second = collect(args.instances[1], args.signoff[1], args.config[1])
    header = ["", f"{args.names[0]} cells", f"{args.names[0]} mW", f"{args.names[1]} cells",
              f"{args.names[1]} mW", "Change, mW"]
    widths = [34, 10, 10, 10, 10, 10]

    groups = GROUP_ORDER + sorted((set(first[0]) | set(second[0])) - set(GROUP_ORDER))
    rows = side_by_side(groups, first[0], second[0])
    rows.append(["SRAM access power added per macro", "", f"{first[2]:.3f}", "", f"{second[2]:.3f}",
                 f"{second[2] - first[2]:+.3f}"])
    totals = [sum(bucket[4] for bucket in result[0].values()) * 1e3 + result[2] for result in (first, second)]
    cells = [sum(bucket[0] for bucket in result[0].values()) for result in (first, second)]
    rows.append(["total", cells[0], f"{totals[0]:.3f}", cells[1], f"{totals[1]:.3f}", f"{totals[1] - totals[0]:+.3f}"])
    print(table("Sign-off's power at the workload by group", ["Group"] + header[1:], rows, widths))

    units = [unit for unit, _ in UNITS] + ["top level"]
    rows = side_by_side(units, first[1], second[1])
    print(table("Sign-off's power at the workload by unit, SRAMs' own Liberty power included and the additions left out",
                ["Unit"] + header[1:], rows, widths))


if __name__ == "__main__":
    main()
