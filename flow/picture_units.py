import argparse
import math
import os
import re
import sys

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")

import klayout.db as kdb
import klayout.QtCore as QtCore
import klayout.QtGui as QtGui
import numpy as np
import odb
from openroad import Design, Tech

# Run as: openroad -python -no_splash -exit flow/picture_units.py LAYOUT.def PICTURE.png [--clock | --spares | --fix TABLE]
parser = argparse.ArgumentParser(prog="picture_units.py")
parser.add_argument("layout", help="placed or routed DEF")
parser.add_argument("picture", help="PNG to write")
overlay = parser.add_mutually_exclusive_group()
overlay.add_argument("--clock", action="store_true", help="draw the upper levels of the core clock tree over faded units")
overlay.add_argument("--spares", action="store_true", help="mark the spare groups over faded units")
overlay.add_argument("--fix", metavar="TABLE", help="draw a metal fix's spare cells and new wires over faded units")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
args = parser.parse_args()

# COLOURS

# A band's filter takes the full colour and its detector the light shade.
BAND_COLOURS = [
    ("#1f77b4", "#9ecae1"),
    ("#ff7f0e", "#fdc086"),
    ("#2ca02c", "#a1d99b"),
    ("#d62728", "#f4a6a6"),
    ("#9467bd", "#cbb6e3"),
]
COLOURS = {
    "broadband": "#8c564b",
    "control": "#bcbd22",
    "records": "#17becf",
    "clock": "#e377c2",
    "other": "#b4b4b4",
}
for band, (filter_colour, detector_colour) in enumerate(BAND_COLOURS):
    COLOURS[f"band{band} filter"] = filter_colour
    COLOURS[f"band{band} detector"] = detector_colour
MACRO_FILL = "#e4e4e4"
MACRO_EDGE = "#505050"
TEXT = "#202020"

# Density of cells in a pixel that is drawn in full colour. The rows hold
# about 60% cells, so a pixel at half coverage is already inside a unit.
SOLID = 0.5
FADE = 0.3         # strength of the unit colours under an overlay
faded = args.clock or args.spares or args.fix is not None

# Clock tree kinds, from the port down
TREE_COLOURS = {
    "root": "#000000",
    "trunk": "#0b3d91",
    "tap": "#e4002b",
    "pad": "#ff8c00",
    "macro": "#8e24aa",
    "tree": "#3c3c3c",
    "leaf": "#3c3c3c",
    "other": "#00897b",
}
SPARE_EDGE = "#101010"
REACH = "#404040"

# Metal fix, one colour a used group
FIX_COLOURS = ["#e6007e", "#0046ff", "#e85d00", "#00a651", "#7b2cbf"]
TAPPED = "#303030"
READ_FILL = "#ffd60a"
READ_EDGE = "#b89000"
UNUSED = "#707070"

# LAYOUT

tech = Tech()
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"):
    tech.readLef(f"{platform}/lef/{lef}")
design = Design(tech)
design.readDef(args.layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# UNITS BY NAME

UNIT_NAMES = [
    (re.compile(r"u_band\[(\d+)\]\.u_filter\."), "band{} filter"),
    (re.compile(r"u_band\[(\d+)\]\.u_detector\."), "band{} detector"),
    (re.compile(r"u_broadband\."), "broadband"),
    (re.compile(r"u_(control|input|\w*reset\w*)\."), "control"),
    (re.compile(r"u_(records|fifo|output)\."), "records"),
]
CLOCK_NAMES = re.compile(r"clk(buf|load|net)")
SYNTHESIS_NAMES = re.compile(r"_\d+_$")


def unit_of(name):
    for pattern, unit in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


def pair_of_macro(name):
    match = re.match(r"u_band\[(\d+)\]\.u_filter\.u_sram_(even|odd)", name)
    if match:
        return f"band {match.group(1)}"
    if re.match(r"u_broadband\.u_sram_(even|odd)", name):
        return "broadband"
    sys.exit(f"picture_units: macro {name} is not a band or broadband macro")


# CELLS

# Each cell is fixed to a group, walked (synthesis left it unnamed), or passed
# (a repair cell, grey, but the walk goes through it).
boxes = []
groups = []
roles = []
inputs = []
macros = []
driver = {}
registers = []     # (instance, index) of every register but the spare flops
spare_groups = {}
SPARE_NAMES = re.compile(r"spare_([a-z0-9]+)_[a-z0-9]+_\d+$")
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
        continue
    name = inst.getName().replace("\\", "")
    box = inst.getBBox()
    box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if kind == "BLOCK":
        macros.append((name, box, inst))
        continue

    index = len(boxes)
    nets = []
    drives_clock = False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if iterm.isOutputSignal():
            driver[net.getId()] = index
            drives_clock |= net.getSigType() == "CLOCK"
        elif iterm.isInputSignal() and net.getSigType() == "SIGNAL" and not iterm.isClocked():
            nets.append(net.getId())

    unit = unit_of(name)
    master_name = master.getName()
    is_register = master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None
    spare = SPARE_NAMES.match(name)
    if spare:
        spare_groups.setdefault(spare.group(1), []).append(inst)
    elif is_register:
        registers.append((inst, index))
    if drives_clock or CLOCK_NAMES.match(name):
        group, role = "clock", "fixed"
    elif master_name.startswith("sg13g2_tie") or spare:
        group, role = "other", "fixed"
    elif unit is not None:
        group, role = unit, "fixed"
    elif SYNTHESIS_NAMES.match(name):
        group, role = None, "walk"
    elif is_register:
        group, role = "control", "fixed"
    else:
        group, role = "other", "pass"

    boxes.append(box)
    groups.append(group)
    roles.append(role)
    inputs.append(nets)

# UNNAMED LOGIC

# Each unnamed gate goes to the unit of the nearest register, macro or output
# port that it feeds, found by a walk back from all of them at once. Clock
# pins are left out, so the walk never enters the clock tree.
level = []
for index, role in enumerate(roles):
    if role == "fixed" and groups[index] not in ("clock", "other"):
        level.extend((net, groups[index]) for net in inputs[index])
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getIoType() == "OUTPUT" and net is not None:
        port = bterm.getName()
        unit = "records" if port.startswith("event_t") else "control"
        level.append((net.getId(), unit))
for name, box, inst in macros:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None and net.getSigType() == "SIGNAL":
            level.append((net.getId(), unit_of(name)))

visited = [role not in ("walk", "pass") for role in roles]
while level:
    following = []
    for net, unit in level:
        index = driver.get(net)
        if index is None or visited[index]:
            continue
        visited[index] = True
        if roles[index] == "walk":
            groups[index] = unit
        following.extend((source, unit) for source in inputs[index])
    level = following
groups = [group or "other" for group in groups]

counts = {}
for group in groups:
    counts[group] = counts.get(group, 0) + 1
bands = sorted({int(re.match(r"band(\d+)", group).group(1)) for group in groups if group.startswith("band")})
if len(bands) > len(BAND_COLOURS):
    sys.exit(f"picture_units: {len(bands)} bands and colours for {len(BAND_COLOURS)}")
for group in sorted(counts):
    print(f"picture_units: {group:16} {counts[group]:7} cells")

# CLOCK TREE

# The walk starts at the core_clk port and goes through buffers, inverters,
# delay cells and the CLK pin of clock gates. It stops at registers and at the
# macros' A_CLK pins. Nets are followed by connection, not by their CLOCK use,
# because the nets out of the unit gates may still be plain signal nets.
PASS_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp)")
TAP_NAMES = re.compile(r"clock_(.+)_tap(\d+)_(\d+)$")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def kind_of(name, master, above):
    if name.startswith("sram_clock_"):
        return "macro"
    if name.startswith("clock_root_") or master.findMTerm("GCLK") is not None:
        return "root"
    if re.match(r"clock_.+_head$", name):
        return "trunk"
    match = TAP_NAMES.match(name)
    if match:
        return "tap" if int(match.group(3)) == last_stage[match.group(1, 2)] else "trunk"
    if name.startswith("clock_pad"):
        return "pad"
    if above in ("tap", "leaf"):
        return "leaf"
    if name.startswith("clkbuf_"):
        return "tree"
    return "other"


