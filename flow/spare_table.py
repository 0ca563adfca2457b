import os
import re
import sys

from openroad import Design, Tech

# Run as: openroad -python -no_splash -exit flow/spare_table.py LAYOUT.def TABLE.rst
if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -no_splash -exit flow/spare_table.py LAYOUT.def TABLE.rst")
layout, table = sys.argv[1:]

# SETTINGS

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")) as settings_file:
    settings = settings_file.read()


def setting(name):
    match = re.search(rf"^set {name} +(\{{.*?\}}|\S+)", settings, re.M | re.S)
    if match is None:
        sys.exit(f"spare_table: {name} is not set in flow/settings.tcl")
    return match.group(1).strip("{}").split()


radius = float(setting("spare_branch_radius")[0])
chain_count = int(setting("scan_chains_core")[0]) + 1
tags = setting("spare_mix")[1::3] + ["tiehi", "tielo"]
branch_tags = setting("spare_branch_groups")[2::3]
SPARE_NAMES = re.compile(rf"spare_(\w+?)_({'|'.join(tags)})_\d+$")

# LAYOUT

tech = Tech()
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"):
    tech.readLef(f"{platform}/lef/{lef}")
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# UNITS BY NAME

UNIT_NAMES = [
    (re.compile(r"u_band\[(\d+)\]\.u_filter\."), "band {} filter"),
    (re.compile(r"u_band\[(\d+)\]\.u_detector\."), "band {} detector"),
    (re.compile(r"u_broadband\."), "broadband"),
    (re.compile(r"u_(control|input|\w*reset\w*)\."), "control"),
    (re.compile(r"u_(records|fifo|output)\."), "records"),
]


def unit_of(name):
    for pattern, unit in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return "control"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# SPARES AND REGISTERS

groups = {}
registers = []
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    match = SPARE_NAMES.match(name)
    if match:
        groups.setdefault(match.group(1), []).append(inst)
        continue
    master = inst.getMaster()
    if master.getType() == "CORE" and master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None:
        registers.append((*centre(inst), unit_of(name)))
if not groups:
    sys.exit(f"spare_table: no spare cells in {layout}")
print(f"spare_table: {sum(len(cells) for cells in groups.values())} spare cells in {len(groups)} groups, "
      f"{len(registers)} registers")

# CLOCK BRANCHES

# A branch is named after its unit gate as the channel script names it
# (u_band[2].u_filter_gate.u_cell becomes band_2_filter).
def branch_name(gate):
    name = gate.replace("\\", "")
    for old, new in ((".u_cell", ""), ("_gate", ""), ("u_", "")):
        name = name.replace(old, new)
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def clock_branch(flop):
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        for port in net.getBTerms():
            return f"{port.getName()} ungated"
        driver = net.getFirstOutput()
        if driver is None:
            break
        cell = driver.getInst()
        if cell.findITerm("GCLK") is not None:
            return branch_name(cell.getName())
        pin = cell.findITerm("A")
        if pin is None:
            break
        net = pin.getNet()
    sys.exit(f"spare_table: the clock of {flop.getName()} comes from no port or clock gate")


# SCAN CHAINS

