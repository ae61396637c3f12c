#!/usr/bin/env python3
"""Sort the worst timing paths of the routed block into classes and write each case as an RST table."""
import argparse
import re
import sys
from pathlib import Path

SRAM_PREFIX = "RM_IHPSG13_"
SCAN_FLOP_PREFIX = "sg13g2_sdf"
SCAN_INPUT_PIN = "SCD"
LOCKUP_LATCH = "sg13g2_dllrq_1"
RESET_PORTS = {"core_rst_n", "axil_rst_n", "dfe_rst_n"}
PATH_DELAY_GROUP = "path delay"
BOUNDED_CLOCK = "dfe_clk"

# clocks that each mode's constraints time against each other
SYNCHRONOUS_CLOCKS = {
    "func": {"core_clk", "axil_clk"},
    "shift": {"core_clk", "axil_clk", "dfe_clk"},
}

HEADER_KEYS = ["corner", "mode", "core_period", "check", "worst"]
OPTIONAL_KEYS = ["tns"]
CHECK_TITLES = {"setup": "Setup", "hold": "Hold"}


class PathError(Exception):
    pass


def read_netlist(path):
    ports = set()
    masters = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    port_line = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")
    instance_line = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = port_line.match(line)
            if match:
                ports.add(match.group(3))
                continue
            match = instance_line.match(line)
            if match and match.group(1) not in keywords:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not ports or not masters:
        raise PathError(f"{path}: no ports or no instances found")
    return ports, masters


def read_list(path):
    header = {}
    paths = []
    closing = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if closing is not None:
                raise PathError(f"{where}: line after the closing count")
            if fields[0] in HEADER_KEYS + OPTIONAL_KEYS and len(fields) == 2:
                if fields[0] in header:
                    raise PathError(f"{where}: {fields[0]} given twice")
                header[fields[0]] = fields[1]
            elif fields[0] == "path" and len(fields) == 7:
                rank, slack, start, end, launch, capture = fields[1:]
                if not re.fullmatch(r"\d+", rank) or int(rank) != len(paths) + 1:
                    raise PathError(f"{where}: rank {rank} out of order")
                paths.append({"rank": int(rank), "slack": number_of(slack, where), "start": start, "end": end,
                              "launch": launch, "capture": capture})
            elif fields[0] == "paths" and len(fields) == 2 and fields[1].isdigit():
                closing = int(fields[1])
            else:
                raise PathError(f"{where}: cannot parse {line.rstrip()!r}")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise PathError(f"{path}: no {', '.join(missing)}")
    if closing is None:
        raise PathError(f"{path}: no closing count, so the list is cut short")
    if closing != len(paths):
        raise PathError(f"{path}: closing count {closing} for {len(paths)} paths")
    if header["mode"] not in SYNCHRONOUS_CLOCKS:
        raise PathError(f"{path}: unknown mode {header['mode']}")
    if header["check"] not in CHECK_TITLES:
        raise PathError(f"{path}: unknown check {header['check']}")
    header["worst"] = number_of(header["worst"], path)
    if "tns" in header:
        header["tns"] = number_of(header["tns"], path)
    header["core_period"] = number_of(header["core_period"], path)
    return header, paths


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise PathError(f"{where}: {text!r} is no number") from None