stages = []        # (name, kind, point) of every cell of the tree
links = []         # (kind of the load, driver point, load point)
clock_pins = []
last_stage = {}    # tap buffer stage of each trunk
if args.clock:
    for inst in block.getInsts():
        match = TAP_NAMES.match(inst.getName())
        if match:
            last_stage[match.group(1, 2)] = max(last_stage.get(match.group(1, 2), 0), int(match.group(3)))

    port = block.findBTerm("core_clk")
    if port is None or port.getNet() is None:
        sys.exit(f"picture_units: {args.layout} has no core_clk port")
    port_point = centre(port.getBBox())
    level = [("root", port_point, port.getNet())]
    seen = set()
    while level:
        following = []
        for above, source, net in level:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.getType() == "BLOCK":
                    if pin == "A_CLK":
                        point = centre(iterm.getBBox())
                        clock_pins.append(point)
                        links.append((above, source, point))
                    continue
                if not PASS_MASTERS.match(master.getName()) or pin in ("GATE", "SCE"):
                    continue
                name = inst.getName().replace("\\", "")
                if name in seen:
                    continue
                seen.add(name)
                kind = kind_of(name, master, above)
                point = centre(inst.getBBox())
                stages.append((name, kind, point))
                if kind != "leaf":
                    links.append((kind, source, point))
                if kind == "other":
                    print(f"picture_units: clock buffer {name} ({master.getName()}) has no known name")
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        following.append((kind, point, output.getNet()))
        level = following
    if not stages:
        sys.exit(f"picture_units: core_clk drives no buffer or clock gate in {args.layout}")

    tally = {}
    for name, kind, point in stages:
        tally[kind] = tally.get(kind, 0) + 1
    for kind in TREE_COLOURS:
        print(f"picture_units: clock {kind:10} {tally.get(kind, 0):6} cells")
    print(f"picture_units: clock A_CLK pins {len(clock_pins)}, {len(links)} lines")

# SPARE GROUPS

# A register's branch is its unit gate, or its clock port where no gate is met
# on the way up through the clock buffers, and its domain is the port above
# the gate. Results are kept by net, since a walk mostly ends on a net already
# seen.
sources = {}


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    path = []
    while net is not None and net.getId() not in sources:
        path.append(net.getId())
        ports = net.getBTerms()
        if ports:
            sources[net.getId()] = (ports[0].getName(), ports[0].getName())
            break
        output = net.getFirstOutput()
        cell = output.getInst() if output is not None else None
        if cell is not None and cell.findITerm("GCLK") is not None:
            sources[net.getId()] = (cell.getName(), clock_source(cell)[1])
            break
        pin = cell.findITerm("A") if cell is not None else None
        net = pin.getNet() if pin is not None else None
    if net is None:
        sys.exit(f"picture_units: the clock of {inst.getName()} comes from no port or clock gate")
    for seen in path:
        sources[seen] = sources[net.getId()]
    return sources[net.getId()]


# Each group is drawn at the mean of its cells in the colour of the unit that
# most registers of its flops' branch belong to.
spares = []        # (name, point, colour, free-running, domain)
if args.spares:
    if not spare_groups:
        sys.exit(f"picture_units: no spare cells in {args.layout}")
    branch_units = {}
    for inst, index in registers:
        tally = branch_units.setdefault(clock_source(inst)[0], {})
        tally[groups[index]] = tally.get(groups[index], 0) + 1
    for name, cells in sorted(spare_groups.items()):
        points = [centre(inst.getBBox()) for inst in cells]
        point = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        branches = {clock_source(inst) for inst in cells if inst.findITerm("CLK") is not None}
        if len(branches) != 1:
            sys.exit(f"picture_units: spare group {name} has flops on {len(branches)} clock branches")
        branch, domain = branches.pop()
        tally = branch_units.get(branch, {"other": 1})
        spares.append((name, point, COLOURS[max(tally, key=tally.get)], branch == domain, domain))
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")) as settings:
        reach = float(re.search(r"^set spare_reach +(\S+)", settings.read(), re.M).group(1)) * dbu
    print(f"picture_units: {len(spares)} spare groups, {sum(1 for spare in spares if spare[3])} on free-running branches")

# METAL FIX

# Release 1.4's groups by what they do. Any other group is labelled with its
# cell count alone.
FIX_LABELS = {
    "c1r3": "configuration decode and clamp",
    "cfg0": "shadow and active register",
    "c3r4": "coincidence test",
}
NEW_NETS = "coincidence_"
NEAR = 25          # um around a used group where its unit is counted
MARGIN = 30        # um around the fix in the zoomed panel


def find(lookup, name):
    return lookup(name) or lookup(re.sub(r"([\[\]])", r"\\\1", name))


