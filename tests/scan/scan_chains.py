#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write them as plusargs for the shift testbench.

A chain that forks, stops, loops or ends on another port gets length -1, so that the
testbench fails it too. Repair after placement splits some chain nets with pairs of
inverters, so inversions are counted along each chain.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")


SPARE_PREFIX = "spare_"

def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    with open(path) as netlist:
        source = netlist.read()

    for statement in source.split(";"):
        match = ASSIGN.match(statement)
        if match:
            loads[net_name(match.group(2))].append(("assign", net_name(match.group(1))))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell_type, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if not net.lstrip().startswith("{")}
        name = net_name(name)
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def is_flop(cells, name):
    return "SCD" in cells[name][1]


def is_latch(cells, name):
    pins = cells[name][1]
    return "D" in pins and ("GATE" in pins or "GATE_N" in pins) and "GCLK" not in pins


def scan_targets(cells, loads, net):
    """Scan inputs and ports that a net reaches through buffers and inverters, with their inversion."""
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        if current.startswith("scan_out["):
            targets.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            if name == "assign":
                pending.append((pin, inverted))
                continue
            cell_type, pins = cells[name]
            if BUFFER.fullmatch(cell_type) and pin == "A":
                pending.append((pins["X"], inverted))
            elif INVERTER.fullmatch(cell_type) and pin == "A":
                pending.append((pins["Y"], 1 - inverted))
            elif name.startswith("scan_out_gate_") and pin == "A":
                pending.append((pins["X"], inverted))
            elif pin == "SCD" and is_flop(cells, name):
                targets.append(("flop", name, inverted))
            elif pin == "D" and is_latch(cells, name):
                targets.append(("latch", name, inverted))
    return targets


def trace(cells, loads, chain):
    """Return (flops, latches, inversions, problem) of one chain."""
    flops = []
    latches = []
    inversions = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        targets = scan_targets(cells, loads, net)
        if len(targets) == 0:
            where = flops[-1] if flops else net
            return flops, latches, inversions, f"stops after {len(flops)} flops, at {where}"
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:4])
            return flops, latches, inversions, f"forks after {len(flops)} flops, into {names}"
        kind, name, inverted = targets[0]
        inversions += inverted
        if kind == "port":
            if not flops:
                return flops, latches, inversions, f"reaches {name} through no flop"
            if name != f"scan_out[{chain}]":
                return flops, latches, inversions, f"ends on {name} after {len(flops)} flops"
            return flops, latches, inversions, None
        if name in visited:
            return flops, latches, inversions, f"loops back to {name} after {len(flops)} flops"
        visited.add(name)
        if kind == "flop":
            flops.append(name)
        else:
            latches.append(name)
        net = cells[name][1].get("Q")
        if net is None:
            return flops, latches, inversions, f"{name} has no Q net"


def stitch_settings(path):
    settings = {}
    for name in ("scan_chain_count", "scan_balance"):
        match = re.search(rf"^set {name} (\S+)$", Path(path).read_text(), re.M)
        if not match:
            raise SystemExit(f"{path}: no {name}")
        settings[name] = float(match.group(1))
    return int(settings["scan_chain_count"]), settings["scan_balance"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the stitch's counts")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    arguments = parser.parse_args()
    chains, balance = stitch_settings(arguments.settings)

    cells, loads = read_netlist(arguments.netlist)
    # spare flops have every input tied low and belong to no chain
    spares = {name for name in cells if is_flop(cells, name) and name.startswith(SPARE_PREFIX)}
    scan_flops = {name for name in cells if is_flop(cells, name)} - spares
    print(f"scan chains of {arguments.netlist}: {len(cells)} cells, {len(scan_flops)} scan flops, "
          f"{len(spares)} spare flops left out")
    if not scan_flops:
        raise SystemExit(f"{arguments.netlist}: no scan flops")

    lengths = []
    inverting = []
    on_chain = defaultdict(list)
    for chain in range(chains):
        flops, latches, inversions, problem = trace(cells, loads, chain)
        for flop in flops:
            on_chain[flop].append(chain)
        if problem:
            lengths.append(-1)
            inverting.append(0)
            print(f"chain {chain}: broken, {problem}")
        else:
            lengths.append(len(flops))
            inverting.append(inversions % 2)
            polarity = "inverting" if inversions % 2 else "not inverting"
            print(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, {polarity}, "
                  f"{flops[0]} to {flops[-1]}")

    missing = sorted(scan_flops - set(on_chain))
    shared = sorted(name for name, members in on_chain.items() if len(members) > 1)
    for name in missing[:10]:
        print(f"not on any chain: {name}")
    for name in shared[:10]:
        print(f"on several chains: {name}")
    unchained = len(missing) + len(shared)
    print(f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain, {len(shared)} on several")

    lines = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    lines += [f"+invert{chain}={invert}" for chain, invert in enumerate(inverting)]
    lines.append(f"+unchained={unchained}")
    lines.append(f"+spread_limit={int(balance * len(scan_flops) / chains)}")
    Path(arguments.plusargs).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.plusargs).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
