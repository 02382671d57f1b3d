# Wire order of the routed nets, for extraction
#
# Run as: openroad -python -exit flow/wire_order.py IN.odb OUT.odb REPORT
#
# The extractor (OpenRCX, in the flow and in the sign-off command) orders each
# net's routed wire into a tree from its driver before it builds the resistor
# network (odb's orderWires), and it skips nets whose wire is already marked
# ordered. On a few nets that ordering ends in two trees although the wire is
# joined: a branch of the second tree ends on a point of the first without a
# junction, so the extracted network falls in two parts and the sinks of the
# second part get no resistance to the driver.
#
# This script finds those nets in a scratch copy of the database: it orders
# every wire there and counts the parts of each ordered wire (a new path opens
# a part, a junction, a short and a shared pin join parts). For each such net
# it reads the routed wire of the database to be written, as the router left
# it, and writes it again as one tree from the driver: every wire segment,
# via and patch once, each branching from a junction at the point it starts
# from, with the pins attached where the ordering put them. The net is then
# marked ordered, so that the extractor takes this tree. The geometry is not
# changed: the script compares every layer's wire intervals, the vias and the
# patches before and after, and stops with an error on any difference, on a
# net that it cannot write as one tree, or on an operation it does not read.

import sys
import odb
import utl

D = odb.dbWireDecoder


def decode(wire):
    """Operations of a wire as tuples, with patches' deltas read from the data."""
    ops = []
    dec = D()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        jid = dec.getJunctionId()
        if op == D.PATH:
            ops.append(("path", dec.getLayer(), dec.getWireType(), jid))
        elif op == D.JUNCTION:
            ops.append(("junction", dec.getLayer(), dec.getJunctionValue(), jid))
        elif op == D.SHORT:
            ops.append(("short", dec.getLayer(), dec.getJunctionValue(), jid))
        elif op == D.POINT:
            p = dec.getPoint()
            ops.append(("point", p[0], p[1], None, jid))
        elif op == D.POINT_EXT:
            p = dec.getPoint_ext()
            ops.append(("point", p[0], p[1], p[2], jid))
        elif op == D.TECH_VIA:
            ops.append(("via", dec.getTechVia(), jid))
        elif op == D.RECT:
            ops.append(("rect", tuple(wire.getData(jid + k) for k in range(4)), jid))
        elif op == D.ITERM:
            ops.append(("iterm", dec.getITerm(), jid))
        elif op == D.BTERM:
            ops.append(("bterm", dec.getBTerm(), jid))
        else:
            # VIA (block via), VWIRE, RULE and the rest do not occur in
            # this design's signal routing and are not read here
            ops.append(("unread", op, jid))
    return ops


def parts_of_ordered(ops):
    """Number of parts of an ordered wire, joined by junctions, shorts and pins."""
    parent = {}

    def find(a):
        while parent.setdefault(a, a) != a:
            parent[a] = parent.setdefault(parent[a], parent[a])
            a = parent[a]
        return a

    def union(a, b):
        parent[find(a)] = find(b)

    part_of = {}
    part = None
    count = 0
    for op in ops:
        kind = op[0]
        if kind == "path":
            part = ("part", count)
            count += 1
            find(part)
        elif kind in ("junction", "short"):
            part = ("part", count)
            count += 1
            union(part, part_of[op[2]])
        elif kind == "iterm":
            union(part, ("iterm", op[1].getId()))
        elif kind == "bterm":
            union(part, ("bterm", op[1].getId()))
        if kind != "unread":
            part_of[op[-1]] = part
    return len({find(p) for p in parent if p[0] == "part"})