def wire_segments(net):
    segments = []
    wire = net.getWire()
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return segments
        if opcode == odb.dbWireDecoder.PATH:
            point = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            x, y = wire.getCoord(decoder.getJunctionValue())
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            coordinates = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            following = (coordinates[0], coordinates[1])
            if point is not None and following != point:
                segments.append((point, following))
            point = following


def wire_length(segments):
    return sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in segments) / dbu


def mean_point(cells):
    points = [centre(inst.getBBox()) for inst in cells]
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


fix_groups = {}    # group: used cells, in the order of the table
moved = []         # (instance, old net, new net)
tapped = {}        # name: (net, segments) of every existing net that the fix connects
data_nets = []     # tapped nets on a data pin
new_wires = []     # (name, driving group, segments, length in um)
read_registers = []
zoom = None
if args.fix:
    rows = []
    with open(args.fix) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"picture_units: a row of {args.fix} has {len(fields)} fields: {line.strip()}")
            rows.append(fields)

    # Every pin must be on its net already, so a layout without the fix is
    # refused rather than drawn.
    for kind, name, master, reference, function, pins in rows:
        inst = find(block.findInst, name)
        if inst is None:
            sys.exit(f"picture_units: {name} of {args.fix} is not in {args.layout}")
        spare = SPARE_NAMES.match(name)
        if kind == "spare" and spare:
            fix_groups.setdefault(spare.group(1), []).append(inst)
        elif kind != "load":
            sys.exit(f"picture_units: {name} of {args.fix} is a {kind} row and no spare cell or load")
        for pin in pins.split():
            pin_name, net_name = pin.split("=")
            iterm = inst.findITerm(pin_name)
            net = iterm.getNet() if iterm is not None else None
            if net is None or net.getName().replace("\\", "") != net_name:
                sys.exit(f"picture_units: {name} {pin_name} is not on {net_name} in {args.layout}")
            if kind == "load":
                moved.append((inst, reference, net_name))
            elif not net_name.startswith(NEW_NETS):
                tapped[net_name] = (net, wire_segments(net))
                if pin_name != "RESET_B":
                    data_nets.append(net)
    if len(fix_groups) > len(FIX_COLOURS):
        sys.exit(f"picture_units: {len(fix_groups)} used spare groups and colours for {len(FIX_COLOURS)}")

    for net in block.getNets():
        name = net.getName()
        if not name.startswith(NEW_NETS):
            continue
        output = net.getFirstOutput()
        spare = SPARE_NAMES.match(output.getInst().getName()) if output is not None else None
        if spare is None or spare.group(1) not in fix_groups:
            sys.exit(f"picture_units: {name} is driven by no spare cell of {args.fix}")
        segments = wire_segments(net)
        if not segments:
            sys.exit(f"picture_units: {name} has no routing in {args.layout}")
        new_wires.append((name, spare.group(1), segments, wire_length(segments)))
    if not new_wires:
        sys.exit(f"picture_units: no {NEW_NETS} nets in {args.layout}")
    new_wires.sort(key=lambda wire: wire[0])

    # The registers that the fix reads are found by a walk back through the
    # logic from the tapped nets on data pins. Resets are left out, since they
    # lead back to the reset synchronizer and the ports.
    found = {}
    seen = set()
    while data_nets:
        net = data_nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        output = net.getFirstOutput()
        if output is None:
            continue
        inst = output.getInst()
        master = inst.getMaster()
        if master.getType() == "BLOCK" or SPARE_NAMES.match(inst.getName()):
            continue
        if master.findMTerm("CLK") is not None:
            found[inst.getName()] = inst
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
                data_nets.append(iterm.getNet())
    read_registers = [found[name] for name in sorted(found)]

    centres = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes])
    for group, cells in fix_groups.items():
        x, y = mean_point(cells)
        near = (np.abs(centres[:, 0] - x) < NEAR * dbu) & (np.abs(centres[:, 1] - y) < NEAR * dbu)
        tally = {}
        for index in np.flatnonzero(near):
            if groups[index] not in ("clock", "other"):
                tally[groups[index]] = tally.get(groups[index], 0) + 1
        unit = max(sorted(tally), key=tally.get) if tally else "other"
        print(f"picture_units: fix group {group:6} {len(cells):3} cells at ({x / dbu:.0f}, {y / dbu:.0f}) um "
              f"among {unit}")
    for name, group, segments, length in sorted(new_wires, key=lambda wire: (-wire[3], wire[0])):
        print(f"picture_units: fix wire {name:28} {length:8.1f} um from {group}")
    print(f"picture_units: fix {len(new_wires)} new nets, {sum(wire[3] for wire in new_wires):.0f} um, "
          f"{len(tapped)} tapped nets, {len(moved)} moved loads, {len(read_registers)} registers read")

    points = [point for wire in new_wires for segment in wire[2] for point in segment]
    used = [inst for cells in fix_groups.values() for inst in cells]
    for inst in used + [inst for inst, old, new in moved] + read_registers:
        box = inst.getBBox()
        points.extend([(box.xMin(), box.yMin()), (box.xMax(), box.yMax())])
    step = 10 * dbu
    zoom = (math.floor((min(x for x, y in points) - MARGIN * dbu) / step) * step,
            math.floor((min(y for x, y in points) - MARGIN * dbu) / step) * step,
            math.ceil((max(x for x, y in points) + MARGIN * dbu) / step) * step,
            math.ceil((max(y for x, y in points) + MARGIN * dbu) / step) * step)

# SCALE

left, bottom, right, top = die.xMin(), die.yMin(), die.xMax(), die.yMax()
PAD = 10
ROW = 18
width = args.width

# A die taller than wide gets its legend in a column beside the panel, so that
# the panel keeps most of the picture's width.
tall = top - bottom > right - left
LEGEND_WIDTH = 270
if tall:
    scale = (width - 3 * PAD - LEGEND_WIDTH) / (right - left)   # pixels per database unit
else:
    room = width - 2 * PAD
    scale = min(room / (right - left), room / (top - bottom))
panel_height = math.ceil((top - bottom) * scale)
panel_width = math.ceil((right - left) * scale)

if tall:
    height = PAD + panel_height + PAD
else:
    legend_rows = 5 if args.clock else 4 if args.spares else 6 if args.fix else 3
    height = PAD + panel_height + PAD + legend_rows * ROW + PAD

