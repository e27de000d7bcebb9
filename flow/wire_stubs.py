"""Give each one-point wire of a clock net a length, so that its metal is drawn.

The detailed router meets the minimum area of a via's landing on a non-default-rule net with a
path of one point and an extension ("met3 ( x y 300 )" in the DEF). Neither the GDS stream nor
sign-off's shape extraction draws a path without length, so run 009's sign-off found 351
minimum-area markers on met3 and met4 of clock nets, each a bare via enclosure. Each such path
gets a second point 10 nm further along its layer's preferred direction, joined to the first, so
that its square of metal is drawn; nothing else of the wire changes.

usage: wire_stubs.py INPUT.odb OUTPUT.odb REPORT
       wire_stubs.py --check DATABASE   (fails on a one-point path whose metal is not drawn)
"""
import sys

import odb

STEP = 10  # database units (nm): two manufacturing grid steps


def stubs(wire):
    """(layer, rule, x, y, ext, junction id) of each one-point path with an extension"""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = rule = None
    points = []
    has_via = False

    def close():
        if len(points) == 1 and points[0][2] is not None and not has_via:
            x, y, ext, junction = points[0]
            found.append((layer, rule, x, y, ext, junction))

    while True:
        op = decoder.next()
        if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE, decoder.END_DECODE):
            close()
            if op == decoder.END_DECODE:
                return found
            layer = decoder.getLayer()
            rule = None
            points = []
            has_via = False
        elif op == decoder.RULE:
            rule = decoder.getRule()
        elif op == decoder.POINT:
            x, y = decoder.getPoint()
            points.append((x, y, None, decoder.getJunctionId()))
        elif op == decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            points.append((x, y, ext, decoder.getJunctionId()))
        elif op in (decoder.VIA, decoder.TECH_VIA):
            has_via = True
            if op == decoder.VIA:
                layer = decoder.getVia().getTopLayer()
            else:
                layer = decoder.getTechVia().getTopLayer()


def undrawn(block, names):
    """One-point paths of the named nets whose point lies in no drawn shape of its layer of at
    least the layer's minimum area"""
    missing = []
    for name in sorted(names):
        net = block.findNet(name)
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    shapes.append((shape.shape.getTechLayer(), shape.shape.getBox()))
        for layer, rule, x, y, ext, junction in stubs(net.getWire()):
            minimum = layer.getArea() * 1e6
            if not any(shape_layer == layer and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()
                       and box.dx() * box.dy() >= minimum for shape_layer, box in shapes):
                missing.append("%s %s %.3f %.3f" % (name, layer.getName(), x / 1000.0, y / 1000.0))
    return missing


def rule_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
            and net.getNonDefaultRule() is not None and net.getWire() is not None]


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        database = odb.dbDatabase.create()
        odb.read_db(database, sys.argv[2])
        block = database.getChip().getBlock()
        names = [net.getName() for net in rule_nets(block) if stubs(net.getWire())]
        missing = undrawn(block, names)
        for line in missing[:10]:
            print("  " + line)
        print("one-point paths whose metal is not drawn: %d" % len(missing))
        if missing:
            sys.exit("FAIL")
        print("PASS")
        return
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    lines = []
    total = 0
    for net in rule_nets(block):
        found = stubs(net.getWire())
        if not found:
            continue
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        for layer, rule, x, y, ext, junction in found:
            if layer.getDirection() == "VERTICAL":
                x2, y2 = x, y + STEP
            else:
                x2, y2 = x + STEP, y
            if rule is not None:
                encoder.newPath(junction, "ROUTED", rule)
            else:
                encoder.newPath(junction, "ROUTED")
            encoder.addPoint(x2, y2, ext)
            lines.append("%s %s %.3f %.3f" % (net.getName(), layer.getName(), x / 1000.0, y / 1000.0))
            total += 1
        encoder.end()
    # Each lengthened point must now lie in a drawn shape of its layer; one that does not would be
    # drawn as nothing again.
    left = undrawn(block, {line.split()[0] for line in lines})
    with open(sys.argv[3], "w") as report:
        report.write("one-point paths on non-default-rule nets given a length of %d nm: %d\n" % (STEP, total))
        report.write("\n".join(lines) + ("\n" if lines else ""))
        report.write("left undrawn: %d\n" % len(left))
    print("one-point paths lengthened: %d, left undrawn: %d" % (total, len(left)))
    if left:
        sys.exit("FAIL: %d one-point paths are still not drawn" % len(left))
    odb.write_db(database, sys.argv[2])


if __name__ == "__main__":
    main()
