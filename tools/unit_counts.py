#!/usr/bin/env python3
"""Cell count and area of a flat netlist by unit of das_frontend.

Registers, macros and named cells belong to the unit in their instance name.
Each unnamed gate goes to the unit of the nearest register, macro or output
port that it feeds, found by a breadth-first walk back from all of them at once,
unless everything that it reads comes from one other unit (a multiplexer that
a unit drives for its neighbour, or a reset tree).
"""

import argparse
import collections
import re
import sys

UNIT_PATTERNS = [
    ("u_input", r"u_input\."),
    ("u_control", r"u_control\."),
    ("u_broadband", r"u_broadband\."),
    (None, r"u_band\[(\d+)\]\.u_filter\."),
    (None, r"u_band\[(\d+)\]\.u_detector\."),
    ("u_records", r"u_records\."),
    ("u_fifo", r"u_fifo\."),
    ("u_output", r"u_output\."),
]

OUTPUT_UNITS = {"demod_ready": "u_input", "event_t": "u_output"}
TOP = "top (resets, unit clock gates, event gate enable)"


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            if unit is None:
                return match.group(0).rstrip(".")
            return unit
    return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"area": 0.0, "outputs": set(), "sequential": False, "flop": False}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"area\s*:\s*([\d.eE+-]+)", line)
            if match and pin is None:
                cells[cell]["area"] = float(match.group(1))
            match = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None and match.group(1) == "output":
                cells[cell]["outputs"].add(pin)
            if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", line):
                cells[cell]["sequential"] = True
            if re.match(r"(ff|latch)\s*\(", line):
                cells[cell]["flop"] = True
    return cells


NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")


def nets_of(text):
    return [token.replace(" ", "") for token in NET.findall(text)]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    connection = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
    current = None
    for line in body.splitlines():
        if current is None:
            match = header.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        if line.strip().startswith(");"):
            instances.append(current)
            current = None
            continue
        match = connection.match(line)
        if match:
            current[2][match.group(1)] = nets_of(match.group(2))
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(1) is None:
                outputs.add(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for index in range(min(high, low), max(high, low) + 1):
                    outputs.add(f"{name}[{index}]")
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return instances, outputs, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances, outputs, assigns = read_netlist(args.netlist)

    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in library:
            sys.exit(f"unit_counts: cell {cell} of {name} is not in the Liberty files")
        for pin, nets in pins.items():
            if pin in library[cell]["outputs"]:
                for net in nets:
                    driver[net] = index
    alias = {left.lstrip("\\"): right.lstrip("\\") for left, right in assigns}

    # seeds: named registers, macros and cells, and output ports
    owner = [None] * len(instances)
    frontier = []
    for index, (cell, name, pins) in enumerate(instances):
        unit = unit_of(name)
        if unit is None and (library[cell]["sequential"] or not name.startswith("_")):
            unit = TOP
        if unit is not None:
            owner[index] = unit
            frontier.append(index)
    frontier_set = set(frontier)
    port_seeds = []
    for port in outputs:
        unit = next((u for prefix, u in OUTPUT_UNITS.items() if port.startswith(prefix)), TOP)
        port_seeds.append((alias.get(port, port), unit))

    def inputs_of(index):
        cell, name, pins = instances[index]
        for pin, nets in pins.items():
            if pin not in library[cell]["outputs"]:
                yield from nets

    # walk back from all seeds at once, so that shared gates go to the nearest
    level = [(net, unit) for net, unit in port_seeds]
    level += [(net, owner[index]) for index in frontier for net in inputs_of(index)]
    while level:
        following = []
        for net, unit in level:
            index = driver.get(net)
            if index is None or owner[index] is not None:
                continue
            owner[index] = unit
            following.extend((source, unit) for source in inputs_of(index))
        level = following

    # units that each unnamed gate reads from, in topological order
    input_units = {"demod_": "u_input", "event_tready": "u_output"}
    sources = {}
    for index in range(len(instances)):
        if owner[index] is not None and index in frontier_set:
            continue
        stack = [index]
        while stack:
            top = stack[-1]
            if top in sources:
                stack.pop()
                continue
            pending = []
            found = set()
            for net in inputs_of(top):
                source = driver.get(net)
                if source is None:
                    unit = next((u for prefix, u in input_units.items() if net.startswith(prefix)), None)
                    if unit:
                        found.add(unit)
                elif source in frontier_set:
                    found.add(owner[source])
                elif source in sources:
                    found |= sources[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            sources[top] = found if len(found) < 3 else {"mixed", "several"}
            stack.pop()
    for index, found in sources.items():
        if len(found) == 1 and owner[index] not in found:
            owner[index] = next(iter(found))

    rows = collections.OrderedDict()
    order = ["u_input", "u_control", "u_broadband"]
    bands = sorted({owner_unit for owner_unit in owner if owner_unit and owner_unit.startswith("u_band")},
                   key=lambda unit: (int(re.search(r"\d+", unit).group(0)), "u_detector" in unit))
    order += bands + ["u_records", "u_fifo", "u_output", TOP]
    for unit in order:
        rows[unit] = collections.Counter()
    for index, (cell, name, pins) in enumerate(instances):
        unit = owner[index] or TOP
        row = rows.setdefault(unit, collections.Counter())
        area = library[cell]["area"]
        if cell.startswith("RM_IHPSG13"):
            row["macros"] += 1
            row["macro_area"] += area
            continue
        row["cells"] += 1
        row["area"] += area
        if re.match(r"sg13g2_buf_\d+$", cell):
            row["buffers"] += 1
        if library[cell]["flop"]:
            row["registers"] += 1

    columns = ["cells", "buffers", "without buffers", "registers", "cell area um2", "macros"]
    width = max(len(unit) for unit in rows) + 2
    lines = ["unit".ljust(width) + "".join(column.rjust(17) for column in columns)]
    total = collections.Counter()
    for unit, row in rows.items():
        total.update(row)
        lines.append(unit.ljust(width) + "".join(str(value).rjust(17) for value in (
            row["cells"], row["buffers"], row["cells"] - row["buffers"], row["registers"],
            f"{row['area']:.0f}", row["macros"])))
    lines.append("total".ljust(width) + "".join(str(value).rjust(17) for value in (
        total["cells"], total["buffers"], total["cells"] - total["buffers"], total["registers"],
        f"{total['area']:.0f}", total["macros"])))
    lines.append(f"macro area um2 {total['macro_area']:.0f}, cells and macros {total['area'] + total['macro_area']:.0f}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