# The zoomed panel of a fix goes under the die, as wide as the die's panel.
if args.fix:
    zoom_scale = min(panel_width / (zoom[2] - zoom[0]), panel_height / (zoom[3] - zoom[1]))
    zoom_width = math.ceil((zoom[2] - zoom[0]) * zoom_scale)
    zoom_height = math.ceil((zoom[3] - zoom[1]) * zoom_scale)
    zoom_top = PAD + panel_height + PAD
    height += zoom_height + PAD
if tall:
    height = max(height, PAD + 30 * ROW + PAD)    # rows of the legend column


def to_pixels(x, y):
    return PAD + (x - left) * scale, PAD + (top - y) * scale


def to_zoom(x, y):
    return PAD + (x - zoom[0]) * zoom_scale, zoom_top + (zoom[3] - y) * zoom_scale


def pixel_rect(box, grow=0.0, project=to_pixels):
    x1, y1 = project(box[0], box[3])
    x2, y2 = project(box[2], box[1])
    return QtCore.QRectF(x1 - grow, y1 - grow, x2 - x1 + 2 * grow, y2 - y1 + 2 * grow)


# CELL DENSITY

# Coverage is rasterized on a grid of SUB units a pixel, in picture
# coordinates with y downward.
SUB = 1000


# Where a pixel is wider than a micron, a 3 x 3 mean closes the gaps that fill
# cells leave between the rows, so that each unit shows as an area.
def smooth(cells, size=3):
    rows, columns = cells.shape
    padded = np.pad(cells, size // 2, mode="edge")
    return sum(padded[dy:dy + rows, dx:dx + columns] for dy in range(size) for dx in range(size)) / float(size * size)


to_canvas = kdb.ICplxTrans(scale * SUB, 0, True,
                           kdb.Vector(round((PAD - left * scale) * SUB), round((PAD + top * scale) * SUB)))
window = kdb.Box(left, bottom, right, top)
coverage = {}
regions = {}
for group in COLOURS:
    region = kdb.Region()
    for index, box in enumerate(boxes):
        if groups[index] == group:
            region.insert(kdb.Box(*box))
    if region.is_empty():
        continue
    regions[group] = region
    region = (region & kdb.Region(window)).transformed(to_canvas)
    cells = np.array(region.rasterize(kdb.Point(0, 0), kdb.Vector(SUB, SUB), width, height)) / (SUB * SUB)
    if scale * dbu < 1.0:
        cells = smooth(cells)
    coverage[group] = cells

# The zoomed panel is smoothed over about 7 um, since the gaps in the rows
# still show at a pixel a micron.
if args.fix:
    zoom_canvas = kdb.ICplxTrans(zoom_scale * SUB, 0, True,
                                 kdb.Vector(round((PAD - zoom[0] * zoom_scale) * SUB),
                                            round((zoom_top + zoom[3] * zoom_scale) * SUB)))
    for group, region in regions.items():
        region = (region & kdb.Region(kdb.Box(*zoom))).transformed(zoom_canvas)
        cells = np.array(region.rasterize(kdb.Point(PAD * SUB, zoom_top * SUB), kdb.Vector(SUB, SUB),
                                          zoom_width, zoom_height)) / (SUB * SUB)
        size = 2 * round(3.5 * dbu * zoom_scale) + 1
        coverage[group][zoom_top:zoom_top + zoom_height, PAD:PAD + zoom_width] += smooth(cells, size)

total = sum(coverage.values())
mixed = np.zeros((height, width, 3))
for group, cells in coverage.items():
    colour = [int(COLOURS[group][i:i + 2], 16) for i in (1, 3, 5)]
    mixed += cells[:, :, None] * np.array(colour, dtype=np.float64)
mixed /= np.maximum(total, 1e-9)[:, :, None]
alpha = np.clip(total / SOLID, 0.0, 1.0) * (FADE if faded else 1.0)
pixels = 255.0 * (1.0 - alpha[:, :, None]) + mixed * alpha[:, :, None]
pixels = np.rint(pixels).astype(np.uint8)

application = QtGui.QGuiApplication([])
image = QtGui.QImage()
image.loadFromData(b"P6\n%d %d\n255\n" % (width, height) + pixels.tobytes())
image = image.convertToFormat(QtGui.QImage.Format_RGB32)
painter = QtGui.QPainter(image)
painter.setRenderHint(QtGui.QPainter.Antialiasing)
painter.setRenderHint(QtGui.QPainter.TextAntialiasing)


def font(size, bold=False):
    chosen = QtGui.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def pen(colour, thickness=1.0):
    chosen = QtGui.QPen(QtGui.QColor(colour))
    chosen.setWidthF(thickness)
    return chosen


def text_width(text, size, bold=False):
    return QtGui.QFontMetrics(font(size, bold)).horizontalAdvance(text)


def write(text, x, y, size=12, bold=False, colour=TEXT):
    painter.setFont(font(size, bold))
    painter.setPen(pen(colour))
    painter.drawText(QtCore.QPointF(x, y), text)


def shown(colour):
    if not faded:
        return colour
    rgb = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - FADE * (255 - value)):02x}" for value in rgb)


def marker(kind, x, y):
    colour = QtGui.QColor(TREE_COLOURS.get(kind, TREE_COLOURS["root"]))
    if kind == "root":
        painter.setPen(QtCore.Qt.NoPen)
        painter.setBrush(QtGui.QBrush(colour))
        painter.drawRect(QtCore.QRectF(x - 2.5, y - 2.5, 5, 5))
    elif kind == "tap":
        painter.setPen(pen(TREE_COLOURS[kind], 1.6))
        painter.setBrush(QtGui.QBrush(QtGui.QColor("#ffffff")))
        painter.drawEllipse(QtCore.QPointF(x, y), 3.5, 3.5)
    elif kind == "pin":
        painter.setPen(pen(TREE_COLOURS["macro"], 1.4))
        painter.setBrush(QtGui.QBrush(QtGui.QColor("#ffffff")))
        painter.drawRect(QtCore.QRectF(x - 2.5, y - 2.5, 5, 5))
    elif kind == "port":
        painter.setPen(QtCore.Qt.NoPen)
        painter.setBrush(QtGui.QBrush(colour))
        painter.drawPolygon(QtGui.QPolygonF([QtCore.QPointF(x, y - 5), QtCore.QPointF(x + 5, y),
                                             QtCore.QPointF(x, y + 5), QtCore.QPointF(x - 5, y)]))
    else:
        radius = {"trunk": 2.0, "pad": 1.5, "macro": 2.0, "other": 1.8, "tree": 1.2, "leaf": 0.7}[kind]
        painter.setPen(QtCore.Qt.NoPen)
        painter.setBrush(QtGui.QBrush(colour))
        painter.drawEllipse(QtCore.QPointF(x, y), radius, radius)


