#!/usr/bin/env python3
"""Bit-parallel random simulation of flat gate-level netlists, to find the registers whose next
state differs between two syntheses and the existing nets that carry a given function."""
import argparse
import random
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        bus = None
        depth = 0
        bus_depth = None
        with open(path) as handle:
            for line in handle:
                depth += line.count("{") - line.count("}")
                if bus is not None and depth <= bus_depth:
                    bus = None
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = {"directions": {}, "functions": {}, "kind": "logic"}
                    cells[match.group(1)] = cell
                    group = bus = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    bus = match.group(1)
                    bus_depth = depth - 1
                    group = bus
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    group = match.group(1) if bus is None else bus
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and group is not None:
                    cell["directions"].setdefault(group, match.group(1))
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and group is not None and bus is None:
                    cell["functions"][group] = match.group(1)
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["kind"] = "gate"
                elif re.match(r"\s*(ff|ff_bank)\s*\(", line) and cell["kind"] == "logic":
                    cell["kind"] = "flop"
                elif re.match(r"\s*latch\s*\(", line) and cell["kind"] == "logic":
                    cell["kind"] = "latch"
                elif re.match(r"\s*memory\s*\(", line):
                    cell["kind"] = "macro"
    return cells


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def net_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(net_bits(part, widths))
        return bits
    match = re.match(r"(\d+)'b([01]+)$", expression)
    if match:
        return ["1'b" + bit for bit in match.group(2)]
    match = re.match(r"^(\\\S+|[\w$]+)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not match:
        raise ValueError(f"unread connection {expression!r}")
    name = match.group(1)
    if match.group(2):
        high = int(match.group(3))
        low = int(match.group(5)) if match.group(4) else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}
    inputs = []
    outputs = []
    instances = []
    assigns = []
    for statement in re.split(r";\s*", text):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule")):
            statement = re.sub(r"^endmodule\s*", "", statement)
            if not statement or statement.startswith("module"):
                continue
        match = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if match:
            for name in split_top(match.group(5)):
                name = name.strip()
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                bits = net_bits(name, widths)
                if match.group(1) == "input":
                    inputs.extend(bits)
                elif match.group(1) == "output":
                    outputs.extend(bits)
            continue
        match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            left = net_bits(match.group(1), widths)
            right = net_bits(match.group(2), widths)
            assigns.extend(zip(left, right))
            continue
        match = re.match(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement)
        if match:
            pins = {}
            for connection in split_top(match.group(3)):
                pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection)
                if not pin:
                    raise ValueError(f"unread connection {connection!r} of {match.group(2)}")
                if pin.group(2).strip():
                    pins[pin.group(1)] = net_bits(pin.group(2), widths)
            instances.append((match.group(1), match.group(2), pins))
            continue
        raise ValueError(f"unread statement {statement[:80]!r}")
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "assigns": assigns}


def apply_edits(netlist, path):
    """Connects each listed instance pin to its net, as the metal-only change does."""
    rows = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            instance, pin, net = line.split("\t")
            rows.append((instance, pin, net))
    by_name = {name.lstrip("\\"): pins for master, name, pins in netlist["instances"]}
    nets = set()
    for master, name, pins in netlist["instances"]:
        for bits in pins.values():
            nets.update(bit.lstrip("\\") for bit in bits)
    for instance, pin, net in rows:
        if instance not in by_name:
            raise ValueError(f"no instance {instance}")
        if not net.startswith("eco_") and net not in nets:
            raise ValueError(f"no net {net}")
        by_name[instance][pin] = [net]
    for master, name, pins in netlist["instances"]:
        for pin, bits in pins.items():
            pins[pin] = [bit.lstrip("\\") if not bit.startswith("1'b") else bit for bit in bits]
    netlist["inputs"] = [bit.lstrip("\\") for bit in netlist["inputs"]]
    netlist["outputs"] = [bit.lstrip("\\") for bit in netlist["outputs"]]
    netlist["assigns"] = [(left.lstrip("\\"), right.lstrip("\\")) for left, right in netlist["assigns"]]
    return len(rows)


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "mask", expression)
    return expression


