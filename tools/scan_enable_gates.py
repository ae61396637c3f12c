#!/usr/bin/env python3
"""Connect the test pin of every inferred clock gate to scan_en.

gatesyn ties SCE of the sg13g2_slgcp_1 gates that it infers low, through a tie cell and
the buffers between kept modules, which would stop their registers during scan shift.
The tie cells and buffers that are left with no load are removed. A gate whose SCE is
scan_en, or a buffer tree that gatesyn grew on scan_en for fanout, is kept as it is.
"""
import re
import sys
from collections import Counter

GATE = "sg13g2_slgcp_1"
TIE_LOW = "sg13g2_tielo"
BUFFER = re.compile(r"sg13g2_buf_\d+$")
SCAN_ENABLE = "scan_en"

instance_start = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
connection = re.compile(r"\.(\w+)\((.*)\)")
net_word = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


class Instance:
    def __init__(self, cell, name, first, last):
        self.cell = cell
        self.name = name
        self.first = first
        self.last = last
        self.pins = {}


def read_instances(lines):
    instances = []
    index = 0
    while index < len(lines):
        match = instance_start.match(lines[index])
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            instance = Instance(match.group(1), match.group(2), index, index)
            while True:
                found = connection.search(lines[instance.last])
                if found:
                    instance.pins[found.group(1)] = (instance.last, found.group(2).strip())
                if lines[instance.last].rstrip().endswith(");"):
                    break
                instance.last += 1
            instances.append(instance)
            index = instance.last + 1
        else:
            index += 1
    return instances


def main(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    if not any(re.search(r"\binput\s+%s\s*;" % SCAN_ENABLE, line) for line in lines):
        sys.exit(f"{source}: no input {SCAN_ENABLE}")
    instances = read_instances(lines)

    # drivers of constant nets
    drivers = {}
    for instance in instances:
        if instance.cell == TIE_LOW:
            drivers[instance.pins["L_LO"][1]] = (instance, None)
        elif BUFFER.match(instance.cell):
            drivers[instance.pins["X"][1]] = (instance, instance.pins["A"][1])

    def tie_path(net):
        path = []
        while net in drivers:
            instance, source_net = drivers[net]
            path.append(instance)
            if source_net is None:
                return path
            net = source_net
        return None

    # scan_en itself or a buffer tree that synthesis grew on it for fanout
    def buffered_scan_enable(net):
        while net != SCAN_ENABLE and net in drivers and drivers[net][1] is not None:
            net = drivers[net][1]
        return net == SCAN_ENABLE

    # test pins tied low
    rewired = 0
    kept = 0
    candidates = []
    for instance in instances:
        if instance.cell != GATE:
            continue
        position, net = instance.pins["SCE"]
        if buffered_scan_enable(net):
            kept += 1
            continue
        path = tie_path(net)
        if path is None:
            sys.exit(f"{source}: {instance.name} has SCE on {net}, neither tied low nor {SCAN_ENABLE}")
        lines[position] = re.sub(r"\.SCE\(.*\)", f".SCE({SCAN_ENABLE})", lines[position])
        candidates.extend(path)
        rewired += 1

    # tie cells and buffers left without a load
    loads = Counter()
    for instance in instances:
        for pin, (position, net) in instance.pins.items():
            if (instance.cell == TIE_LOW and pin == "L_LO") or (BUFFER.match(instance.cell) and pin == "X"):
                continue
            for word in net_word.findall(connection.search(lines[position]).group(2)):
                loads[word.strip()] += 1
    removed = set()
    changed = True
    while changed:
        changed = False
        for instance in candidates:
            if instance.name in removed:
                continue
            output = instance.pins["L_LO" if instance.cell == TIE_LOW else "X"][1]
            if loads[output] == 0:
                removed.add(instance.name)
                if instance.cell != TIE_LOW:
                    loads[instance.pins["A"][1]] -= 1
                changed = True

    dropped_lines = set()
    dropped_nets = set()
    for instance in instances:
        if instance.name in removed:
            dropped_lines.update(range(instance.first, instance.last + 1))
            dropped_nets.add(instance.pins["L_LO" if instance.cell == TIE_LOW else "X"][1])
    declaration = re.compile(r"\s*wire\s+(\\\S+\s|\S+?)\s*;")
    result = []
    for position, line in enumerate(lines):
        if position in dropped_lines:
            continue
        match = declaration.fullmatch(line)
        if match and match.group(1).strip() in dropped_nets:
            continue
        result.append(line)

    with open(target, "w") as handle:
        handle.write("\n".join(result))
    print(f"{rewired} inferred clock gates tied to {SCAN_ENABLE}, {kept} already on it, "
          f"{len(removed)} tie cells and buffers removed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_enable_gates.py NETLIST OUTPUT")
    main(sys.argv[1], sys.argv[2])