def round_length(span):
    decade = 10 ** math.floor(math.log10(span))
    return max(step * decade for step in (1, 2, 5) if step * decade <= span)


def scale_bar(end, bar_y, length, pixels_per_unit):
    bar = length * dbu * pixels_per_unit
    x = end - bar
    painter.setPen(pen(TEXT, 1.5))
    painter.drawLine(QtCore.QLineF(x, bar_y, x + bar, bar_y))
    painter.drawLine(QtCore.QLineF(x, bar_y - 4, x, bar_y + 4))
    painter.drawLine(QtCore.QLineF(x + bar, bar_y - 4, x + bar, bar_y + 4))
    label = f"{length:g} um"
    write(label, x + bar / 2 - text_width(label, 12) / 2, bar_y - 6)


def translucent(colour, alpha):
    chosen = QtGui.QColor(colour)
    chosen.setAlpha(alpha)
    return chosen


def carded(text, x, y, size=11, bold=False, colour=TEXT):
    painter.setPen(QtCore.Qt.NoPen)
    painter.setBrush(QtGui.QBrush(translucent("#ffffff", 220)))
    painter.drawRect(QtCore.QRectF(x - 2, y - size, text_width(text, size, bold) + 4, size + 4))
    write(text, x, y, size, bold, colour)


panel = QtCore.QRectF(PAD, PAD, panel_width, panel_height)
painter.setClipRect(panel)

# MACROS

for name, box, _ in macros:
    painter.setPen(pen(MACRO_EDGE))
    painter.setBrush(QtGui.QBrush(QtGui.QColor(MACRO_FILL)))
    painter.drawRect(pixel_rect(box))

# CLOCK TREE

# The upper kinds are drawn last, so that they stay on top. A line from the
# tree builder's buffers to one that drives no other clock cell is drawn
# lighter, so that its upper levels stand out.
ORDER = ["leaf", "tree", "other", "pad", "trunk", "tap", "macro", "root"]
THICKNESS = {"tree": 0.9, "other": 1.2, "pad": 1.0, "trunk": 1.6, "tap": 1.6, "macro": 1.6, "root": 1.6}
LAST_LEVEL = "#9a9a9a"
drivers = {source for kind, source, point in links}
for kind in ORDER:
    painter.setBrush(QtCore.Qt.NoBrush)
    for last in (True, False):
        if kind == "tree" and last:
            painter.setPen(pen(LAST_LEVEL, 0.6))
        else:
            painter.setPen(pen(TREE_COLOURS["trunk" if kind == "tap" else kind], THICKNESS.get(kind, 1.0)))
        for line_kind, source, point in links:
            if line_kind == kind and (kind != "tree" or last == (point not in drivers)):
                painter.drawLine(QtCore.QLineF(*to_pixels(*source), *to_pixels(*point)))
    for name, stage_kind, point in stages:
        if stage_kind == kind:
            marker(kind, *to_pixels(*point))
    if kind == "macro":
        for point in clock_pins:
            marker("pin", *to_pixels(*point))

# The port's label goes inside the die beside its edge, on a card where the
# root buffers and trunks run under it.
if args.clock:
    x, y = to_pixels(*port_point)
    marker("port", x, y)
    clearance = {"south": port_point[1] - bottom, "north": top - port_point[1],
                 "west": port_point[0] - left, "east": right - port_point[0]}
    edge = min(clearance, key=clearance.get)
    extent = text_width("core_clk", 11, True)
    if edge == "south":
        write("core_clk", x + 8, min(y, PAD + panel_height - 4), 11, True)
    elif edge == "north":
        carded("core_clk", x + 8, max(y, PAD) + 16, 11, True)
    elif edge == "west":
        carded("core_clk", max(x, PAD) + 6, y - 10, 11, True)
    else:
        carded("core_clk", min(x, PAD + panel_width) - 6 - extent, y - 10, 11, True)

# MACRO LABELS

for name, box, _ in macros:
    x1, y1 = to_pixels(box[0], box[3])
    x2, y2 = to_pixels(box[2], box[1])
    label = pair_of_macro(name)
    size = max(9, min(15, int((y2 - y1) * 0.3)))
    if text_width(label, size, True) < x2 - x1 - 4 and y2 - y1 > size + 2:
        write(label, (x1 + x2 - text_width(label, size, True)) / 2, (y1 + y2) / 2 + size * 0.36, size, True)

# SPARE MARKERS

def reach_style():
    outline = pen(REACH, 1.0)
    outline.setDashPattern([4, 3])
    painter.setPen(outline)
    painter.setBrush(QtGui.QBrush(QtGui.QColor(0, 0, 0, 14)))


def spare_marker(x, y, colour, free_running):
    painter.setPen(pen(SPARE_EDGE, 1.2))
    painter.setBrush(QtGui.QBrush(QtGui.QColor(colour)))
    if free_running:
        painter.drawEllipse(QtCore.QPointF(x, y), 4.0, 4.0)
    else:
        painter.drawRect(QtCore.QRectF(x - 3.5, y - 3.5, 7, 7))


# The event_clk groups are few, so the area that they reach is outlined.
if args.spares:
    area = kdb.Region()
    for name, (x, y), colour, free_running, domain in spares:
        if domain == "event_clk":
            x, y = round(x), round(y)
            area.insert(kdb.Polygon([kdb.Point(x - reach, y), kdb.Point(x, y + reach),
                                     kdb.Point(x + reach, y), kdb.Point(x, y - reach)]))
    reach_style()
    for polygon in area.merged().each():
        painter.drawPolygon(QtGui.QPolygonF([QtCore.QPointF(*to_pixels(point.x, point.y))
                                             for point in polygon.each_point_hull()]))
    for name, (x, y), colour, free_running, domain in spares:
        spare_marker(*to_pixels(x, y), colour, free_running)

# METAL FIX

LONG = 100         # um, new wires that are labelled with their length
wire_groups = {name: group for name, group, segments, length in new_wires}


def fix_colour(group):
    return FIX_COLOURS[list(fix_groups).index(group)]


def rect_of(inst, project):
    box = inst.getBBox()
    return pixel_rect((box.xMin(), box.yMin(), box.xMax(), box.yMax()), 0.0, project)


