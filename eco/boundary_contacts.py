import os
import sys

import odb
from openroad import Design, Tech

# The detailed router works the die in workers of 7 gcells, shifted by 0, -2
# and -5 gcells in turn (its default schedule). A worker takes a pin into a
# net when a wire point of that net lies in its box, and stops with DRT-1231
# when none of the pin's access points does. A frozen wire whose point sits
# on a worker edge, inside a pin whose access points (computed again by the
# ECO stage) all lie beyond that edge, therefore stops the whole router run.
# In run r14 this hit three such pins, each with a wire point exactly on an
# edge of the pass in which it failed. Those nets lose their wires here and
# are routed afresh with the changed ones.
WORKER_GCELLS = 7
WORKER_OFFSETS = (0, -2, -5)
ORIENTATION = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}

build = os.environ["BUILD_DIR"]
database = os.environ.get("DB", os.path.join(build, "route.odb"))
report_path = os.environ.get("REPORT", os.path.join(build, "reports", "eco_boundary_contacts.txt"))

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# WORKER EDGES
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"boundary contacts: {database} has no gcell grid")
grid_x = sorted(grid.getGridX())
grid_y = sorted(grid.getGridY())
if len(grid_x) < 2 or len(grid_y) < 2:
    sys.exit(f"boundary contacts: the gcell grid of {database} is empty")
residues = {offset % WORKER_GCELLS for offset in WORKER_OFFSETS}
edges_x = {grid_x[i] for i in range(1, len(grid_x)) if i % WORKER_GCELLS in residues}
edges_y = {grid_y[i] for i in range(1, len(grid_y)) if i % WORKER_GCELLS in residues}


def wire_points(wire):
    points = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            last = (x, y)
            points.setdefault(layer, set()).add(last)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                points.setdefault(via.getBottomLayer().getName(), set()).add(last)
            layer = via.getTopLayer().getName()


# CONTACTS ON WORKER EDGES
found = {}
wired = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wired += 1
    on_edge = {}
    for layer, points in wire_points(net.getWire()).items():
        hits = {p for p in points if p[0] in edges_x or p[1] in edges_y}
        if hits:
            on_edge[layer] = hits
    if not on_edge:
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isCore():
            continue
        origin_x, origin_y = inst.getOrigin()
        sign_x, sign_y = ORIENTATION[inst.getOrient()]
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                points = on_edge.get(box.getTechLayer().getName())
                if not points:
                    continue
                x_low, x_high = sorted((sign_x * box.xMin() + origin_x, sign_x * box.xMax() + origin_x))
                y_low, y_high = sorted((sign_y * box.yMin() + origin_y, sign_y * box.yMax() + origin_y))
                for x, y in points:
                    if x_low <= x <= x_high and y_low <= y <= y_high:
                        found.setdefault(net.getName(), set()).add(
                            f"{inst.getName()}/{iterm.getMTerm().getName()} ({x} {y})")

# WIRES REMOVED
for name in found:
    odb.dbWire.destroy(block.findNet(name).getWire())
with open(report_path, "w") as report:
    report.write(f"wired nets read      {wired}\n")
    report.write(f"nets with a contact on a worker edge, wires removed  {len(found)}\n")
    for name in sorted(found):
        report.write(f"{name}  {'  '.join(sorted(found[name]))}\n")
print(f"boundary contacts: {len(found)} of {wired} wired nets lose their wires (see {report_path})")
if found:
    design.writeDb(database)
