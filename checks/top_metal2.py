#!/usr/bin/env python3

import argparse
import re
import sys

LAYER = "TopMetal2"
GDS_LAYER = 134                  # every datatype: drawing, pin, fill, label
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS",
                "STYLES", "SLOTS", "COMPONENTMASKSHIFT"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}


def fail(message):
    print(f"FAIL top-metal2: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def lef_vias_on_layer(lef_path):
    vias = set()
    current = None
    for line in read_lines(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            current = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == current:
            current = None
        elif current and len(words) >= 2 and words[0] == "LAYER" and words[1] == LAYER:
            vias.add(current)
    return vias


# Counts each DEF statement that draws on the layer, by section. A statement runs
# to its ';', and a layer is named either directly or through a via.
def def_shapes(def_path, tech_vias):
    lines = read_lines(def_path)
    vias = set(tech_vias)
    found = {}
    section = None
    statement = []
    via_name = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in DEF_SECTIONS:
                section = words[0]
            elif words[0] == "END" and len(words) >= 2 and words[1] == "DESIGN":
                return found
            elif words[0] not in DEF_STATEMENTS:
                fail(f"unparsed line {number} of {def_path}: {line.strip()}")
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if section == "VIAS" and words[0] == "-":
            via_name = words[1]
        if not statement[-1].endswith(";"):
            continue
        if section == "VIAS":
            if LAYER in statement and via_name:
                vias.add(via_name)
        elif LAYER in statement or vias.intersection(statement):
            found[section] = found.get(section, 0) + 1
        statement = []
    fail(f"{def_path} ends without END DESIGN")


def gds_shapes(gds_path):
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no klayout module: {error}")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    if layout.top_cells() == []:
        fail(f"{gds_path} holds no cell")
    tops = layout.top_cells()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != GDS_LAYER:
            continue
        count = 0
        for top in tops:
            shapes = layout.begin_shapes(top, index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        if count:
            found[f"{info.layer}/{info.datatype}"] = count
    return " ".join(top.name for top in tops[:3]), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    in_def = def_shapes(args.def_path, lef_vias_on_layer(args.tech_lef))
    top, in_gds = gds_shapes(args.gds)
    def_count = sum(in_def.values())
    gds_count = sum(in_gds.values())
    detail = f"DEF {def_count} statements, GDS {gds_count} shapes on layer {GDS_LAYER}"
    if def_count or gds_count:
        where = ", ".join([f"{name} {count}" for name, count in in_def.items()] +
                          [f"{layer} {count}" for layer, count in in_gds.items()])
        print(f"FAIL top-metal2: {detail} ({where}) in {args.def_path} and {args.gds} ({top})")
        sys.exit(1)
    print(f"PASS top-metal2: nothing on {LAYER}, {detail}, in {args.def_path} and {args.gds} ({top})")


if __name__ == "__main__":
    main()
