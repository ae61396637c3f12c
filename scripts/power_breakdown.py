#!/usr/bin/env python3
"""Power of a routed layout by group and by unit, and its setup slack histogram, as
reStructuredText tables: the layout tool's figures per instance beside sign-off's."""

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict

REPAIR_KINDS = [
    ("timing rebuffers", r"^(rebuffer|split|clone)\d+$"),
    ("logic remapped by timing repair", r"^remap\d+$"),
    ("slew, capacitance and fanout buffers", r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
]

UNITS = [
    ("capture", r"^u_(capture|cap0|cap1|dfe_reset)\."),
    ("correlator lane 0", r"^u_estimator\.g_lane\[0\]\."),
    ("correlator lane 1", r"^u_estimator\.g_lane\[1\]\."),
    ("correlator lane 2", r"^u_estimator\.g_lane\[2\]\."),
    ("estimator rounding and control", r"^u_(estimator|acc0|acc1|pinv)\."),
    ("residual", r"^u_fit\.u_residual\."),
    ("Levinson-Durbin", r"^u_fit\.u_levinson\."),
    ("fit control", r"^u_fit\."),
    ("output", r"^u_(output|out0|out1)\."),
    ("register bank", r"^u_(regbank|axil_slave|axil_reset)\."),
    ("sequencer", r"^u_(sequencer|gram|core_reset)\."),
]


def group_of(row):
    name, cell = row["instance"], row["cell"]
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if row["clock"] == "1":
        return "clock gates" if cell.startswith("sg13g2_slgcp") else "clock tree buffers"
    if re.match(r"^sg13g2_(sdf|df|dl)", cell):
        return "registers"
    if re.match(r"^sg13g2_(tiehi|tielo|antenna)", cell):
        return "ties and diodes"
    for kind, pattern in REPAIR_KINDS:
        if re.match(pattern, name):
            return "repair: " + kind
    return "combinational logic"


def unit_of(row):
    name = row["unit_of"] or row["instance"]
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level"


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def collect(instances_path, signoff_dir, config_path):
    """Cells and power of every group and unit, the layout tool's figures and sign-off's total."""
    ours = read_tsv(instances_path)
    theirs = {row["instance"]: row for row in read_tsv(signoff_dir + "/power/instances.tsv")}
    with open(config_path, "rb") as handle:
        added_per_macro = tomllib.load(handle)["power"]["macro_mw"]

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    added_mw = 0.0
    unmatched = 0
    for row in ours:
        name = row["instance"].replace("\\", "")
        row["instance"] = name
        row["unit_of"] = row["unit_of"].replace("\\", "")
        values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
        signoff_row = theirs.get(name)
        if signoff_row is None:
            unmatched += 1
            signoff_w = 0.0
        else:
            signoff_w = float(signoff_row["total_w"])
        if row["cell"] in added_per_macro:
            added_mw += added_per_macro[row["cell"]]
        for bucket in (groups[group_of(row)], units[unit_of(row)]):
            bucket[0] += 1
            for index, value in enumerate(values):
                bucket[1 + index] += value
            bucket[4] += signoff_w
    if unmatched:
        sys.exit(f"power_breakdown: {unmatched} instances have no sign-off figure")
    return groups, units, added_mw


GROUP_ORDER = ["clock tree buffers", "clock gates", "registers", "combinational logic"] + \
    ["repair: " + kind for kind, _ in REPAIR_KINDS] + ["ties and diodes", "spare cells", "SRAMs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the layout tool's power per instance")
    parser.add_argument("--signoff", required=True, help="sign-off's power folder (instances.tsv) and report.json beside it")
    parser.add_argument("--config", required=True, help="sign-off configuration with the SRAM access power added per macro")
    parser.add_argument("--clock-pins-mw", type=float, required=True, help="switching power of the register clock pins")
    parser.add_argument("--slacks", help="endpoint setup slacks at the slow corner")
    parser.add_argument("--bins", default="0,0.1,0.2,0.25,0.3,0.4,0.5,0.6,0.8,1,1.5,2,3,5,10")
    args = parser.parse_args()

    groups, units, added_mw = collect(args.instances, args.signoff, args.config)

    total = [sum(bucket[index] for bucket in groups.values()) for index in range(5)]
    order = GROUP_ORDER
    rows = []
    for name in order + sorted(set(groups) - set(order)):
        if name not in groups:
            continue
        count, internal, switching, leakage, signoff_w = groups[name]
        rows.append([name, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage), mw(signoff_w)])
    rows.append(["SRAM access power added per macro", "", "", "", "", f"{added_mw:.3f}", f"{added_mw:.3f}"])
    tool_total = total[1] + total[2] + total[3]
    rows.append(["total", total[0], mw(total[1]), mw(total[2]), mw(total[3]),
                 f"{tool_total * 1e3 + added_mw:.3f}", f"{total[4] * 1e3 + added_mw:.3f}"])
    print(table("Power by group, mW", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total",
                                       "Sign-off total"], rows, [34, 8, 10, 10, 10, 10, 12]))
    print(f"Register clock pins, the switching power of their own capacitance on the clock nets "
          f"(inside the clock tree buffers' figure): {args.clock_pins_mw:.3f} mW.\n")

    rows = []
    for unit, _ in UNITS + [("top level", "")]:
        if unit not in units:
            continue
        count, internal, switching, leakage, signoff_w = units[unit]
        rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage), mw(signoff_w)])
    print(table("Power by unit, mW, SRAMs' own Liberty power included and the additions left out",
                ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Sign-off total"], rows,
                [34, 8, 10, 10, 10, 10, 12]))

    if args.slacks:
        slacks = [float(row["slack_ns"]) for row in read_tsv(args.slacks)]
        edges = [float(edge) for edge in args.bins.split(",")]
        rows = []
        below = sum(1 for slack in slacks if slack < edges[0])
        if below:
            rows.append([f"under {edges[0]:g}", below])
        for low, high in zip(edges, edges[1:]):
            rows.append([f"{low:g} to {high:g}", sum(1 for slack in slacks if low <= slack < high)])
        rows.append([f"{edges[-1]:g} and more", sum(1 for slack in slacks if slack >= edges[-1])])
        rows.append(["all", len(slacks)])
        print(table(f"Setup endpoints by slack, ns (worst {min(slacks):+.3f})", ["Slack", "Endpoints"], rows, [30, 20]))


if __name__ == "__main__":
    main()
