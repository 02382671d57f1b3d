# Metal patches on the repaired route
#
# Run as: openroad -python -exit flow/metal_patch.py IN.odb OUT.odb
#
# The router can leave a wire 5 nm off its via's centre, and the step between
# the two shapes then stands within the spacing rule of an inner corner of the
# same net (M2.b, 0.21 um), which the router's own check does not see. Each
# patch below fills such a step with a rectangle on the net's own layer,
# appended to its routed wire as a branch from one of its points. The script
# stops if a net, or the point on its wire, is not found, so a patch never
# lands on another layout.

import sys
import odb
from openroad import Design, Tech

# net, layer, point of its wire (um), rectangle (um)
PATCHES = [
    # build/y1 (RTL of commit 43dd888): M2.b at (1190.50, 694.825)
    ("_085125_", "Metal2", (1190.395, 694.680), (1190.295, 694.535, 1190.505, 695.395)),
]

D = odb.dbWireDecoder

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def find_point(wire, layer_name, x, y):
    """Junction id of a point of the wire on the layer, or None."""
    decoder = D()
    decoder.begin(wire)
    layer = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return None
        if op in (D.PATH, D.JUNCTION, D.SHORT):
            layer = decoder.getLayer()
        elif op == D.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()
            if layer is not None and layer.getName() == layer_name and (point[0], point[1]) == (x, y):
                return decoder.getJunctionId()


for net_name, layer_name, point, rect in PATCHES:
    net = block.findNet(net_name)
    if net is None or net.getWire() is None:
        sys.exit(f"ERROR metal patch: net {net_name} not found or not routed")
    wire = net.getWire()
    x, y = to_dbu(point[0]), to_dbu(point[1])
    junction = find_point(wire, layer_name, x, y)
    if junction is None:
        sys.exit(f"ERROR metal patch: {net_name} has no point at {point} on {layer_name}")
    x1, y1, x2, y2 = [to_dbu(value) for value in rect]
    if not (x1 <= x <= x2 and y1 <= y <= y2):
        sys.exit(f"ERROR metal patch: the rectangle of {net_name} does not hold its point")

    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(junction, "ROUTED")
    encoder.addRect(x1 - x, y1 - y, x2 - x, y2 - y)
    encoder.end()
    print(f"metal patch: {net_name} {layer_name} {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} um")

design.writeDb(sys.argv[2])
print(f"metal patch: {len(PATCHES)} patches written to {sys.argv[2]}")