def read_marker(x, y):
    painter.setPen(pen(READ_EDGE, 0.8))
    painter.setBrush(QtGui.QBrush(translucent(READ_FILL, 160)))
    painter.drawEllipse(QtCore.QPointF(x, y), 3.0, 3.0)


def tapped_marker(x, y, radius):
    painter.setPen(QtCore.Qt.NoPen)
    painter.setBrush(QtGui.QBrush(QtGui.QColor(TAPPED)))
    painter.drawEllipse(QtCore.QPointF(x, y), radius, radius)


def unused_marker(x, y):
    painter.setPen(pen(UNUSED, 1.0))
    painter.setBrush(QtGui.QBrush(QtGui.QColor("#ffffff")))
    painter.drawRect(QtCore.QRectF(x - 2.5, y - 2.5, 5, 5))


def load_marker(x, y, colour):
    painter.setPen(pen(colour, 1.8))
    painter.setBrush(QtGui.QBrush(QtGui.QColor("#ffffff")))
    painter.drawPolygon(QtGui.QPolygonF([QtCore.QPointF(x, y - 5), QtCore.QPointF(x + 5, y),
                                         QtCore.QPointF(x, y + 5), QtCore.QPointF(x - 5, y)]))


def zoom_style():
    outline = pen(TEXT, 1.0)
    outline.setDashPattern([4, 3])
    painter.setPen(outline)
    painter.setBrush(QtCore.Qt.NoBrush)


# The die shows each used group as one marker, the zoomed panel its cells.
def draw_fix(project, detailed):
    for inst in read_registers:
        if detailed:
            painter.setPen(pen(READ_EDGE, 0.8))
            painter.setBrush(QtGui.QBrush(translucent(READ_FILL, 120)))
            painter.drawRect(rect_of(inst, project))
        else:
            read_marker(*project(*centre(inst.getBBox())))

    painter.setPen(pen(TAPPED, 0.7 if detailed else 0.5))
    for net, segments in tapped.values():
        for start, end in segments:
            painter.drawLine(QtCore.QLineF(*project(*start), *project(*end)))
    for net, segments in tapped.values():
        for iterm in net.getITerms():
            tapped_marker(*project(*centre(iterm.getBBox())), 1.6 if detailed else 1.0)

    for name, group, segments, length in new_wires:
        painter.setPen(pen(fix_colour(group), 2.0 if detailed else 1.4))
        for start, end in segments:
            painter.drawLine(QtCore.QLineF(*project(*start), *project(*end)))

    for group, cells in sorted(spare_groups.items()):
        if group not in fix_groups:
            unused_marker(*project(*mean_point(cells)))
    for group, cells in fix_groups.items():
        if detailed:
            bounds = rect_of(cells[0], project)
            for inst in cells[1:]:
                bounds = bounds.united(rect_of(inst, project))
            painter.setPen(pen(fix_colour(group), 1.2))
            painter.setBrush(QtGui.QBrush(translucent(fix_colour(group), 50)))
            painter.drawRect(bounds.adjusted(-4, -4, 4, 4))
            painter.setPen(pen(SPARE_EDGE, 0.6))
            painter.setBrush(QtGui.QBrush(QtGui.QColor(fix_colour(group))))
            for inst in cells:
                painter.drawRect(rect_of(inst, project))
        else:
            spare_marker(*project(*mean_point(cells)), fix_colour(group), False)

    for inst, old, new in moved:
        load_marker(*project(*centre(inst.getBBox())), fix_colour(wire_groups[new]))


if args.fix:
    draw_fix(to_pixels, False)
    zoom_style()
    painter.drawRect(pixel_rect(zoom))

painter.setClipping(False)
painter.setBrush(QtCore.Qt.NoBrush)
painter.setPen(pen("#606060"))
painter.drawRect(panel)

# ZOOMED FIX

# Each label takes the first of its places that stays inside the panel and
# clear of the new wires, the used cells and the labels placed before it.
if args.fix:
    zoom_panel = QtCore.QRectF(PAD, zoom_top, zoom_width, zoom_height)
    painter.setClipRect(zoom_panel)
    for name, box, _ in macros:
        painter.setPen(pen(MACRO_EDGE))
        painter.setBrush(QtGui.QBrush(QtGui.QColor(MACRO_FILL)))
        painter.drawRect(pixel_rect(box, 0.0, to_zoom))
    draw_fix(to_zoom, True)

    taken = []     # (left, top, right, bottom) in pixels
    for name, group, segments, length in new_wires:
        for start, end in segments:
            (x1, y1), (x2, y2) = to_zoom(*start), to_zoom(*end)
            taken.append((min(x1, x2) - 1, min(y1, y2) - 1, max(x1, x2) + 1, max(y1, y2) + 1))
    for inst in used:
        x1, y1 = to_zoom(inst.getBBox().xMin(), inst.getBBox().yMax())
        x2, y2 = to_zoom(inst.getBBox().xMax(), inst.getBBox().yMin())
        taken.append((x1 - 1, y1 - 1, x2 + 1, y2 + 1))
    for inst, old, new in moved:
        x, y = to_zoom(*centre(inst.getBBox()))
        taken.append((x - 6, y - 6, x + 6, y + 6))

    def place(label, size, bold, colour, places):
        extent = text_width(label, size, bold)
        for x, y in places:
            card = (x - 2, y - size, x + extent + 2, y + 4)
            inside = (card[0] > PAD and card[2] < PAD + zoom_width
                      and card[1] > zoom_top and card[3] < zoom_top + zoom_height)
            crossed = any(card[0] < other[2] and other[0] < card[2] and card[1] < other[3] and other[1] < card[3]
                          for other in taken)
            if inside and not crossed:
                break
        else:
            x, y = places[0]
        taken.append((x - 2, y - size, x + extent + 2, y + 4))
        carded(label, x, y, size, bold, colour)

    caption = (f"x {zoom[0] / dbu:,.0f} to {zoom[2] / dbu:,.0f} um, "
               f"y {zoom[1] / dbu:,.0f} to {zoom[3] / dbu:,.0f} um")
    place(caption, 11, False, TEXT, [(PAD + 6, zoom_top + 16)])

    length = round_length((zoom[2] - zoom[0]) / dbu / 6)
    bar = length * dbu * zoom_scale
    end = PAD + zoom_width - 10
    bar_y = zoom_top + zoom_height - 12
    painter.setPen(QtCore.Qt.NoPen)
    painter.setBrush(QtGui.QBrush(translucent("#ffffff", 220)))
    painter.drawRect(QtCore.QRectF(end - bar - 6, bar_y - 22, bar + 12, 30))
    scale_bar(end, bar_y, length, zoom_scale)
    taken.append((end - bar - 6, bar_y - 22, end + 6, bar_y + 8))

    for group, cells in fix_groups.items():
        corners = [to_zoom(*corner) for inst in cells
                   for corner in ((inst.getBBox().xMin(), inst.getBBox().yMin()),
                                  (inst.getBBox().xMax(), inst.getBBox().yMax()))]
        left_edge, right_edge = min(x for x, y in corners), max(x for x, y in corners)
        top_edge, bottom_edge = min(y for x, y in corners), max(y for x, y in corners)
        label = f"{group}: {len(cells)} cells"
        if group in FIX_LABELS:
            label = f"{group}: {FIX_LABELS[group]}, {len(cells)} cells"
        extent = text_width(label, 11, True)
        middle = (top_edge + bottom_edge) / 2 + 4
        place(label, 11, True, fix_colour(group),
              [(right_edge + 8, middle), (left_edge, top_edge - 6), (right_edge - extent, top_edge - 6),
               (left_edge, bottom_edge + 17), (right_edge - extent, bottom_edge + 17),
               (left_edge - 8 - extent, middle)])

    for inst, old, new in moved:
        x, y = to_zoom(*centre(inst.getBBox()))
        extent = text_width(inst.getName(), 10)
        place(inst.getName(), 10, False, TEXT,
              [(x + 8, y + 4), (x - extent / 2, y + 18), (x - 8 - extent, y + 4), (x - extent / 2, y - 9),
               (x + 4, y + 18), (x - 4 - extent, y + 18), (x + 4, y - 9), (x - 4 - extent, y - 9)])

    for name, group, segments, length in new_wires:
        if length < LONG:
            continue
        (x1, y1), (x2, y2) = max(segments, key=lambda segment: wire_length([segment]))
        label = f"{name} {length:.0f} um"
        extent = text_width(label, 10)
        places = []
        for fraction in (0.5, 0.3, 0.7):
            x, y = to_zoom(x1 + (x2 - x1) * fraction, y1 + (y2 - y1) * fraction)
            if y1 == y2:
                places.extend([(x - extent / 2, y - 6), (x - extent / 2, y + 16)])
            else:
                places.extend([(x + 6, y + 4), (x - 6 - extent, y + 4)])
        place(label, 10, False, fix_colour(group), places)

    painter.setClipping(False)
    painter.setBrush(QtCore.Qt.NoBrush)
    painter.setPen(pen("#606060"))
    painter.drawRect(zoom_panel)

