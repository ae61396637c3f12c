#!/usr/bin/env python3
"""Read sign-off's timing of a timing ECO round's start and end, and stop a series that gains nothing."""
import argparse
import json
import sys
from pathlib import Path

SETUP = "setup_slack_func_slow_1p08V_125C_ns"
HOLD_FIGURES = ["hold_slack_func_slow_1p08V_125C_ns", "hold_slack_func_fast_1p32V_m40C_ns"]
SPEF_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


class GainError(Exception):
    pass


def read_run(path):
    path = Path(path)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise GainError(f"{path}: {error}")
    checks = report.get("checks", {})
    parasitics = checks.get("parasitics", {}).get("status")
    if parasitics != "pass":
        raise GainError(f"{path}: the parasitics check is {parasitics or 'missing'}, so there is no sign-off extraction")
    if checks.get("slack", {}).get("status") not in ("pass", "fail"):
        raise GainError(f"{path}: the slack check did not run")
    for corner in SPEF_CORNERS:
        spef = path.parent / "parasitics" / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            raise GainError(f"{spef}: missing or empty")
    figures = report.get("figures", {})
    missing = [name for name in [SETUP] + HOLD_FIGURES if name not in figures]
    if missing:
        raise GainError(f"{path}: no figure {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="report.json of sign-off's timing of the round's start")
    parser.add_argument("--round", dest="round_run", help="report.json of sign-off's timing of the round's end")
    args = parser.parse_args()
    try:
        start = read_run(args.start)
        print(f"eco_gain: start setup {start[SETUP]:+.4f} ns, hold "
              + ", ".join(f"{start[name]:+.4f}" for name in HOLD_FIGURES) + " ns")
        if not args.round_run:
            return 0
        end = read_run(args.round_run)
        print(f"eco_gain: round setup {end[SETUP]:+.4f} ns, hold "
              + ", ".join(f"{end[name]:+.4f}" for name in HOLD_FIGURES) + " ns")
        failures = []
        if end[SETUP] <= start[SETUP]:
            failures.append(f"setup went from {start[SETUP]:+.4f} to {end[SETUP]:+.4f} ns, so the round gained nothing")
        for name in HOLD_FIGURES:
            if end[name] < 0:
                failures.append(f"{name} is {end[name]:+.4f} ns")
        if failures:
            raise GainError("; ".join(failures) + ": the series stops here")
        print(f"eco_gain: the round gained {end[SETUP] - start[SETUP]:+.4f} ns of setup slack, with hold met")
    except GainError as error:
        print(f"eco_gain: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
