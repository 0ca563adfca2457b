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
from openroad import Design, Tech

# Run as: openroad -python -no_splash -exit flow/picture_units.py LAYOUT.def PICTURE.png [--clock | --spares]
parser = argparse.ArgumentParser(prog="picture_units.py")
parser.add_argument("layout", help="placed or routed DEF")
parser.add_argument("picture", help="PNG to write")
overlay = parser.add_mutually_exclusive_group()
overlay.add_argument("--clock", action="store_true", help="draw the upper levels of the core clock tree over faded units")
overlay.add_argument("--spares", action="store_true", help="mark the spare groups over faded units")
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
FADE = 0.3         # strength of the unit colours under the clock tree or the spares
faded = args.clock or args.spares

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

# SCALE

left, bottom, right, top = die.xMin(), die.yMin(), die.xMax(), die.yMax()
PAD = 10
room = args.width - 2 * PAD
scale = min(room / (right - left), room / (top - bottom))   # pixels per database unit
panel_height = math.ceil((top - bottom) * scale)
panel_width = math.ceil((right - left) * scale)

legend_rows = 5 if args.clock else 4 if args.spares else 3
ROW = 18
width = args.width
height = PAD + panel_height + PAD + legend_rows * ROW + PAD


def to_pixels(x, y):
    return PAD + (x - left) * scale, PAD + (top - y) * scale


def pixel_rect(box, grow=0.0):
    x1, y1 = to_pixels(box[0], box[3])
    x2, y2 = to_pixels(box[2], box[1])
    return QtCore.QRectF(x1 - grow, y1 - grow, x2 - x1 + 2 * grow, y2 - y1 + 2 * grow)


# CELL DENSITY

# Coverage is rasterized on a grid of SUB units a pixel, in picture
# coordinates with y downward.
SUB = 1000


# Where a pixel is wider than a micron, a 3 x 3 mean closes the gaps that fill
# cells leave between the rows, so that each unit shows as an area.
def smooth(cells):
    padded = np.pad(cells, 1, mode="edge")
    return sum(padded[dy:dy + height, dx:dx + width] for dy in range(3) for dx in range(3)) / 9.0


to_canvas = kdb.ICplxTrans(scale * SUB, 0, True,
                           kdb.Vector(round((PAD - left * scale) * SUB), round((PAD + top * scale) * SUB)))
window = kdb.Box(left, bottom, right, top)
coverage = {}
for group in COLOURS:
    region = kdb.Region()
    for index, box in enumerate(boxes):
        if groups[index] == group:
            region.insert(kdb.Box(*box))
    if region.is_empty():
        continue
    region = (region & kdb.Region(window)).transformed(to_canvas)
    cells = np.array(region.rasterize(kdb.Point(0, 0), kdb.Vector(SUB, SUB), width, height)) / (SUB * SUB)
    if scale * dbu < 1.0:
        cells = smooth(cells)
    coverage[group] = cells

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
if args.clock:
    x, y = to_pixels(*port_point)
    marker("port", x, y)
    write("core_clk", x + 8, min(y, PAD + panel_height - 4), 11, True)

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

painter.setClipping(False)
painter.setBrush(QtCore.Qt.NoBrush)
painter.setPen(pen("#606060"))
painter.drawRect(panel)

# LEGEND

y = PAD + panel_height + PAD


def swatch(x, row, colour, outline=None):
    painter.setPen(pen(outline) if outline else QtCore.Qt.NoPen)
    painter.setBrush(QtGui.QBrush(QtGui.QColor(colour if colour == MACRO_FILL else shown(colour))))
    painter.drawRect(QtCore.QRectF(x, y + row * ROW + 3, 16, 10))


column = 64
x = PAD
write("filter", x, y + ROW + 12)
write("detector", x, y + 2 * ROW + 12)
for band in bands:
    x = PAD + column + band * 56
    write(f"band {band}", x, y + 12)
    swatch(x + 10, 1, COLOURS[f"band{band} filter"])
    swatch(x + 10, 2, COLOURS[f"band{band} detector"])

entries = [
    [("broadband", COLOURS["broadband"], None), ("control, input, resets", COLOURS["control"], None),
     ("records, FIFO, output", COLOURS["records"], None)],
    [("clock tree", COLOURS["clock"], None), ("repair, hold, tie, spare", COLOURS["other"], None),
     ("SRAM macro", MACRO_FILL, MACRO_EDGE)],
]
x = PAD + column + len(bands) * 56 + 16
for entry in entries:
    for row, (label, colour, outline) in enumerate(entry):
        swatch(x, row, colour, outline)
        write(label, x + 22, y + row * ROW + 12)
    x += max(text_width(label, 12) for label, colour, outline in entry) + 22 + 20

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

# SCALE BAR

# With the spares the bar is as long as a group's reach.
span = (right - left) / dbu / 6
decade = 10 ** math.floor(math.log10(span))
length = max(step * decade for step in (1, 2, 5) if step * decade <= span)
if args.spares:
    length = reach / dbu
bar = length * dbu * scale
x = width - PAD - bar
bar_y = y + 2 * ROW + 8
painter.setPen(pen(TEXT, 1.5))
painter.drawLine(QtCore.QLineF(x, bar_y, x + bar, bar_y))
painter.drawLine(QtCore.QLineF(x, bar_y - 4, x, bar_y + 4))
painter.drawLine(QtCore.QLineF(x + bar, bar_y - 4, x + bar, bar_y + 4))
label = f"{length:g} um"
write(label, x + bar / 2 - text_width(label, 12) / 2, bar_y - 6)

painter.end()
if not image.save(args.picture, "PNG"):
    sys.exit(f"picture_units: cannot write {args.picture}")
print(f"picture_units: {args.picture}, {width} x {height} px")
