#!/usr/bin/env python3
"""Clock-gating analysis of a routed layout from sign-off's power per instance.

Reads sign-off's power table and the workload's pin activity of one power run, and the
routed netlist, and writes a reStructuredText report: power of every register group on
clock edges that load no new data, the clock network below every existing gate, and the
estimated saving of each planned change.
"""

import argparse
import collections
import json
import re
import sys

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE_LINE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*)$')
PIN_CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')

CLOCK_PORTS = {"core_clk": 115.2e6, "axil_clk": 57.6e6, "dfe_clk": 20.48e6}
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
GATE_CELL = "sg13g2_slgcp_1"
REGISTER_CELL = re.compile(r"^sg13g2_(sdfrbpq|sdfrbp|dfrbpq|dfrbp|sdfbbp|dfrbp)_\d+$|^sg13g2_dl\w+_\d+$")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")

UNITS = [
    ("u_estimator.g_lane", "lanes"),
    ("u_estimator", "estimator pipeline"),
    ("u_fit.u_residual", "residual"),
    ("u_fit.u_levinson", "Levinson-Durbin"),
    ("u_fit", "fit control"),
    ("u_regbank", "register bank"),
    ("u_axil_slave", "AXI4-Lite slave"),
    ("u_sequencer", "sequencer"),
    ("u_output", "output"),
    ("u_capture", "capture"),
]


def fail(message):
    sys.exit(f"gating_analysis: {message}")


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return unit
    return "top level and resets"


def clean(name):
    return name.replace("\\", "").strip()


