# A routed database with one net cut open, for the wire order's check
#
# Run as: openroad -python -exit flow/wire_order_bad.py IN.odb OUT.odb
#
# The first signal net with at least three pins and eight wire segments
# loses the middle segment of its routed wire, so its wire is open between
# pins. flow/wire_order.py must then find the net in parts, fail to write it
# as one tree, and stop with an error (make wire-order-bad).

import os
import sys
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_order import decode  # noqa: E402


def replay(wire, ops):
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for op in ops:
        if op[0] == "path":
            enc.newPath(op[1], "ROUTED")
        elif op[0] == "point":
            if op[3] is None:
                enc.addPoint(op[1], op[2])
            else:
                enc.addPoint(op[1], op[2], op[3])
        elif op[0] == "via":
            enc.addTechVia(op[1])
        elif op[0] == "rect":
            enc.addRect(*op[1])
        else:
            raise SystemExit("wire order bad: operation %s not replayed" % op[0])
    enc.end()


def main():
    src, dst = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, src)
    block = db.getChip().getBlock()
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None or net.isWireOrdered():
            continue
        if len(net.getITerms()) < 3:
            continue
        ops = decode(net.getWire())
        # paths of a single segment: path, point, point
        starts = [k for k, op in enumerate(ops) if op[0] == "path"]
        segments = [k for k in starts if k + 2 < len(ops) and ops[k + 1][0] == "point"
                    and ops[k + 2][0] == "point" and (k + 3 == len(ops) or ops[k + 3][0] == "path")]
        if len(segments) < 8 or any(op[0] not in ("path", "point", "via", "rect") for op in ops):
            continue
        cut = segments[len(segments) // 2]
        replay(net.getWire(), ops[:cut] + ops[cut + 3:])
        print("wire order bad: net %s cut at its segment from (%d %d) to (%d %d)"
              % (net.getName(), ops[cut + 1][1], ops[cut + 1][2], ops[cut + 2][1], ops[cut + 2][2]))
        odb.write_db(db, dst)
        return
    raise SystemExit("wire order bad: no net to cut")


main()
