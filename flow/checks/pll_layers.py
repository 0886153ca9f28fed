import argparse
import re
import sys

import klayout.db as kdb

# GDS layers of the platform's layer map, M1 to M6 and the cuts between them
LOW_LAYERS = {
    "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0),
}

# Pin access at the PLL's edge stays within this distance of it.
EDGE_MARGIN = 0.35  # um


def fail(message):
    print(f"PLL LAYERS FAIL: {message}")
    sys.exit(1)


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"MACRO {re.escape(macro)}\b(.*?)END {re.escape(macro)}\b", text, re.S)
    if not match:
        fail(f"no macro {macro} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"macro {macro} has no SIZE")
    supply_rects = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None:
                supply_rects.append((layer, [float(value) for value in words[1:5]]))
    return float(size.group(1)), float(size.group(2)), supply_rects


def read_def(path, instance):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    match = re.search(rf"-\s+{re.escape(instance)}\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not match:
        fail(f"no placed instance {instance} in {path}")
    scale = float(units.group(1))
    return float(match.group(1)) / scale, float(match.group(2)) / scale, match.group(3)


def placed_box(x, y, width, height, orientation, rect):
    x0, y0, x1, y1 = rect
    if orientation in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orientation in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orientation in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    elif orientation in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail(f"orientation {orientation} is not handled")
    return kdb.DBox(x + box[0], y + box[1], x + box[2], y + box[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="mlse_top")
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--macro", default="mlse_pll")
    args = parser.parse_args()

    width, height, supply_rects = read_lef(args.lef, args.macro)
    x, y, orientation = read_def(args.def_file, args.instance)
    outline = placed_box(x, y, width, height, orientation, (0, 0, width, height))

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    inner = kdb.Region(outline.enlarged(-EDGE_MARGIN, -EDGE_MARGIN).to_itype(dbu))

    found = 0
    for name, (number, datatype) in LOW_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = kdb.Region(top.begin_shapes_rec(index)) & inner
        allowed = kdb.Region()
        for layer, rect in supply_rects:
            if layer == name:
                allowed.insert(placed_box(x, y, width, height, orientation, rect).to_itype(dbu))
        shapes -= allowed
        count = shapes.count()
        if count:
            first = shapes.bbox().to_dtype(dbu)
            print(f"{name}: {count} shapes over the PLL, within {first}")
            found += count
    if found:
        fail(f"{found} shapes below M7 over {args.instance} at {outline}")
    print(f"PLL LAYERS PASS: no shape below M7 over {args.instance} at {outline}, supply pins aside")


if __name__ == "__main__":
    main()