# LEGEND

y = PAD + panel_height + PAD
if args.fix:
    y += zoom_height + PAD
if tall:
    y = PAD


def swatch(x, row, colour, outline=None):
    painter.setPen(pen(outline) if outline else QtCore.Qt.NoPen)
    painter.setBrush(QtGui.QBrush(QtGui.QColor(colour if colour == MACRO_FILL else shown(colour))))
    painter.drawRect(QtCore.QRectF(x, y + row * ROW + 3, 16, 10))


entries = [
    [("broadband", COLOURS["broadband"], None), ("control, input, resets", COLOURS["control"], None),
     ("records, FIFO, output", COLOURS["records"], None)],
    [("clock tree", COLOURS["clock"], None), ("repair, hold, tie, spare", COLOURS["other"], None),
     ("SRAM macro", MACRO_FILL, MACRO_EDGE)],
]

if args.clock:
    upper = sum(1 for name, kind, point in stages if kind == "tree" and point in drivers)
    clock_entries = [
        ("root", f"core_clk, root buffers, unit gates ({tally.get('root', 0)})"),
        ("trunk", f"trunk buffers ({tally.get('trunk', 0)})"),
        ("tap", f"tap buffers ({tally.get('tap', 0)})"),
        ("pad", f"pad buffers ({tally.get('pad', 0)})"),
        ("macro", f"macro branches to A_CLK ({tally.get('macro', 0)})"),
    ]
    if "tree" in tally:
        clock_entries.append(("tree", f"tree builder, {tally['tree']} buffers, {upper} drive others"))
    if "leaf" in tally:
        clock_entries.append(("leaf", f"tree builder below the taps, dots only ({tally['leaf']})"))
    if "other" in tally:
        clock_entries.append(("other", f"other clock buffers ({tally['other']})"))


# Beside a tall die every entry takes its own rows, wrapped to the column.
def wrapped(label, room):
    lines = [""]
    for word in label.split():
        trial = f"{lines[-1]} {word}".strip()
        if lines[-1] and text_width(trial, 12) > room:
            lines.append(word)
        else:
            lines[-1] = trial
    return lines


def legend_line(x, label, indent):
    global y
    for line in wrapped(label, LEGEND_WIDTH - indent):
        write(line, x + indent, y + 12)
        y += ROW


if tall:
    x = PAD + panel_width + 2 * PAD
    for column, label in ((70, "filter"), (126, "detector")):
        write(label, x + column + 8 - text_width(label, 12) / 2, y + 12)
    y += ROW
    for band in bands:
        write(f"band {band}", x, y + 12)
        swatch(x + 70, 0, COLOURS[f"band{band} filter"])
        swatch(x + 126, 0, COLOURS[f"band{band} detector"])
        y += ROW
    y += ROW // 2

    for label, colour, outline in entries[0] + entries[1]:
        swatch(x, 0, colour, outline)
        legend_line(x, label, 22)
    y += ROW // 2

    if args.clock:
        for kind, label in clock_entries:
            middle = y + 8
            if kind not in ("leaf", "root"):
                painter.setPen(pen(TREE_COLOURS["trunk" if kind == "tap" else kind], THICKNESS[kind]))
                painter.drawLine(QtCore.QLineF(x, middle, x + 18, middle))
            marker(kind, x + 9, middle)
            legend_line(x, label, 26)

    if args.spares:
        spare_marker(x + 4, y + 8, COLOURS["band0 filter"], False)
        spare_marker(x + 16, y + 8, COLOURS["records"], True)
        legend_line(x, f"spare group ({len(spares)}), in the colour of its clock branch's unit, "
                       "round on a free-running branch", 28)
        reach_style()
        painter.drawRect(QtCore.QRectF(x, y + 3, 16, 10))
        legend_line(x, f"within {reach / dbu:g} um of an event_clk group", 22)

    if args.fix:
        for group in fix_groups:
            spare_marker(x + 4, y + 8, fix_colour(group), False)
            legend_line(x, f"{group} {FIX_LABELS.get(group, 'spare group')}", 14)
        unused_marker(x + 4, y + 8)
        legend_line(x, f"unused spare group ({sum(1 for group in spare_groups if group not in fix_groups)})", 14)
        for index, group in enumerate(fix_groups):
            painter.setPen(pen(fix_colour(group), 2.0))
            painter.drawLine(QtCore.QLineF(x + 8 * index, y + 8, x + 8 * index + 8, y + 8))
        legend_line(x, f"{NEW_NETS} nets in the colour of their driving group ({len(new_wires)} nets, "
                       f"{sum(wire[3] for wire in new_wires):,.0f} um)", 8 * len(fix_groups) + 6)
        painter.setPen(pen(TAPPED, 0.7))
        painter.drawLine(QtCore.QLineF(x, y + 8, x + 18, y + 8))
        tapped_marker(x, y + 8, 1.6)
        tapped_marker(x + 18, y + 8, 1.6)
        legend_line(x, f"existing net tapped, with its pins ({len(tapped)})", 26)
        load_marker(x + 6, y + 8, fix_colour(wire_groups[moved[0][2]]) if moved else TEXT)
        legend_line(x, f"moved load ({len(moved)})", 16)
        read_marker(x + 6, y + 8)
        legend_line(x, f"register read by the fix ({len(read_registers)})", 16)
        zoom_style()
        painter.drawRect(QtCore.QRectF(x, y + 3, 16, 10))
        legend_line(x, "area of the zoomed panel", 22)