REPEATERS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def next_stages(net):
    found = []
    nets = [net]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATERS.match(inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    nets.append(output.getNet())
            elif iterm.getMTerm().getName() == "SCD":
                found.append(inst)
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
                found.append(port.getName())
    return found


place_in_chain = {}
lengths = []
for chain in range(chain_count):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        sys.exit(f"spare_table: scan_in[{chain}] is missing or unconnected")
    net = port.getNet()
    position = 0
    while True:
        stages = next_stages(net)
        if len(stages) != 1:
            sys.exit(f"spare_table: chain {chain} has {len(stages)} next stages after {position} flops")
        if isinstance(stages[0], str):
            break
        position += 1
        place_in_chain[stages[0].getName()] = (chain, position)
        net = stages[0].findITerm("Q").getNet()
        if net is None:
            sys.exit(f"spare_table: chain {chain} stops at {stages[0].getName()}, whose Q is unconnected")
    if stages[0] != f"scan_out[{chain}]":
        sys.exit(f"spare_table: chain {chain} ends at {stages[0]}, not scan_out[{chain}]")
    lengths.append(position)
print(f"spare_table: chain lengths {' '.join(str(length) for length in lengths)}")

# GROUPS

KINDS = [
    ("grid", r"c\d+r\d+$", "grid (``c*r*``)"),
    ("channel", r"ch", "channel (``ch*``)"),
    ("gap", r"gap\d+$", "gap (``gap*``)"),
    ("branch", rf"({'|'.join(branch_tags)})\d+$", f"branch ({', '.join(f'``{tag}*``' for tag in branch_tags)})"),
    ("other", r"", "other"),
]


def kind_of(group):
    for index, (kind, pattern, label) in enumerate(KINDS):
        if re.match(pattern, group):
            return index


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


rows = []
problems = []
for group in sorted(groups, key=lambda group: (kind_of(group), natural(group))):
    cells = groups[group]
    points = [centre(inst) for inst in cells]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    for inst in cells:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            print(f"spare_table: {inst.getName()} lies outside the core")

    flops = sorted((inst for inst in cells if inst.findITerm("CLK") is not None), key=lambda inst: natural(inst.getName()))
    flop_branches = [clock_branch(flop) for flop in flops]
    chains = []
    positions = []
    for flop in flops:
        if flop.getName() not in place_in_chain:
            problems.append(f"{flop.getName()} is on no scan chain")
            continue
        chain, position = place_in_chain[flop.getName()]
        if str(chain) not in chains:
            chains.append(str(chain))
        positions.append(str(position))

    near = {}
    for rx, ry, unit in registers:
        if abs(rx - x) + abs(ry - y) <= radius * dbu:
            near[unit] = near.get(unit, 0) + 1
    unit = max(sorted(near), key=near.get) if near else "none"

    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu ** 2
    rows.append(dict(group=group, kind=kind_of(group), x=x / dbu, y=y / dbu, cells=len(cells), area=area,
                     flop_branches=flop_branches, branches=list(dict.fromkeys(flop_branches)),
                     chains=chains, positions=positions, unit=unit))
if problems:
    sys.exit("spare_table: " + "; ".join(problems))

# TABLES


def simple_table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(f"{str(cell):{width}}" for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


groups_table = simple_table(
    ["Group", "x (um)", "y (um)", "Cells", "Clock branch", "Scan chain", "Positions", "Unit around"],
    [[row["group"], f"{row['x']:.1f}", f"{row['y']:.1f}", row["cells"], ", ".join(row["branches"]),
      ", ".join(row["chains"]), ", ".join(row["positions"]), row["unit"]] for row in rows])

kind_lines = []
for index, (kind, pattern, label) in enumerate(KINDS):
    members = [row for row in rows if row["kind"] == index]
    kind_lines.append([label, len(members), sum(row["cells"] for row in members),
                       f"{sum(row['area'] for row in members):.1f}"])
kind_lines.append(["total", len(rows), sum(row["cells"] for row in rows), f"{sum(row['area'] for row in rows):.1f}"])
kinds_table = simple_table(["Kind", "Groups", "Cells", "Area (um2)"], kind_lines)

per_branch = {}
for row in rows:
    for branch in row["branches"]:
        per_branch.setdefault(branch, []).append(row)
branch_order = sorted(per_branch, key=lambda branch: (branch.endswith("ungated"), natural(branch)))
branches_table = simple_table(["Clock branch", "Groups", "Spare flops"],
                              [[branch, len(per_branch[branch]), sum(row["flop_branches"].count(branch) for row in per_branch[branch])]
                               for branch in branch_order])

flop_count = sum(len(row["flop_branches"]) for row in rows)
free = sum(branch.endswith("ungated") for row in rows for branch in row["flop_branches"])
area = sum(row["area"] for row in rows)

lines = [".. Generated by flow/spare_table.py from the routed layout, do not edit.", ""]
lines += ["A flop's position in its chain counts from ``scan_in``, the first flop being 1. The unit around a group",
          f"is the unit of most registers within {radius:g} um of its centre.", ""]
lines += groups_table + [""] + kinds_table + [""] + branches_table + [""]
lines += [f"Of the {flop_count} spare flops, {free} are on free-running branches. The spare cells cover {area:.1f} um2.", ""]
with open(table, "w") as out:
    out.write("\n".join(lines))

print(f"spare_table: {flop_count} spare flops, {free} on free-running branches, {area:.1f} um2")
print(f"spare_table: {table}")
