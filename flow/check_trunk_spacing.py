import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_trunks import PIN_ACCESS_UM, TRUNK_LAYERS, clock_nets, load, pin_boxes, within  # noqa: E402

BIN_UM = 20.0


def via_layer_boxes(shape, tech_layers):
    """Absolute (layer, box) of each metal shape of a via, from the via's own boxes placed by the
    offset between their union and the wire shape's box"""
    via = shape.getTechVia() or shape.getVia()
    boxes = [box for box in via.getBoxes() if box.getTechLayer() is not None]
    if not boxes:
        return []
    x0 = min(box.xMin() for box in boxes)
    y0 = min(box.yMin() for box in boxes)
    whole = shape.getBox()
    dx = whole.xMin() - x0
    dy = whole.yMin() - y0
    found = []
    for box in boxes:
        name = box.getTechLayer().getName()
        if name in tech_layers:
            found.append((name, (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)))
    return found


def net_shapes(net, tech_layers):
    """(layer, box) of every metal shape on the given layers of a net's routed wire"""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                found += via_layer_boxes(shape, tech_layers)
            else:
                name = shape.getTechLayer().getName()
                if name in tech_layers:
                    found.append((name, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def special_shapes(net, tech_layers):
    found = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            layer = sbox.getTechLayer()
            if layer is not None and layer.getName() in tech_layers:
                found.append((layer.getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
    return found


def box_rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def master_shapes(master, tech_layers):
    """(pin name or None for an obstruction, layer, rect) of a master's shapes on the given layers"""
    found = []
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None and layer.getName() in tech_layers:
            found.append((None, layer.getName(), box_rect(obstruction)))
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getName() in tech_layers:
                    found.append((mterm.getName(), layer.getName(), box_rect(geometry)))
    return found


def macro_shapes(block, tech_layers):
    """Pins and obstructions of placed masters on the given layers, with the pin's net name, or
    None for an obstruction or an unconnected pin"""
    by_master = {}
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in by_master:
            by_master[master.getName()] = master_shapes(master, tech_layers)
        shapes = by_master[master.getName()]
        if not shapes:
            continue
        transform = inst.getTransform()
        for pin_name, layer_name, master_rect in shapes:
            corners = [odb.Point(master_rect.xMin(), master_rect.yMin()), odb.Point(master_rect.xMax(), master_rect.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            owner = None
            if pin_name is not None:
                net = inst.findITerm(pin_name).getNet()
                owner = net.getName() if net is not None else None
            found.append((owner, layer_name, (xs[0], ys[0], xs[1], ys[1])))
    return found


def gap(first, second):
    """Edge-to-edge distance of two boxes, 0 where they touch or overlap, and whether the boxes
    face each other only corner to corner"""
    gap_x = max(0, second[0] - first[2], first[0] - second[2])
    gap_y = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(gap_x, gap_y), gap_x > 0 and gap_y > 0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_trunk_spacing.py DATABASE REPORT")
    database, block = load(sys.argv[1])
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    reach = PIN_ACCESS_UM * dbu
    bin_size = int(BIN_UM * dbu)
    classes = clock_nets(block)

    # DOUBLE-WIDTH SEGMENTS OF TRUNK NETS, AWAY FROM PINS
    spacing = {}
    segments = []
    problems = []
    for name in sorted(classes):
        net, kind = classes[name]
        if kind != "trunk":
            continue
        rule = net.getNonDefaultRule()
        if rule is None:
            problems.append("%s: has no non-default rule" % name)
            continue
        pins = pin_boxes(net)
        for layer_name, box in net_shapes(net, TRUNK_LAYERS):
            rect = odb.Rect(*box)
            if any(within(rect, pin, reach) for pin in pins):
                continue
            if layer_name not in spacing:
                layer = tech.findLayer(layer_name)
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is None:
                    sys.exit("rule %s sets nothing on %s" % (rule.getName(), layer_name))
                spacing[layer_name] = layer_rule.getSpacing()
            segments.append((name, layer_name, box))
    if not segments:
        sys.exit("no trunk segment on %s away from pins: nothing to check" % " or ".join(TRUNK_LAYERS))

    # SEGMENTS BY BIN, WITH THEIR SPACING HALO
    bins = {}
    for index, (name, layer_name, box) in enumerate(segments):
        halo = spacing[layer_name]
        for bx in range((box[0] - halo) // bin_size, (box[2] + halo) // bin_size + 1):
            for by in range((box[1] - halo) // bin_size, (box[3] + halo) // bin_size + 1):
                bins.setdefault((layer_name, bx, by), []).append(index)

    # EVERY OTHER SHAPE ON THE TRUNK LAYERS AGAINST THE SEGMENTS NEAR IT
    close = {}
    shapes_read = 0

    def compare(owner, layer_name, box):
        seen = set()
        for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
            for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                for index in bins.get((layer_name, bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    name, _, segment = segments[index]
                    if owner == name:
                        continue
                    distance, corner = gap(segment, box)
                    if distance < spacing[layer_name]:
                        key = (index, owner)
                        close[key] = min((distance, corner), close.get(key, (distance, corner)))

    for net in block.getNets():
        name = net.getName()
        if net.isSpecial():
            shapes = special_shapes(net, TRUNK_LAYERS)
        else:
            shapes = net_shapes(net, TRUNK_LAYERS)
        for layer_name, box in shapes:
            shapes_read += 1
            compare(name, layer_name, box)
    for owner, layer_name, box in macro_shapes(block, TRUNK_LAYERS):
        shapes_read += 1
        compare(owner if owner is not None else "(obstruction or free pin)", layer_name, box)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in TRUNK_LAYERS:
                    shapes_read += 1
                    compare(net.getName() if net is not None else None, layer.getName(),
                            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # REPORT
    lines = ["double spacing of trunk nets in %s: each met3 or met4 shape of a trunk net more than %.1f um "
             "from its pins against every other net's shapes, pins and obstructions on the same layer; "
             "spacing from the net's rule (%s)" % (
                 block.getName(), PIN_ACCESS_UM,
                 ", ".join("%s %.2f um" % (name, spacing[name] / dbu) for name in sorted(spacing)))]
    by_net = {}
    corners = 0
    for (index, owner), (distance, corner) in sorted(close.items(), key=lambda item: (segments[item[0][0]][0], item[1])):
        name, layer_name, segment = segments[index]
        corners += corner
        by_net.setdefault(name, []).append("%s at (%.2f, %.2f) is %.3f um from %s%s" % (
            layer_name, segment[0] / dbu, segment[1] / dbu, distance / dbu, owner, " (corner to corner)" if corner else ""))
    for name in sorted(by_net):
        lines.append("trunk %s EXCEPTION" % name)
        lines += ["      " + line for line in by_net[name]]
    exceptions = problems + ["%s: %s" % (name, line) for name in sorted(by_net) for line in by_net[name]]
    trunk_count = sum(1 for net, kind in classes.values() if kind == "trunk")
    lines.append("")
    lines.append("%d trunk nets, %d segments away from pins, %d shapes read, %d exceptions on %d nets, "
                 "%d of them corner to corner" % (
                     trunk_count, len(segments), shapes_read, len(exceptions), len(by_net) + len(problems), corners))
    lines.append("FAIL" if exceptions else "PASS")
    with open(sys.argv[2], "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-2])
    if exceptions:
        for exception in exceptions[:20]:
            print("  " + exception)
        sys.exit("FAIL: trunk spacing under the rule, see %s" % sys.argv[2])
    print("PASS")


if __name__ == "__main__":
    main()