def geometry(ops):
    """Wire intervals, vias and patches of a wire.

    A segment becomes the interval it covers on its line (extensions
    included) in a list a layer, direction and line; vias and patches are
    counted by place."""
    lines = {}
    vias = {}
    rects = {}
    points = {}
    layer = None
    prev = None
    for op in ops:
        kind = op[0]
        if kind == "path":
            layer, prev = op[1], None
        elif kind in ("junction", "short"):
            lay, x, y = points[op[2]]
            layer, prev = op[1], (x, y, None)
        elif kind == "point":
            _, x, y, ext, jid = op
            if prev is not None and (prev[0], prev[1]) == (x, y):
                prev = (x, y, ext if ext is not None else prev[2])
            elif prev is not None:
                half = layer.getWidth() // 2
                e0 = prev[2] if prev[2] is not None else half
                e1 = ext if ext is not None else half
                if prev[1] == y:
                    key = (layer.getName(), "h", y)
                    lo, hi = sorted([(prev[0], e0), (x, e1)])
                    lines.setdefault(key, []).append((lo[0] - lo[1], hi[0] + hi[1]))
                elif prev[0] == x:
                    key = (layer.getName(), "v", x)
                    lo, hi = sorted([(prev[1], e0), (y, e1)])
                    lines.setdefault(key, []).append((lo[0] - lo[1], hi[0] + hi[1]))
                else:
                    raise ValueError("diagonal segment")
                prev = (x, y, ext)
            else:
                prev = (x, y, ext)
            points[jid] = (layer, x, y)
        elif kind == "via":
            via = op[1]
            key = (via.getName(), prev[0], prev[1])
            vias[key] = vias.get(key, 0) + 1
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            prev = (prev[0], prev[1], None)
            points[op[-1]] = (layer, prev[0], prev[1])
        elif kind == "rect":
            d = op[1]
            key = (layer.getName(), prev[0] + d[0], prev[1] + d[1], prev[0] + d[2], prev[1] + d[3])
            rects[key] = rects.get(key, 0) + 1
    merged = {}
    for key, spans in lines.items():
        spans.sort()
        out = []
        for lo, hi in spans:
            if out and lo <= out[-1][1]:
                out[-1][1] = max(out[-1][1], hi)
            else:
                out.append([lo, hi])
        merged[key] = [tuple(s) for s in out]
    return merged, vias, rects


def terminals_of_ordered(ops):
    """(layer name, x, y) of the point each pin is attached to in an ordered wire."""
    points = {}
    layer = None
    here = None
    pins = {}
    for op in ops:
        kind = op[0]
        if kind == "path":
            layer = op[1]
        elif kind in ("junction", "short"):
            layer = op[1]
            here = points[op[2]][1:]
        elif kind == "point":
            here = (op[1], op[2])
            points[op[-1]] = (layer, op[1], op[2])
        elif kind == "via":
            via = op[1]
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            points[op[-1]] = (layer, here[0], here[1])
        elif kind == "iterm":
            pins[("iterm", op[1].getId())] = (op[1], (layer.getName(), here[0], here[1]))
        elif kind == "bterm":
            pins[("bterm", op[1].getId())] = (op[1], (layer.getName(), here[0], here[1]))
    return pins


def graph_of_raw(ops, tech):
    """Nodes and edges of a wire as the router wrote it."""
    edges = []   # (kind, node_a, node_b, data)
    patches = []  # (node, deltas)
    layer = None
    prev = None
    for op in ops:
        kind = op[0]
        if kind == "path":
            if str(op[2]) != "ROUTED":
                raise ValueError("wire type %s" % op[2])
            layer, prev = op[1], None
        elif kind == "point":
            _, x, y, ext, _ = op
            if prev is not None and (prev[0], prev[1]) == (x, y):
                prev = (x, y, ext if ext is not None else prev[2])
                continue
            if prev is not None:
                edges.append(("seg", (layer.getName(), prev[0], prev[1]), (layer.getName(), x, y),
                              (prev[2], ext)))
            prev = (x, y, ext)
        elif kind == "via":
            via = op[1]
            other = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            edges.append(("via", (layer.getName(), prev[0], prev[1]), (other.getName(), prev[0], prev[1]), via))
            layer = other
            prev = (prev[0], prev[1], None)
        elif kind == "rect":
            patches.append(((layer.getName(), prev[0], prev[1]), op[1]))
        else:
            raise ValueError("operation %s in a routed wire" % kind)
    # split each segment at the nodes of its layer that lie inside it
    nodes = set()
    for e in edges:
        nodes.add(e[1])
        nodes.add(e[2])
    for node, _ in patches:
        nodes.add(node)
    by_layer = {}
    for n in nodes:
        by_layer.setdefault(n[0], []).append(n)
    split = []
    for e in edges:
        if e[0] != "seg":
            split.append(e)
            continue
        a, b = e[1], e[2]
        inside = [n for n in by_layer[a[0]] if n != a and n != b
                  and min(a[1], b[1]) <= n[1] <= max(a[1], b[1])
                  and min(a[2], b[2]) <= n[2] <= max(a[2], b[2])
                  and (a[1] == b[1] == n[1] or a[2] == b[2] == n[2])]
        if not inside:
            split.append(e)
            continue
        inside.sort(key=lambda n: abs(n[1] - a[1]) + abs(n[2] - a[2]))
        chain = [a] + inside + [b]
        exts = [e[3][0]] + [None] * len(inside) + [e[3][1]]
        for k in range(len(chain) - 1):
            split.append(("seg", chain[k], chain[k + 1], (exts[k], exts[k + 1])))
    return split, patches


