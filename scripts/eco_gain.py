#!/usr/bin/env python3
"""Read sign-off's timing, or its power, of an ECO round's start and end, and stop a series that gains
too little: a timing round must raise setup slack, a power round must save the least gain in power
and keep the setup guard band."""
import argparse
import json
import sys
from pathlib import Path

SETUP = "setup_slack_func_slow_1p08V_125C_ns"
HOLD_FIGURES = ["hold_slack_func_slow_1p08V_125C_ns", "hold_slack_func_fast_1p32V_m40C_ns"]
SPEF_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


class GainError(Exception):
    pass


def read_run(path, power=False):
    path = Path(path)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise GainError(f"{path}: {error}")
    checks = report.get("checks", {})
    parasitics = checks.get("parasitics", {}).get("status")
    if parasitics != "pass":
        raise GainError(f"{path}: the parasitics check is {parasitics or 'missing'}, so there is no sign-off extraction")
    # a miss that signoff/pending lists reads open, and the check ran as for fail
    if checks.get("slack", {}).get("status") not in ("pass", "fail", "open"):
        raise GainError(f"{path}: the slack check did not run")
    for corner in SPEF_CORNERS:
        spef = path.parent / "parasitics" / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            raise GainError(f"{spef}: missing or empty")
    if power and checks.get("power", {}).get("status") not in ("pass", "fail", "open"):
        raise GainError(f"{path}: the power check did not run")
    if power and checks.get("electrical", {}).get("status") != "pass":
        raise GainError(f"{path}: the slew, capacitance and fanout check is "
                        f"{checks.get('electrical', {}).get('status') or 'missing'}")
    figures = report.get("figures", {})
    missing = [name for name in [SETUP] + HOLD_FIGURES + (["power_mw"] if power else []) if name not in figures]
    if missing:
        raise GainError(f"{path}: no figure {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="report.json of sign-off's run on the round's start")
    parser.add_argument("--round", dest="round_run", help="report.json of sign-off's run on the round's end")
    parser.add_argument("--power", action="store_true", help="a power round, judged on power_mw")
    parser.add_argument("--least-gain-mw", type=float, default=0.1, help="least power that a power round must save")
    parser.add_argument("--guard-band-ns", type=float, default=0.25, help="setup slack that a power round must keep")
    args = parser.parse_args()
    try:
        start = read_run(args.start, args.power)
        print(describe("start", start, args.power))
        if not args.round_run:
            return 0
        end = read_run(args.round_run, args.power)
        print(describe("round", end, args.power))
        failures = []
        if args.power:
            gain = start["power_mw"] - end["power_mw"]
            if gain < args.least_gain_mw:
                failures.append(f"power went from {start['power_mw']:.3f} to {end['power_mw']:.3f} mW, "
                                f"a gain of {gain:.3f} mW, under {args.least_gain_mw} mW")
            if end[SETUP] < args.guard_band_ns:
                failures.append(f"setup is {end[SETUP]:+.4f} ns, under the guard band of {args.guard_band_ns} ns")
        elif end[SETUP] <= start[SETUP]:
            failures.append(f"setup went from {start[SETUP]:+.4f} to {end[SETUP]:+.4f} ns, so the round gained nothing")
        for name in HOLD_FIGURES:
            if end[name] < 0:
                failures.append(f"{name} is {end[name]:+.4f} ns")
        if failures:
            raise GainError("; ".join(failures) + ": the series stops here")
        if args.power:
            print(f"eco_gain: the round saved {start['power_mw'] - end['power_mw']:.3f} mW, "
                  f"with setup {end[SETUP]:+.4f} ns and hold met")
        else:
            print(f"eco_gain: the round gained {end[SETUP] - start[SETUP]:+.4f} ns of setup slack, with hold met")
    except GainError as error:
        print(f"eco_gain: {error}", file=sys.stderr)
        return 1
    return 0


def describe(side, figures, power):
    text = f"eco_gain: {side} setup {figures[SETUP]:+.4f} ns, hold " + \
        ", ".join(f"{figures[name]:+.4f}" for name in HOLD_FIGURES) + " ns"
    if power:
        text += f", power {figures['power_mw']:.3f} mW"
    return text


if __name__ == "__main__":
    sys.exit(main())
