#!/usr/bin/env python3
"""Run a stricter copy of the kit's antenna deck on a GDS and judge its report.

The kit's deck lets any diffusion on a net protect every gate of that net, even where only a
higher metal joins the two, so the long wires of a top into a hardened block pass it. The copy
made here counts a layer's area as protected only where a diode is already joined at that
layer, and holds every gate to the limits without a diode.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# each edit must match exactly once, or the kit's deck has changed under the script
EDITS = [
    ("diode flag off",
     "put('has_diode', area(d) > 0.16 ? 1 : 0)",
     "put('has_diode', 0)"),
    ("diode beside each layer",
     "{ var => eval(layer.to_s) }",
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("layer area zero where a diode is joined",
     "put('#{ratio_name}', area(#{var}) / area)",
     "put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)"),
    ("rule values from the kit",
     "script_dir = File.expand_path(File.dirname(__FILE__))",
     f"script_dir = '{DECK_DIR}'"),
]

# a ratio up to 220 against the limit of 200 may stand, so 10% over any limit
ALLOWANCE = 220 / 200

# per-layer ratios that each rule adds up, from Metal1 or Via1 to its own layer
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]
EXPECTED_RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
                  + [f"Ant.{rule}_{layer}" for layer, _ in METALS for rule in "be"]
                  + [f"Ant.{rule}_{layer}" for layer, _ in VIAS for rule in "df"])


class ReportError(Exception):
    pass


def derive_deck(source, target):
    text = source.read_text()
    for name, old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise ReportError(f"deck edit '{name}' matched {count} times in {source}, expected once")
        text = text.replace(old, new)
    target.write_text(text)


def cumulative_ratio(rule, properties):
    match = re.fullmatch(r"Ant\.[bdef]_(\w+)", rule)
    if not match:
        return None
    for stack in (METALS, VIAS):
        layers = [layer for layer, _ in stack]
        if match.group(1) in layers:
            names = [f"{short}_ratio" for _, short in stack[:layers.index(match.group(1)) + 1]]
            if not all(name in properties for name in names):
                return None
            return sum(properties[name] for name in names)
    return None


def item_values(item):
    shape = None
    properties = {}
    for value in item.iterfind("values/value"):
        text = (value.text or "").strip()
        match = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+|nan|inf)", text)
        if match:
            properties[match.group(1)] = float(match.group(2))
        elif shape is None:
            shape = text
    return shape, properties


def read_report(path):
    if not path.is_file():
        raise ReportError(f"no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError(f"report {path} does not parse: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is no report database")

    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name", "").strip()
        description = category.findtext("description", "")
        match = re.search(r"=\s*([0-9.]+)\.?\s*$", description)
        limits[name] = float(match.group(1).rstrip(".")) if match else None
    missing = [rule for rule in EXPECTED_RULES if rule not in limits]
    if missing:
        raise ReportError(f"report {path} lacks the rules {' '.join(missing)}")

    violations = {rule: [] for rule in limits}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in violations:
            raise ReportError(f"report {path} has an item of the unknown rule {rule}")
        violations[rule].append(item_values(item))
    return limits, violations


def judge(limits, violations):
    failed = False
    gates = {}
    print(f"{'rule':<16} {'count':>6} {'limit':>8} {'worst':>9}")
    for rule in sorted(violations):
        ratios = [cumulative_ratio(rule, properties) for _, properties in violations[rule]]
        known = [ratio for ratio in ratios if ratio is not None]
        limit = limits[rule]
        worst = f"{max(known):9.1f}" if known else f"{'-':>9}"
        print(f"{rule:<16} {len(ratios):>6} {limit if limit is not None else '-':>8} {worst}")

    print()
    for rule in sorted(violations):
        limit = limits[rule]
        for index, (shape, properties) in enumerate(violations[rule]):
            gates.setdefault(shape, []).append(rule)
            ratio = cumulative_ratio(rule, properties)
            where = f"{rule} #{index} at {shape}"
            if ratio is None or limit is None:
                print(f"{where}: no ratio in the report, counts as over the limit")
                failed = True
            elif ratio <= limit * ALLOWANCE:
                print(f"{where}: ratio {ratio:.1f}, between {limit:g} and {limit * ALLOWANCE:g}")
            else:
                print(f"{where}: ratio {ratio:.1f}, over {limit * ALLOWANCE:g}")
                failed = True
    return failed, len(gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", type=Path, help="layout to check")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder for the deck, log and report")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--deck", type=Path, default=DECK_DIR / "antenna.drc", help="kit deck to derive from")
    parser.add_argument("--report-only", action="store_true", help="judge the report already in --work")
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    report = arguments.work / "antenna_strict.lyrdb"
    try:
        if not arguments.report_only:
            if arguments.gds is None or arguments.top is None:
                parser.error("--gds and --top are needed unless --report-only")
            if not arguments.gds.is_file():
                raise ReportError(f"no layout at {arguments.gds}")
            deck = arguments.work / "antenna_strict.drc"
            derive_deck(arguments.deck, deck)
            report.unlink(missing_ok=True)
            command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={arguments.gds.resolve()}",
                       "-rd", f"topcell={arguments.top}", "-rd", f"report={report.resolve()}",
                       "-rd", f"threads={arguments.threads}", "-rd", "run_mode=deep",
                       "-rd", f"log={(arguments.work / 'antenna_strict.log').resolve()}"]
            print("antenna_strict:", " ".join(command), flush=True)
            start = time.monotonic()
            with open(arguments.work / "klayout.out", "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
            wall = time.monotonic() - start
            print(f"antenna_strict: wall time {wall:.0f} s, klayout exit {status}")
            if status != 0:
                raise ReportError(f"klayout exited {status}, see {arguments.work / 'klayout.out'}")
        limits, violations = read_report(report)
    except ReportError as error:
        print(f"antenna_strict: FAIL: {error}")
        return 1

    failed, gates = judge(limits, violations)
    total = sum(len(items) for items in violations.values())
    print(f"antenna_strict: {total} violations on {gates} gates, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