def rewrite(net, raw_ops, pins, tech):
    """Write the net's wire again as one tree from its driver."""
    edges, patches = graph_of_raw(raw_ops, tech)
    adjacent = {}
    for k, e in enumerate(edges):
        adjacent.setdefault(e[1], []).append((k, e[2]))
        adjacent.setdefault(e[2], []).append((k, e[1]))
    pin_at = {}
    for key, (term, node) in pins.items():
        if node not in adjacent:
            raise ValueError("pin %s on no wire point" % key[0])
        pin_at.setdefault(node, []).append(term)
    driver = None
    for term, node in pins.values():
        if isinstance(term, odb.dbITerm) and term.getIoType() == "OUTPUT":
            driver = node
    if driver is None:
        raise ValueError("no driver on the wire")
    layer_of = {l.getName(): l for l in tech.getLayers()}

    # the tree, planned before anything is written
    plan = []
    reached = {driver}
    used = set()
    stack = [driver]
    while stack:
        node = stack.pop()
        for k, other in adjacent[node]:
            if k in used:
                continue
            used.add(k)
            if other in reached:
                raise ValueError("loop at %s" % (other,))
            reached.add(other)
            plan.append((node, k, other))
            stack.append(other)
    if len(used) != len(edges):
        raise ValueError("%d of %d wire pieces not reached from the driver" % (len(edges) - len(used), len(edges)))
    for node, _ in patches:
        if node not in reached:
            raise ValueError("patch on an unreached point")

    wire = net.getWire()
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    jid = {}

    def attach(node):
        for term in pin_at.get(node, []):
            if isinstance(term, odb.dbITerm):
                enc.addITerm(term)
            else:
                enc.addBTerm(term)

    enc.newPath(layer_of[driver[0]], "ROUTED")
    jid[driver] = enc.addPoint(driver[1], driver[2])
    attach(driver)
    for node, k, other in plan:
        e = edges[k]
        if e[0] == "seg":
            here_ext, there_ext = e[3] if e[1] == node else (e[3][1], e[3][0])
            if here_ext is None:
                enc.newPath(jid[node])
            else:
                enc.newPathExt(jid[node], here_ext)
            if there_ext is None:
                jid[other] = enc.addPoint(other[1], other[2])
            else:
                jid[other] = enc.addPoint(other[1], other[2], there_ext)
        else:
            enc.newPath(jid[node])
            jid[other] = enc.addTechVia(e[3])
        attach(other)
    for node, d in patches:
        enc.newPath(jid[node])
        enc.addRect(*d)
    enc.end()
    net.setWireOrdered(True)


def main():
    src, dst, report = sys.argv[1:4]
    logger = utl.Logger_defaultLogger()
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, src)
    sblock = scratch.getChip().getBlock()
    odb.orderWires(logger, sblock)
    split = {}
    unread = 0
    for net in sblock.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        ops = decode(net.getWire())
        if any(op[0] == "unread" for op in ops):
            unread += 1
            continue
        if parts_of_ordered(ops) > 1:
            split[net.getName()] = terminals_of_ordered(ops)
    lines = ["wire order: %d nets whose ordered wire falls in parts" % len(split)]
    if unread:
        raise SystemExit("wire order: %d nets with wire operations this script does not read" % unread)

    db = odb.dbDatabase.create()
    odb.read_db(db, src)
    block = db.getChip().getBlock()
    tech = db.getTech()
    failed = []
    for name, sterms in split.items():
        net = block.findNet(name)
        raw = decode(net.getWire())
        before = geometry(raw)
        # pins of the scratch copy, found again in this database by name
        pins = {}
        for key, (term, node) in sterms.items():
            if key[0] == "iterm":
                mine = block.findITerm(term.getInst().getName() + "/" + term.getMTerm().getName())
            else:
                mine = block.findBTerm(term.getName())
            pins[key] = (mine, node)
        try:
            rewrite(net, raw, pins, tech)
        except ValueError as err:
            failed.append("%s: %s" % (name, err))
            continue
        after = geometry(decode(net.getWire()))
        if after != before:
            failed.append("%s: geometry changed" % name)
            continue
        lines.append("wire order: %s written as one tree from its driver (%d pins)" % (name, len(pins)))
    lines += ["wire order: not written: " + f for f in failed]
    if failed:
        lines.append("wire order: database not written")
        with open(report, "w") as f:
            f.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1)
    odb.write_db(db, dst)
    # the rewritten nets, ordered again in a copy read back, must come out whole
    check = odb.dbDatabase.create()
    odb.read_db(check, dst)
    cblock = check.getChip().getBlock()
    odb.orderWires(logger, cblock)
    left = [n for n in split if parts_of_ordered(decode(cblock.findNet(n).getWire())) > 1]
    lines.append("wire order: %d nets in parts after the rewrite%s" % (len(left), (": " + " ".join(left)) if left else ""))
    with open(report, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if left:
        sys.exit(1)

if __name__ == "__main__":
    main()
