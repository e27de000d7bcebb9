import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_trunks import PIN_ACCESS_UM, TRUNK_LAYERS, clock_nets, load, pin_boxes, within  # noqa: E402
from check_trunk_spacing import net_shapes  # noqa: E402

CLEAR_LAYERS = ("met2", "met3", "met4")
CLEAR_UM = 1.5
BIN_UM = 20.0


def trunk_report_nets(path):
    """Trunk nets with an exception in the trunk report"""
    names = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "trunk" and fields[-1] == "EXCEPTION":
                names.append(fields[1])
    if not any(line.startswith(("PASS", "FAIL")) for line in open(path)):
        sys.exit("%s has no verdict line: the trunk report is incomplete" % path)
    return names


def spacing_report_nets(path):
    """Other nets that the spacing report names beside a trunk wire"""
    names = set()
    verdict = False
    with open(path) as report:
        for line in report:
            if line.startswith(("PASS", "FAIL")):
                verdict = True
            if not line.startswith("      "):
                continue
            owner = line.split(" um from ", 1)[1].split(" (corner to corner)")[0].strip()
            names.add(owner)
    if not verdict:
        sys.exit("%s has no verdict line: the spacing report is incomplete" % path)
    return names


def clearance(block, tech, path):
    """Each double-width trunk-layer segment of a fixed trunk wire more than the pin-access reach
    from the net's pins, grown by the layer's spacing"""
    reach = PIN_ACCESS_UM * block.getDbUnitsPerMicron()
    boxes = set()
    for name, (net, kind) in sorted(clock_nets(block).items()):
        wire = net.getWire()
        if kind != "trunk" or wire is None or (wire.getOpcode(0) & 0xE0) != 0x40:
            continue
        pins = pin_boxes(net)
        for layer_name, box in net_shapes(net, TRUNK_LAYERS):
            layer = tech.findLayer(layer_name)
            if min(box[2] - box[0], box[3] - box[1]) < 2 * layer.getWidth():
                continue
            if any(within(odb.Rect(*box), pin, reach) for pin in pins):
                continue
            grow = layer.getSpacing()
            boxes.add((layer_name, box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
    with open(path, "w") as listing:
        for entry in sorted(boxes):
            listing.write("%s %d %d %d %d\n" % entry)
    print("clearance boxes on fixed trunk segments: %d" % len(boxes))


def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "clearance":
        database, block = load(args[1])
        clearance(block, database.getTech(), args[2])
        return
    if len(args) != 5 or args[0] != "nets":
        sys.exit("usage: trunk_neighbours.py nets DATABASE TRUNK_REPORT SPACING_REPORT NET_LIST\n"
                 "       trunk_neighbours.py clearance DATABASE BOX_LIST")
    sys.argv[1:] = args[1:]
    database, block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    classes = clock_nets(block)
    trunks = {name for name, (net, kind) in classes.items() if kind == "trunk"}

    hops = trunk_report_nets(sys.argv[2])
    unknown = [name for name in hops if name not in trunks]
    if unknown:
        sys.exit("trunk report names nets that are not trunk nets here: %s" % ", ".join(unknown[:5]))

    # Nets beside a trunk wire; trunk nets keep their wires, and a pin or obstruction is no net
    beside = set()
    for name in spacing_report_nets(sys.argv[3]):
        net = block.findNet(name)
        if net is None or name in trunks or net.isSpecial():
            continue
        beside.add(name)

    # PIN AREAS OF THE TRUNKS WITH HOPS
    margin = int(CLEAR_UM * dbu)
    bin_size = int(BIN_UM * dbu)
    bins = {}
    areas = []
    for name in hops:
        net = block.findNet(name)
        for iterm in net.getITerms():
            box = iterm.getBBox()
            area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            index = len(areas)
            areas.append(area)
            for bx in range(area[0] // bin_size, area[2] // bin_size + 1):
                for by in range(area[1] // bin_size, area[3] // bin_size + 1):
                    bins.setdefault((bx, by), []).append(index)

    # EVERY OTHER NET WITH A SHAPE IN ONE OF THOSE AREAS
    hop_set = set(hops)
    crowding = set()
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name in hop_set or name in trunks or net.getWire() is None:
            continue
        found = False
        for layer_name, box in net_shapes(net, CLEAR_LAYERS):
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    for index in bins.get((bx, by), ()):
                        area = areas[index]
                        if box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]:
                            found = True
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                crowding.add(name)
                break

    with open(sys.argv[4], "w") as listing:
        for name in sorted(hop_set):
            listing.write("trunk %s\n" % name)
        for name in sorted(crowding | beside):
            listing.write("other %s\n" % name)
    print("trunk nets with hops: %d, other nets within %.1f um of their pins: %d, beside a trunk wire: %d, "
          "other nets in all: %d" % (len(hop_set), CLEAR_UM, len(crowding), len(beside), len(crowding | beside)))


if __name__ == "__main__":
    main()
