# ----------------------------------------------------------------------------
# pin_access_points.py : a pin's access points beside its net's wire contacts
# ----------------------------------------------------------------------------
# Outside make and CI. Run with OpenROAD's Python:
#
#   openroad -python -exit scripts/analysis/pin_access_points.py DB PIN...
#
# DB is a routed database whose access points were written by pin_access in
# the session that wrote it (scripts/analysis/pin_access_db.tcl). For each
# PIN (instance/terminal) it prints the instance's place, orientation and
# pin-access index, the access points that the database holds for the
# terminal's master pins (every pin-access index together), in the block's
# coordinates, and each point where the net's wires meet the pin's shapes,
# marked "at access point" where an access point of the same layer lies
# there. The access points of all indices together are a superset of those
# of the instance's own index.
import sys

import odb


def transform(inst, x, y):
    """Master coordinates to the block's, for the row orientations."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0 = inst.getLocation()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"pin_access_points: {inst.getName()} has orientation {orient}")
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    return x0 + x, y0 + y


def shapes_of(iterm):
    inst = iterm.getInst()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            xa, ya = transform(inst, box.xMin(), box.yMin())
            xb, yb = transform(inst, box.xMax(), box.yMax())
            shapes.append((layer.getName(), min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    return shapes


def wire_points(net):
    """(kind, layers, x, y) for each path point and via of the net's wires."""
    points = []
    wire = net.getWire()
    if wire is None:
        return points
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            got = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            point = (got[0], got[1])
            points.append(("point", (layer,), point[0], point[1]))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA) and point is not None:
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            points.append(("via", (bottom, top), point[0], point[1]))
            layer = top if layer == bottom else bottom
        op = decoder.next()
    return points


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: pin_access_points.py DB PIN...")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    by_mpin = {}  # (master, terminal) -> access points
    for ap in block.getAccessPoints():
        mpin = ap.getMPin()
        if mpin is not None:
            key = (mpin.getMaster().getName(), mpin.getMTerm().getName())
            by_mpin.setdefault(key, []).append(ap)
    for name in sys.argv[2:]:
        iterm = None
        bare = name.replace("\\", "")
        for candidate in (name, bare, bare.replace("[", "\\[").replace("]", "\\]")):
            inst_name, _, term_name = candidate.rpartition("/")
            inst = block.findInst(inst_name)
            if inst is not None and inst.findITerm(term_name) is not None:
                iterm = inst.findITerm(term_name)
                break
        if iterm is None:
            raise SystemExit(f"pin_access_points: pin {name} not found")
        inst = iterm.getInst()
        net = iterm.getNet()
        print(f"{name}: {inst.getMaster().getName()} at {inst.getLocation()} {inst.getOrient()}, "
              f"pin-access index {inst.getPinAccessIdx()}, net {net.getName() if net else None}")
        key = (inst.getMaster().getName(), iterm.getMTerm().getName())
        access = set()
        for ap in by_mpin.get(key, []):
            x, y = ap.getPoint()
            access.add((ap.getLayer().getName(),) + transform(inst, x, y))
        print(f"  {len(access)} access points: " + ", ".join(f"{l} {x} {y}" for l, x, y in sorted(access)))
        shapes = shapes_of(iterm)
        for shape in shapes:
            print(f"  shape {shape[0]} {shape[1]} {shape[2]} {shape[3]} {shape[4]}")
        if net is None:
            continue
        for kind, layers, x, y in wire_points(net):
            for layer, x0, y0, x1, y1 in shapes:
                if layer in layers and x0 <= x <= x1 and y0 <= y <= y1:
                    mark = "at access point" if (layer, x, y) in access else "not at an access point"
                    print(f"  {kind} on {layer} at {x} {y}: {mark}")
                    break


main()