class Simulation:
    """One netlist under one set of source values: primary inputs, register and latch outputs,
    clock gate outputs and macro outputs are sources, keyed by port or instance name."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.sources = {}
        self.logic = []
        self.observed = {}
        self.drivers = {}
        for name in netlist["inputs"]:
            self.sources[name] = ("port", name)
        for master, name, pins in netlist["instances"]:
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"no Liberty for {master} ({name})")
            directions = cell["directions"]
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin}")
                if direction == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, pin)
                        if cell["kind"] != "logic" or pin not in cell["functions"]:
                            key = name if len(bits) == 1 and cell["kind"] in ("flop", "latch") and pin.startswith("Q") \
                                else f"{name}/{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else f"{name}/{pin}"
                            self.sources[bit] = ("cell", key)
                else:
                    if cell["kind"] != "logic":
                        for index, bit in enumerate(bits):
                            key = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{len(bits) - 1 - index}]"
                            self.observed[key] = bit
            if cell["kind"] == "logic":
                for pin, function in cell["functions"].items():
                    if pin in pins and cell["directions"].get(pin) == "output":
                        self.logic.append((name, pins[pin][0], function, {p: b[0] for p, b in pins.items()
                                                                          if directions.get(p) == "input"}))
        for name in netlist["outputs"]:
            self.observed[f"port/{name}"] = name

    def run(self, values, width):
        mask = (1 << width) - 1
        nets = {"1'b0": 0, "1'b1": mask}
        for bit, (kind, key) in self.sources.items():
            nets[bit] = values(key)
        aliases = dict(self.netlist["assigns"])
        pending = defaultdict(list)
        waiting = {}
        ready = []
        compiled = {}
        for index, (name, output, function, inputs) in enumerate(self.logic):
            if function not in compiled:
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
                compiled[function] = (names, eval("lambda mask, " + ", ".join(names) + ": "
                                                  + python_expression(function)) if names
                                      else eval("lambda mask: " + python_expression(function)))
            missing = 0
            for pin in compiled[function][0]:
                net = inputs[pin]
                while net in aliases and net not in nets:
                    net = aliases[net]
                inputs[pin] = net
                if net not in nets:
                    pending[net].append(index)
                    missing += 1
            waiting[index] = missing
            if missing == 0:
                ready.append(index)
        done = 0
        alias_targets = defaultdict(list)
        for left, right in aliases.items():
            alias_targets[right].append(left)

        def settle(net):
            queue = [net]
            while queue:
                current = queue.pop()
                for left in alias_targets.get(current, []):
                    if left not in nets:
                        nets[left] = nets[current]
                        queue.append(left)
                for index in pending.pop(current, []):
                    waiting[index] -= 1
                    if waiting[index] == 0:
                        ready.append(index)

        for net in list(nets):
            settle(net)
        while ready:
            index = ready.pop()
            name, output, function, inputs = self.logic[index]
            names, evaluate = compiled[function]
            nets[output] = evaluate(mask, *[nets[inputs[pin]] for pin in names]) & mask
            done += 1
            settle(output)
        if done != len(self.logic):
            stuck = [self.logic[index][0] for index, count in waiting.items() if count > 0][:5]
            raise ValueError(f"{len(self.logic) - done} gates never evaluated (a loop or an undriven net), such as {stuck}")
        return nets


def source_values(seed, width, biases):
    """Random words per source key; a key that matches a bias pattern is 1 with that probability
    (1/2 to the power n, or 1 - that for a probability above 1/2)."""
    cache = {}

    def values(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            word = generator.getrandbits(width)
            for pattern, ones in biases:
                if re.search(pattern, key):
                    word = generator.getrandbits(width)
                    for _ in range(abs(ones) - 1):
                        word &= generator.getrandbits(width)
                    if ones < 0:
                        word ^= (1 << width) - 1
                    break
            cache[key] = word
        return cache[key]

    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--old", required=True, help="netlist before the change")
    parser.add_argument("--new", required=True, help="netlist after the change")
    parser.add_argument("--search", help="netlist in which to find nets that carry the change")
    parser.add_argument("--bias", action="append", default=[],
                        help="REGEX=N: matching sources are 1 with probability 1/2^N (N < 0: 1 - 1/2^-N)")
    parser.add_argument("--edits", help="instance, pin and net rows applied to the new netlist first")
    parser.add_argument("--pairs", action="store_true", help="also pairs of nets whose AND carries the change")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seeds", type=int, default=4)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    biases = []
    for item in arguments.bias:
        pattern, ones = item.rsplit("=", 1)
        biases.append((pattern, int(ones)))
    old = Simulation(read_netlist(arguments.old), cells)
    new_netlist = read_netlist(arguments.new)
    if arguments.edits:
        print(f"eco_logic: {apply_edits(new_netlist, arguments.edits)} edits applied to {arguments.new}")
    new = Simulation(new_netlist, cells)
    search = Simulation(read_netlist(arguments.search), cells) if arguments.search else None

    changed = None
    differences = defaultdict(list)
    candidates = None
    for seed in range(arguments.seeds):
        values = source_values(seed, arguments.width, biases)
        old_nets = old.run(values, arguments.width)
        new_nets = new.run(values, arguments.width)
        keys = set(old.observed) | set(new.observed)
        now = set()
        for key in sorted(keys):
            if key not in old.observed or key not in new.observed:
                print(f"eco_logic: {key} is observed in one netlist only", file=sys.stderr)
                continue
            before = old_nets[old.observed[key]]
            after = new_nets[new.observed[key]]
            if before != after:
                now.add(key)
                differences[key].append((before, after))
        changed = now if changed is None else changed | now
        if search is not None and changed:
            search_nets = search.run(values, arguments.width)
            for key in sorted(now):
                before, after = differences[key][-1]
                target = before ^ after
                found = {net for net, word in search_nets.items() if word == target}
                inverted = {net for net, word in search_nets.items() if word == target ^ ((1 << arguments.width) - 1)}
                candidate = {("equal", net) for net in found} | {("inverted", net) for net in inverted}
                if arguments.pairs:
                    full = (1 << arguments.width) - 1
                    covers = {("equal", net): word for net, word in search_nets.items() if word & target == target}
                    covers.update({("inverted", net): word ^ full for net, word in search_nets.items()
                                   if (word ^ full) & target == target})
                    names = sorted(covers)
                    candidate.update(("covers",) + name for name in names)
                    for position, first in enumerate(names):
                        for second in names[position + 1:]:
                            if covers[first] & covers[second] == target:
                                candidate.add(("and", first, second))
                if candidates is None:
                    candidates = defaultdict(lambda: None)
                candidates[key] = candidate if candidates[key] is None else candidates[key] & candidate

    if not changed:
        print("eco_logic: no observed point differs")
        return 0 if arguments.edits else 1
    status = 0
    for key in sorted(changed):
        pairs = differences[key]
        ones = sum(bin(before ^ after).count("1") for before, after in pairs)
        only_set = all((after & ~before) == (before ^ after) for before, after in pairs)
        only_clear = all((before & ~after) == (before ^ after) for before, after in pairs)
        kind = "set only" if only_set else "cleared only" if only_clear else "set and cleared"
        print(f"changed\t{key}\t{kind}\t{ones} of {len(pairs) * arguments.width} samples")
        if candidates is not None:
            found = candidates.get(key) or set()
            for item in sorted(found, key=str):
                if item[0] == "covers":
                    print(f"covers\t{key}\t{item[1]}\t{item[2]}")
                elif item[0] == "and":
                    print(f"carries\t{key}\tand\t{item[1][0]} {item[1][1]}\t{item[2][0]} {item[2][1]}")
                else:
                    print(f"carries\t{key}\t{item[0]}\t{item[1]}")
            if not found:
                print(f"carries\t{key}\tnone")
    return status


if __name__ == "__main__":
    sys.exit(main())