# each line of a full_clock_expanded report
REPORT_LINES = [
    ("start", re.compile(r"^Startpoint: (\S+)( \(.*\))?$")),
    ("end", re.compile(r"^Endpoint: (\S+)( \(.*\))?$")),
    ("group", re.compile(r"^Path Group: (.+)$")),
    ("type", re.compile(r"^Path Type: (max|min)$")),
    ("slack", re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")),
    ("description", re.compile(r"^\s+\(.*\)$")),
    ("columns", re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")),
    ("rule", re.compile(r"^-+$")),
    ("point", re.compile(r"^\s*(-?\d+\.\d+|\d+)(\s+-?\d+\.\d+)*(\s+[\^v])?\s+\S.*$")),
    ("borrow", re.compile(r"^(Time Borrowing Information|[A-Za-z_][\w ]*\s+-?\d+\.\d+)$")),
    ("warning", re.compile(r"^\[WARNING [A-Z]+-\d+\] .*$")),
    ("blank", re.compile(r"^\s*$")),
]


def read_report(path):
    blocks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            for kind, pattern in REPORT_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise PathError(f"{path}:{number}: cannot parse {line!r}")
            if kind == "start":
                blocks.append({"start": match.group(1), "line": number})
            elif kind in ("end", "group", "type", "slack"):
                if not blocks or kind in blocks[-1]:
                    raise PathError(f"{path}:{number}: {kind} outside a path")
                blocks[-1][kind] = float(match.group(1)) if kind == "slack" else match.group(1)
            elif kind == "warning":
                print(f"{path}:{number}: {line}", file=sys.stderr)
    for block in blocks:
        missing = [key for key in ("end", "group", "type", "slack") if key not in block]
        if missing:
            raise PathError(f"{path}:{block['line']}: path without {', '.join(missing)}")
    if not blocks:
        raise PathError(f"{path}: no paths")
    return blocks


def names_match(reported, listed):
    return reported == listed or reported == listed.rsplit("/", 1)[0]


def report_block(path, blocks, side, where):
    found = [block for block in blocks
             if block["type"] == side and names_match(block["start"], path["start"])
             and names_match(block["end"], path["end"]) and abs(block["slack"] - path["slack"]) < 0.00015]
    if not found:
        raise PathError(f"{where}: path {path['rank']} ({path['start']} to {path['end']}) is not in the full report")
    groups = {block["group"] for block in found}
    if len(groups) > 1:
        raise PathError(f"{where}: path {path['rank']} is in groups {sorted(groups)}")
    return groups.pop()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports, self.masters = read_netlist(path)

    def port(self, name):
        if "/" in name:
            return None
        base = name.split("[", 1)[0]
        if base not in self.ports:
            raise PathError(f"{name} is neither a pin nor a port of {self.path}")
        return base

    def master(self, name):
        instance = name.rsplit("/", 1)[0]
        if instance not in self.masters:
            raise PathError(f"instance {instance} is not in {self.path}")
        return self.masters[instance]


def classify(path, group, mode, netlist):
    start_port = netlist.port(path["start"])
    end_port = netlist.port(path["end"])
    start_master = None if start_port else netlist.master(path["start"])
    end_master = None if end_port else netlist.master(path["end"])
    end_pin = None if end_port else path["end"].rsplit("/", 1)[1]
    launch, capture = path["launch"], path["capture"]

    if group == PATH_DELAY_GROUP:
        if start_port in RESET_PORTS:
            return "crossing bound"
        if "-" not in (launch, capture) and launch != capture and BOUNDED_CLOCK in (launch, capture):
            return "crossing bound"

    if mode == "shift":
        if start_port == "scan_in" or end_port == "scan_out":
            return "scan shift"
        if end_master and end_master.startswith(SCAN_FLOP_PREFIX) and end_pin == SCAN_INPUT_PIN:
            return "scan shift"
        if end_master == LOCKUP_LATCH and end_pin == "D":
            return "scan shift"

    if start_master and start_master.startswith(SRAM_PREFIX):
        return "SRAM read"
    if end_master and end_master.startswith(SRAM_PREFIX):
        return "into SRAM"
    if start_port or end_port:
        return "port"
    if "-" in (launch, capture):
        raise PathError(f"path {path['rank']} between registers has no clock at one end")
    if launch != capture:
        if {launch, capture} <= SYNCHRONOUS_CLOCKS[mode]:
            return f"{launch} to {capture}"
        raise PathError(f"path {path['rank']} from {launch} to {capture} has no bound in {mode} mode")
    return "register to register"


def literal(name):
    return f"``{name}``"


def table(rows, titles):
    widths = [max(len(title), *(len(row[column]) for row in rows)) for column, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_case(list_path, netlist, count):
    header, paths = read_list(list_path)
    report_path = list_path.with_suffix(".rpt")
    blocks = read_report(report_path)
    if len(paths) != count:
        raise PathError(f"{list_path}: {len(paths)} paths, {count} asked for")
    # the timer sorts on slack rounded to the femtosecond
    if any(later["slack"] < earlier["slack"] - 1e-5 for earlier, later in zip(paths, paths[1:])):
        raise PathError(f"{list_path}: paths not sorted by slack")
    # the timer's worst slack and its first path's slack were seen 2 fs apart
    if abs(paths[0]["slack"] - header["worst"]) > 1e-5:
        raise PathError(f"{list_path}: worst slack {header['worst']} differs from the first path's {paths[0]['slack']}")

    side = "max" if header["check"] == "setup" else "min"
    rows = []
    for path in paths:
        group = report_block(path, blocks, side, report_path)
        try:
            kind = classify(path, group, header["mode"], netlist)
        except PathError as error:
            raise PathError(f"{list_path}: {error}") from None
        rows.append([str(path["rank"]), literal(path["start"]), literal(path["end"]), kind, f"{path['slack']:.4f}"])

    title = (f"{CHECK_TITLES[header['check']]}, {header['mode']} mode, {header['corner']}, "
             f"core_clk {header['core_period']:.4f} ns")
    lines = [title, "=" * len(title), "",
             f"The {count} worst {header['check']} paths, one per endpoint, from {list_path.name} and "
             f"{report_path.name}. Written by scripts/path_classes.py.", ""]
    lines += table(rows, ["Rank", "Start", "End", "Class", "Slack (ns)"])
    text = "\n".join(lines) + "\n"
    list_path.with_suffix(".rst").write_text(text)
    return text


def write_failing(list_path, netlist):
    """Count a list of every failing endpoint by class, with its worst and total slack."""
    header, paths = read_list(list_path)
    if "tns" not in header:
        raise PathError(f"{list_path}: no tns, so the list is not one of failing endpoints")
    if any(path["slack"] >= 0 for path in paths):
        raise PathError(f"{list_path}: a listed endpoint does not fail")
    total = sum(path["slack"] for path in paths)
    if abs(total - header["tns"]) > max(1e-3, 1e-6 * len(paths)):
        raise PathError(f"{list_path}: the listed endpoints sum to {total:.4f} ns, the timer's total is {header['tns']}")
    if paths and abs(paths[0]["slack"] - header["worst"]) > 1e-5:
        raise PathError(f"{list_path}: worst slack {header['worst']} differs from the first path's {paths[0]['slack']}")
    report_path = list_path.with_suffix(".rpt")
    blocks = read_report(report_path) if paths else []

    side = "max" if header["check"] == "setup" else "min"
    classes = {}
    for path in paths:
        group = report_block(path, blocks, side, report_path)
        try:
            kind = classify(path, group, header["mode"], netlist)
        except PathError as error:
            raise PathError(f"{list_path}: {error}") from None
        entry = classes.setdefault(kind, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] = min(entry[1], path["slack"])
        entry[2] += path["slack"]
    rows = [[kind, str(count), f"{worst:.4f}", f"{tns:.3f}"]
            for kind, (count, worst, tns) in sorted(classes.items(), key=lambda item: item[1][1])]
    rows.append(["all", str(len(paths)), f"{header['worst']:.4f}", f"{header['tns']:.3f}"])

    title = (f"Failing {header['check']} endpoints, {header['mode']} mode, {header['corner']}, "
             f"core_clk {header['core_period']:.4f} ns")
    lines = [title, "=" * len(title), "",
             f"Every failing endpoint by class, from {list_path.name} and {report_path.name}. "
             "Written by scripts/path_classes.py.", ""]
    lines += table(rows, ["Class", "Failing endpoints", "Worst slack (ns)", "Total negative slack (ns)"])
    text = "\n".join(lines) + "\n"
    list_path.with_name(list_path.stem + "_failing.rst").write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--failing", action="store_true", help="the lists hold every failing endpoint: count them by class")
    parser.add_argument("lists", nargs="+", type=Path, help="path lists (.tsv), each with its full report (.rpt) beside it")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        for list_path in args.lists:
            if args.failing:
                print(write_failing(list_path, netlist))
            else:
                print(write_case(list_path, netlist, args.count))
    except (PathError, OSError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