def register_group(instance):
    """RTL register of a flop instance: the name without bit indices and the register suffix."""
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match:
                activity[clean(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach {objects setter}"):
                break
            elif line.strip() and not line.startswith("#"):
                fail(f"{path}: unparsed line: {line.strip()[:80]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line: {line.strip()[:80]}")
            power[clean(fields[0])] = (fields[1], *map(float, fields[2:]))
    return power


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat structural netlist."""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = INSTANCE_LINE.match(statement.replace("\n", " "))
        if not match:
            continue
        cell, name, rest = match.groups()
        pins = {pin: clean(net) for pin, net in PIN_CONNECTION.findall(rest)}
        instances[clean(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}


def clock_network(instances):
    """Every clock-network cell and every sink, by root clock, with the gate above each sink."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    network = {}
    sinks = {}
    for clock in CLOCK_PORTS:
        stack = [(clock, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if TREE_CELL.match(cell) and pin == "A":
                    network[name] = (clock, gate)
                    output = instances[name][1].get("X") or instances[name][1].get("Y")
                    stack.append((output, gate))
                elif cell == GATE_CELL and pin == "CLK":
                    network[name] = (clock, gate)
                    stack.append((instances[name][1]["GCLK"], name))
                elif pin in ("CLK", "GATE_N", "GATE") or MACRO_CELL.match(cell):
                    sinks[(name, pin)] = (clock, gate)
    return network, sinks


def mhz(value):
    return f"{value / 1e6:.2f}"


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder with power/ and activity/")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--plan", required=True, help="JSON list of planned changes")
    parser.add_argument("--goal-mw", type=float, required=True)
    parser.add_argument("--top", type=int, default=40, help="register groups listed")
    args = parser.parse_args()

    activity = read_activity(f"{args.run}/activity/activity.tcl")
    power = read_power(f"{args.run}/power/instances.tsv")
    report = json.load(open(f"{args.run}/report.json"))
    instances = read_netlist(args.netlist)
    network, sinks = clock_network(instances)
    with open(args.plan) as handle:
        plan = json.load(handle)

    missing = [name for name in instances if name not in power and not instances[name][0].startswith(("sg13g2_fill", "sg13g2_decap"))]
    if missing:
        fail(f"{len(missing)} netlist instances without power, first {missing[0]}")

    # registers: clock and data rate of every flop
    flops = {}
    for name, (cell, pins) in instances.items():
        if not REGISTER_CELL.match(cell) or "CLK" not in pins:
            continue
        clock_pin = f"{name}.CLK"
        data_pin = f"{name}.Q"
        if clock_pin not in activity or data_pin not in activity:
            fail(f"no activity for {name}")
        root, gate = sinks.get((name, "CLK"), (None, None))
        if root is None:
            fail(f"{name}: clock pin not reached from a clock port")
        flops[name] = {
            "cell": cell,
            "clock": root,
            "gate": gate,
            "edges": activity[clock_pin][0] / 2.0,
            "changes": activity[data_pin][0],
            "internal": power[name][1],
            "total": power[name][4],
        }

    # energy per clock edge and per data change of the flop cell, by least squares
    cells = collections.Counter(flop["cell"] for flop in flops.values())
    main_cell = cells.most_common(1)[0][0]
    sum_ee = sum_ec = sum_cc = sum_ep = sum_cp = 0.0
    for flop in flops.values():
        if flop["cell"] != main_cell:
            continue
        edges, changes, internal = flop["edges"], flop["changes"], flop["internal"]
        sum_ee += edges * edges
        sum_ec += edges * changes
        sum_cc += changes * changes
        sum_ep += edges * internal
        sum_cp += changes * internal
    determinant = sum_ee * sum_cc - sum_ec * sum_ec
    energy_edge = (sum_ep * sum_cc - sum_cp * sum_ec) / determinant
    energy_change = (sum_cp * sum_ee - sum_ep * sum_ec) / determinant
    residual = total_square = 0.0
    mean_internal = sum(f["internal"] for f in flops.values() if f["cell"] == main_cell) / cells[main_cell]
    for flop in flops.values():
        if flop["cell"] == main_cell:
            model = energy_edge * flop["edges"] + energy_change * flop["changes"]
            residual += (flop["internal"] - model) ** 2
            total_square += (flop["internal"] - mean_internal) ** 2
    fit_quality = 1.0 - residual / total_square

    # register groups
    groups = collections.defaultdict(lambda: {"bits": 0, "edges": 0.0, "changes": 0.0, "internal": 0.0,
                                              "idle": 0.0, "gates": set(), "clock": None})
    for name, flop in flops.items():
        group = groups[register_group(name)]
        group["bits"] += 1
        group["edges"] += flop["edges"]
        group["changes"] += flop["changes"]
        group["internal"] += flop["internal"]
        group["idle"] += energy_edge * max(flop["edges"] - flop["changes"], 0.0)
        group["gates"].add(flop["gate"] is not None)
        group["clock"] = flop["clock"]

    # clock network power: each cell's own power includes the switching of the net it drives
    tree_power = collections.defaultdict(float)
    gate_power = collections.defaultdict(float)
    for name, (root, gate) in network.items():
        tree_power[root] += power[name][4]
        if gate is not None:
            gate_power[gate] += power[name][4]
    sink_edges = collections.defaultdict(float)
    for (name, pin), (root, gate) in sinks.items():
        key = f"{name}.{pin}"
        if key in activity:
            sink_edges[root] += activity[key][0] / 2.0
    tree_energy = {root: tree_power[root] / sink_edges[root] for root in CLOCK_PORTS if sink_edges[root] > 0}

    # existing gates by unit
    gates = [name for name, (cell, _) in instances.items() if cell == GATE_CELL]
    gate_rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for gate in gates:
        unit = unit_of(gate)
        duty = activity[f"{gate}.GCLK"][0] / activity[f"{gate}.CLK"][0] if activity[f"{gate}.CLK"][0] else 0.0
        below = [key for key, value in sinks.items() if value[1] == gate]
        row = gate_rows[unit]
        row[0] += 1
        row[1] += len(below)
        row[2] += duty * len(below)
        row[3] += power[gate][4] + gate_power[gate]
        row[4] += sum(flops[name]["internal"] for name, pin in below if name in flops)
    gate_power_each = sum(power[g][4] for g in gates) / len(gates)

    # planned changes
    plan_rows = []
    plan_total = 0.0
    plan_registers = 0.0
    for change in plan:
        pattern = re.compile(change["registers"])
        chosen = [name for name in flops if pattern.search(register_group(name))]
        if not chosen:
            fail(f"plan '{change['name']}' matches no register")
        duty = change.get("duty")
        if duty is None:
            duty = 0.0
            for pin, weight in change["duty_pins"]:
                key = clean(pin)
                if key not in activity:
                    fail(f"plan '{change['name']}': no activity for {key}")
                duty += weight * activity[key][1]
        clock_saving = tree_saving = 0.0
        for name in chosen:
            flop = flops[name]
            new_edges = min(flop["edges"], duty * CLOCK_PORTS[flop["clock"]] / 1.0)
            clock_saving += energy_edge * (flop["edges"] - new_edges)
            tree_saving += tree_energy[flop["clock"]] * (flop["edges"] - new_edges)
        cost = change["gates"] * gate_power_each
        saving = clock_saving + tree_saving - cost
        plan_total += saving
        plan_registers += clock_saving - cost
        plan_rows.append([change["name"], f"{len(chosen):,}", change["enable"], f"{duty:.3f}", mw(clock_saving),
                          mw(tree_saving), f"{change['gates']}", mw(saving)])

    signoff_mw = report["figures"]["power_mw"]
    out = []
    title = "Clock-gating analysis of the 115.2 MHz revision"
    out.append(f".. generated by scripts/gating_analysis.py from {args.run} and {args.netlist}\n")
    out.append("=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n")
    out.append(
        f"Sign-off's power check gives {signoff_mw:.3f} mW at the workload for the 115.2 MHz revision, whose\n"
        f"database is the base's routed layout. The figures below come from the same run: its power per\n"
        f"instance at the typical corner and the workload's activity of every pin, with the routed netlist for\n"
        f"the clock network.\n\n"
        f"A flop's internal power is modelled as the energy of a clock edge times the clock's rising-edge rate,\n"
        f"plus the energy of a data change times the rate at which its output changes. A least-squares fit over\n"
        f"the {cells[main_cell]:,} {main_cell} flops gives {energy_edge * 1e15:.1f} fJ per clock edge and\n"
        f"{energy_change * 1e15:.1f} fJ per data change (R² {fit_quality:.3f}). The power spent on edges that load\n"
        f"no new data is the edge energy times the edges at which the output does not change. For a word\n"
        f"that is an upper bound on what a gate can save, because the gate must open whenever any bit changes.\n")
    rows = []
    ranked = sorted(groups.items(), key=lambda item: -item[1]["idle"])
    for name, group in ranked[:args.top]:
        gated = {True: "gated", False: "ungated"}
        state = "/".join(sorted(gated[g] for g in group["gates"]))
        rows.append([f"``{name}``", unit_of(name), f"{group['bits']:,}", group["clock"], mhz(group["edges"] / group["bits"]),
                     f"{group['changes'] / group['bits'] / 1e6:.3f}", mw(group["internal"]), mw(group["idle"]),
                     f"{100.0 * group['idle'] / group['internal']:.0f}%", state])
    total_idle = sum(group["idle"] for group in groups.values())
    total_internal = sum(group["internal"] for group in groups.values())
    out.append("Register groups\n===============\n")
    out.append(
        f"Register internal power is {mw(total_internal)} mW over {len(flops):,} flops, of which {mw(total_idle)} mW\n"
        f"is spent on edges that load no new data. The {args.top} groups with the most such power:\n")
    out.append(table("Register groups by power on edges without new data",
                     ["Register", "Unit", "Bits", "Clock", "Clock edges, MHz", "Data changes, MHz per bit",
                      "Internal, mW", "On edges without new data, mW", "Share", "Clock"],
                     rows, [30, 12, 6, 8, 8, 8, 8, 10, 6, 8]))
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, group in groups.items():
        row = by_unit[unit_of(name)]
        row[0] += group["bits"]
        row[1] += group["internal"]
        row[2] += group["idle"]
    unit_rows = [[unit, f"{row[0]:,}", mw(row[1]), mw(row[2])] for unit, row in sorted(by_unit.items(), key=lambda i: -i[1][2])]
    out.append(table("Register power by unit", ["Unit", "Flops", "Internal, mW", "On edges without new data, mW"],
                     unit_rows, [30, 10, 12, 16]))
    out.append("\nClock network\n=============\n")
    out.append(
        "The clock network is every buffer, inverter and clock gate reached from a clock port before a\n"
        "register or SRAM pin. Each cell's power includes the switching of the net that it drives, so the\n"
        "register clock pins' capacitance is counted with their drivers.\n")
    net_rows = []
    for root in CLOCK_PORTS:
        count = sum(1 for value in network.values() if value[0] == root)
        reached = sum(1 for value in sinks.values() if value[0] == root)
        net_rows.append([root, f"{count:,}", f"{reached:,}", mw(tree_power[root]),
                         f"{tree_energy.get(root, 0.0) * 1e15:.1f}"])
    out.append(table("Clock network by clock",
                     ["Clock", "Cells", "Sinks", "Power, mW", "Energy per sink edge, fJ"], net_rows, [12, 10, 10, 10, 14]))
    rows = []
    for unit, row in sorted(gate_rows.items(), key=lambda item: -item[1][3]):
        mean_duty = row[2] / row[1] if row[1] else 0.0
        rows.append([unit, f"{row[0]:,}", f"{row[1]:,}", f"{mean_duty:.3f}", mw(row[3]), mw(row[4])])
    ungated = collections.defaultdict(int)
    for (name, pin), (root, gate) in sinks.items():
        if gate is None:
            ungated[root] += 1
    out.append(
        f"\nExisting gates by unit: the share of clock edges that each gate passes, weighted by its sinks, the\n"
        f"power of the gate and the network below it, and the internal power of the registers behind it. A gate\n"
        f"draws {gate_power_each * 1e6:.2f} uW on average. Sinks on no gate: "
        + ", ".join(f"{ungated[root]:,} of {root}" for root in CLOCK_PORTS) + ".\n")
    out.append(table("Clock network below the existing gates",
                     ["Unit", "Gates", "Sinks", "Edges passed", "Gates and network below, mW", "Registers behind, mW"],
                     rows, [24, 8, 8, 10, 14, 14]))
    out.append("\nPlanned changes\n===============\n")
    out.append(
        "Each planned change moves a set of registers behind a gate whose enable is open for the share of\n"
        "clock edges given. The saving on the registers is the edge energy times the edges removed, the saving\n"
        "in the clock network is the clock's network power per sink edge times the same edges, and each new\n"
        "gate costs the average gate's power. The share of edges comes from the static probability of the\n"
        "existing signals named in the specification's section on stepping B, taken as an upper bound.\n")
    out.append(table("Estimated saving of each planned change",
                     ["Change", "Flops", "Enable", "Edges passed", "Registers, mW", "Clock network, mW", "New gates", "Saving, mW"],
                     plan_rows, [22, 8, 28, 8, 10, 10, 8, 10]))
    estimate = signoff_mw - plan_total * 1e3
    floor = signoff_mw - plan_registers * 1e3
    out.append(
        f"\nThe changes together are estimated to save {plan_total * 1e3:.2f} mW, from {signoff_mw:.3f} mW to about\n"
        f"{estimate:.2f} mW, {args.goal_mw - estimate:.2f} mW under the goal of {args.goal_mw:.1f} mW. The clock network's share\n"
        f"takes the whole network per sink edge, also the levels above a new gate, which still switch, so it is\n"
        f"an upper bound. The registers alone, less the new gates, save {plan_registers * 1e3:.2f} mW and bring the\n"
        f"power to {floor:.2f} mW, {args.goal_mw - floor:.2f} mW under the goal, which is the margin that the plan\n"
        f"counts on. The estimate leaves out the data power that held operands save in the multipliers, and\n"
        f"the changes in repair and tree that a new layout brings.\n")
    sys.stdout.write("\n".join(out))
    if floor >= args.goal_mw:
        fail(f"the planned changes on the registers alone reach {floor:.2f} mW, not under {args.goal_mw} mW")


if __name__ == "__main__":
    main()
