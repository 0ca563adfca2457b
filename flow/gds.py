import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def=... -rd gds=... -rd platform=... -rd sram=...
# KLayout hands the -rd values over as globals; "def" is a Python keyword.
def_file = globals()["def"]
gds_file = globals()["gds"]

# LAYER MAP AND VIEWS

# The LEF files are named here in full, because the technology file would look
# for them beside the DEF and drop every via that it then misses.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/{sram}.lef",
]

# ROUTED DEF

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS

# Each cell that the DEF placed holds only its LEF abstract until the kit's GDS
# replaces it. Vias keep the shapes that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for source in (f"{platform}/gds/sg13g2_stdcell.gds", f"{platform}/gds/{sram}.gds"):
    layout.read(source)

# PIN SHAPES

# The map puts port shapes on the drawing and on the pin datatype. A port that
# reached only the drawing datatype is copied to the pin datatype, so that the
# chip's router and LVS see it.
pin_datatype = 2
label_datatype = 25
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    labels = layout.find_layer(info.layer, label_datatype)
    if info.datatype != 0 or labels is None or top.shapes(labels).is_empty():
        continue
    pin_layer = layout.layer(info.layer, pin_datatype)
    if not top.shapes(pin_layer).is_empty():
        continue
    points = pya.Region([pya.Box(t.text.x - 1, t.text.y - 1, t.text.x + 1, t.text.y + 1)
                         for t in top.shapes(labels).each() if t.is_text()])
    pins = pya.Region(top.shapes(index)).interacting(points)
    top.shapes(pin_layer).insert(pins)
    copied += pins.count()

# TOP CELL ALONE

# Copying the tree leaves out the kit's cells that the design does not use.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# CHECKS

empty = [c.name for c in result.each_cell()
         if c.is_empty() and not c.name.startswith("RM_IHPSG13_1P_BITKIT")]
layers = {}
for index in result.layer_indexes():
    info = result.get_info(index)
    count = result_top.shapes(index).size()
    if count:
        layers[f"{info.layer}/{info.datatype}"] = count
print(f"gds: top cell {result_top.name}, {result.cells()} cells, {copied} pin shapes copied")
print("gds: top-level shapes by layer/datatype: " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))

# TopMetal2 (134) belongs to the chip.
if any(key.startswith("134/") for key in layers):
    print("gds: TopMetal2 shapes in the block")
    sys.exit(1)
if empty:
    print(f"gds: cells without layout: {' '.join(empty[:20])}")
    sys.exit(1)

result.write(gds_file)
print(f"gds: wrote {gds_file}")
