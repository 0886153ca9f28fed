import math
import os
import sys

import odb

# SETTINGS
# The script runs in OpenROAD's Python (openroad -python -exit flow/bump_sources.py), and DATABASE and
# OUTPUT may be set in the environment.
DATABASE = os.environ.get("DATABASE", "build/top/pdn.odb")
OUTPUT = os.environ.get("OUTPUT", "signoff/mlse_top.power.toml")
BUMP_PITCH = 30.0  # um, between bumps of one rail in x and in y
PAD = 12.0  # um, side of a bump's pad
PAD_CLEARANCE = 3.0  # um, least space between pads of different rails
LAYER = "M9"
PARTITION = "mlse_dim"


def boxes(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"error: no net {net_name} in {DATABASE}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                found.append(box)
    return found


def strap_columns(straps):
    columns = {}
    for box in straps:
        columns.setdefault((box.xMin() + box.xMax()) // 2, box)
    return sorted(columns.items())


def anchored_columns(straps, lines):
    """Columns one bump pitch apart, counted from the straps either side of each centre line."""
    columns = strap_columns(straps)
    centres = [centre for centre, box in columns]
    pitch = BUMP_PITCH * dbu
    west = {max(centre for centre in centres if centre <= line) for line in lines}
    east = {min(centre for centre in centres if centre >= line) for line in lines}
    anchors = sorted(west | east)

    # Lattice of each anchor
    # Each anchor's lattice reaches halfway to the next anchor, where the two lattices meet.
    chosen = set()
    for index, anchor in enumerate(anchors):
        low = (anchors[index - 1] + anchor) / 2 if index > 0 else -math.inf
        high = (anchor + anchors[index + 1]) / 2 if index + 1 < len(anchors) else math.inf
        for centre in centres:
            steps = round((centre - anchor) / pitch)
            if low <= centre <= high and abs(centre - anchor - steps * pitch) <= 1:
                chosen.add(centre)

    # Gaps where lattices meet
    # Two lattices out of step leave a gap of one and a half pitches, so a column goes in on the
    # farthest strap within one pitch, which makes one step half a pitch.
    picked = sorted(chosen)
    filled = [picked[0]]
    for centre in picked[1:]:
        while centre - filled[-1] > pitch + 1:
            filled.append(max(other for other in centres if other - filled[-1] <= pitch + 1))
        filled.append(centre)
    boxes = dict(columns)
    return [(centre, boxes[centre]) for centre in filled]


def clearance(first, second):
    """Edge-to-edge distance between two square pads, negative where they overlap."""
    gap_x = abs(first[0] - second[0]) - PAD * dbu
    gap_y = abs(first[1] - second[1]) - PAD * dbu
    if gap_x < 0 and gap_y < 0:
        return max(gap_x, gap_y)
    return math.hypot(max(gap_x, 0), max(gap_y, 0))


def rows(low, high, offset):
    count = int((high - low) // (BUMP_PITCH * dbu)) + 1
    first = low + (high - low - (count - 1) * BUMP_PITCH * dbu) / 2 + offset
    return [first + index * BUMP_PITCH * dbu for index in range(count) if first + index * BUMP_PITCH * dbu <= high]


def inside(point, straps):
    x, y = point
    return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in straps)


database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# PARTITION CENTRE LINES
# The partitions draw their current along their vertical centre lines, so each rail has a bump column
# on its nearest strap on either side of each line. A column on one side only can leave a rail's
# nearest column 7 um from a line.
lines = sorted({(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in block.getInsts()
                if inst.getMaster().getName() == PARTITION})
if not lines:
    sys.exit(f"error: no instances of {PARTITION} in {DATABASE}")

# VDD AND VSS
# Each rail's bump columns stand one bump pitch apart outward from its anchors. The rows of the two
# rails are offset by half a pitch, so that VDD and VSS pads alternate along y.
points = {}
bumps = {}
vdd_straps = boxes(block, "VDD", LAYER)
vss_straps = boxes(block, "VSS", LAYER)
if not vdd_straps or not vss_straps:
    sys.exit(f"error: no VDD or VSS straps on {LAYER} in {DATABASE}")
low = max(min(box.yMin() for box in vdd_straps), min(box.yMin() for box in vss_straps))
high = min(max(box.yMax() for box in vdd_straps), max(box.yMax() for box in vss_straps))
half = BUMP_PITCH * dbu / 2

vdd_columns = anchored_columns(vdd_straps, lines)
vss_columns = anchored_columns(vss_straps, lines)
for net, columns, offset in (("VDD", vdd_columns, -half / 2), ("VSS", vss_columns, half / 2)):
    straps = vdd_straps if net == "VDD" else vss_straps
    points[net] = []
    bumps[net] = []
    for x, box in columns:
        # The pad joins the strap below it over its whole side. Sign-off feeds a square of the strap's
        # width around each point, so the points stand one strap width apart along the strap.
        width = box.xMax() - box.xMin()
        steps = int((PAD * dbu - width) // (2 * width))
        for centre in rows(low + half / 2, high - half / 2, offset):
            bumps[net].append((x, centre))
            for step in range(-steps, steps + 1):
                y = centre + step * width
                if not inside((x, y), straps):
                    sys.exit(f"error: {net} point {x / dbu:.3f} {y / dbu:.3f} is off its straps")
                points[net].append((x, y))

# PAD CLEARANCE
nearest = min(clearance(first, second) for first in bumps["VDD"] for second in bumps["VSS"])
if nearest < PAD_CLEARANCE * dbu - 1:
    sys.exit(f"error: VDD and VSS pads {nearest / dbu:.3f} um apart, less than {PAD_CLEARANCE:g} um")

# VDDA
# The PLL supply is fed on each of its M9 straps where the M8 strap below meets it.
vdda_straps = boxes(block, "VDDA", LAYER)
vdda_m8 = boxes(block, "VDDA", "M8")
if not vdda_straps or len(vdda_m8) != 1:
    sys.exit(f"error: expected VDDA straps on {LAYER} and one on M8 in {DATABASE}")
m8_y = (vdda_m8[0].yMin() + vdda_m8[0].yMax()) / 2
points["VDDA"] = []
for box in sorted(vdda_straps, key=lambda box: box.xMin()):
    point = ((box.xMin() + box.xMax()) / 2, m8_y)
    if not inside(point, vdda_straps):
        sys.exit(f"error: VDDA point {point[0] / dbu:.3f} {point[1] / dbu:.3f} is off its straps")
    points["VDDA"].append(point)

# OUTPUT
with open(OUTPUT, "w") as output:
    output.write(f"# Generated by flow/bump_sources.py from the M9 straps of {DATABASE}; do not edit.\n")
    output.write(f"# Bumps of one rail stand at most {BUMP_PITCH:g} um apart, each feeding its strap under a {PAD:g} um pad;\n")
    output.write("# VDDA is fed over the PLL.\n")
    output.write("[power]\n")
    for net in ("VDD", "VSS", "VDDA"):
        output.write(f"sources.{net} = [\n")
        for x, y in points[net]:
            output.write(f'  ["{LAYER}", {x / dbu:.3f}, {y / dbu:.3f}],\n')
        output.write("]\n")
for net, columns in (("VDD", vdd_columns), ("VSS", vss_columns)):
    print(f"{net} columns at x " + " ".join(f"{x / dbu:.2f}" for x, box in columns) + " um")
print("partition centre lines at x " + " ".join(f"{line / dbu:.3f}" for line in lines) + " um")
print(f"least VDD to VSS pad clearance {nearest / dbu:.3f} um")
print(", ".join(f"{net} {len(points[net])} points" for net in points) + f", written to {OUTPUT}")