else:
    column = 64
    x = PAD
    write("filter", x, y + ROW + 12)
    write("detector", x, y + 2 * ROW + 12)
    for band in bands:
        x = PAD + column + band * 56
        write(f"band {band}", x, y + 12)
        swatch(x + 10, 1, COLOURS[f"band{band} filter"])
        swatch(x + 10, 2, COLOURS[f"band{band} detector"])

    x = PAD + column + len(bands) * 56 + 16
    for entry in entries:
        for row, (label, colour, outline) in enumerate(entry):
            swatch(x, row, colour, outline)
            write(label, x + 22, y + row * ROW + 12)
        x += max(text_width(label, 12) for label, colour, outline in entry) + 22 + 20

    if args.clock:
        split = (len(clock_entries) + 1) // 2
        for row, entries_in_row in ((3, clock_entries[:split]), (4, clock_entries[split:])):
            x = PAD
            for kind, label in entries_in_row:
                middle = y + row * ROW + 8
                if kind not in ("leaf", "root"):
                    painter.setPen(pen(TREE_COLOURS["trunk" if kind == "tap" else kind], THICKNESS[kind]))
                    painter.drawLine(QtCore.QLineF(x, middle, x + 18, middle))
                marker(kind, x + 9, middle)
                write(label, x + 26, y + row * ROW + 12)
                x += text_width(label, 12) + 26 + 24

    if args.spares:
        middle = y + 3 * ROW + 8
        x = PAD + 4
        spare_marker(x, middle, COLOURS["band0 filter"], False)
        spare_marker(x + 12, middle, COLOURS["records"], True)
        label = (f"spare group ({len(spares)}), in the colour of its clock branch's unit, "
                 "round on a free-running branch")
        write(label, x + 24, y + 3 * ROW + 12)
        x += 24 + text_width(label, 12) + 24
        reach_style()
        painter.drawRect(QtCore.QRectF(x, y + 3 * ROW + 3, 16, 10))
        write(f"within {reach / dbu:g} um of an event_clk group", x + 22, y + 3 * ROW + 12)

    if args.fix:
        x = PAD
        middle = y + 3 * ROW + 8
        for group in fix_groups:
            spare_marker(x + 4, middle, fix_colour(group), False)
            label = f"{group} {FIX_LABELS.get(group, 'spare group')}"
            write(label, x + 14, y + 3 * ROW + 12)
            x += 14 + text_width(label, 12) + 22
        unused = sum(1 for group in spare_groups if group not in fix_groups)
        unused_marker(x + 4, middle)
        write(f"unused spare group ({unused})", x + 14, y + 3 * ROW + 12)

        x = PAD
        middle = y + 4 * ROW + 8
        for index, group in enumerate(fix_groups):
            painter.setPen(pen(fix_colour(group), 2.0))
            painter.drawLine(QtCore.QLineF(x + 8 * index, middle, x + 8 * index + 8, middle))
        x += 8 * len(fix_groups) + 6
        label = (f"{NEW_NETS} nets in the colour of their driving group ({len(new_wires)} nets, "
                 f"{sum(wire[3] for wire in new_wires):,.0f} um)")
        write(label, x, y + 4 * ROW + 12)
        x += text_width(label, 12) + 22
        painter.setPen(pen(TAPPED, 0.7))
        painter.drawLine(QtCore.QLineF(x, middle, x + 18, middle))
        tapped_marker(x, middle, 1.6)
        tapped_marker(x + 18, middle, 1.6)
        write(f"existing net tapped, with its pins ({len(tapped)})", x + 26, y + 4 * ROW + 12)

        x = PAD
        middle = y + 5 * ROW + 8
        load_marker(x + 6, middle, fix_colour(wire_groups[moved[0][2]]) if moved else TEXT)
        label = f"moved load ({len(moved)})"
        write(label, x + 16, y + 5 * ROW + 12)
        x += 16 + text_width(label, 12) + 22
        read_marker(x + 6, middle)
        label = f"register read by the fix ({len(read_registers)})"
        write(label, x + 16, y + 5 * ROW + 12)
        x += 16 + text_width(label, 12) + 22
        zoom_style()
        painter.drawRect(QtCore.QRectF(x, y + 5 * ROW + 3, 16, 10))
        write("area of the zoomed panel", x + 22, y + 5 * ROW + 12)

# SCALE BAR

# With the spares the bar is as long as a group's reach.
length = round_length((right - left) / dbu / 6)
if args.spares:
    length = reach / dbu
if tall:
    y += ROW
    scale_bar(x + length * dbu * scale, y + 14, length, scale)
    if y + 24 > height:
        sys.exit(f"picture_units: the legend needs {y + 24:.0f} px and the picture is {height} px high")
else:
    scale_bar(width - PAD, y + 2 * ROW + 8, length, scale)

painter.end()
if not image.save(args.picture, "PNG"):
    sys.exit(f"picture_units: cannot write {args.picture}")
print(f"picture_units: {args.picture}, {width} x {height} px")
