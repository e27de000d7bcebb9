import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_trunks import PIN_ACCESS_UM, TRUNK_LAYERS, clock_nets, load, pin_boxes, within  # noqa: E402
from check_trunk_spacing import net_shapes  # noqa: E402

CLEAR_LAYERS = ("met2", "met3", "met4")
CLEAR_UM = 1.5
BIN_UM = 20.0

# A trunk net is laid again when the trunk report gives it at least this many exceptions: on run
# 025's marker database the 30 such nets outside the crowded area below carry 226 of the 663.
# Taking up the signal wires round every listed net (165 nets, 4,205 signal nets) left routes
# that did not converge (runs/025_routed_nets_kept.rst).
MIN_EXCEPTIONS = 5

# Trunk nets with a pin in this area (um) keep their wires, and so do the signal nets with a shape
# in it, and no clearance obstruction is put in it. It holds 77 clock cells and 96 antenna diodes
# in 180 by 60 um. With four trunk nets laid again there on met3 and met4, the routes after them
# ended at 226 and then 404 markers, all in it (run 026, first trial); with those trunks kept but
# 1,722 signal nets taken up, 51 of the clearance route's markers were in or beside it, and
# routing their nets again stalled at 129 markers (run 026, second trial).
CROWDED_AREAS_UM = ((940.0, 520.0, 1120.0, 580.0),)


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
    crowded = crowded_boxes(block.getDbUnitsPerMicron())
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
            if any(box[2] > x1 and box[0] < x2 and box[3] > y1 and box[1] < y2 for x1, y1, x2, y2 in crowded):
                continue
            grow = layer.getSpacing()
            boxes.add((layer_name, box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
    with open(path, "w") as listing:
        for entry in sorted(boxes):
            listing.write("%s %d %d %d %d\n" % entry)
    print("clearance boxes on fixed trunk segments: %d" % len(boxes))


def trunk_report_counts(path):
    """Exceptions of each trunk net in the trunk report"""
    counts = {}
    name = None
    verdict = False
    with open(path) as report:
        for line in report:
            if line.startswith(("PASS", "FAIL")):
                verdict = True
            fields = line.split()
            if fields and fields[0] in ("trunk", "leaf"):
                name = fields[1] if fields[0] == "trunk" else None
            elif line.startswith("      ") and name is not None:
                counts[name] = counts.get(name, 0) + 1
    if not verdict:
        sys.exit("%s has no verdict line: the trunk report is incomplete" % path)
    return counts


def crowded_boxes(dbu):
    return [tuple(int(value * dbu) for value in area) for area in CROWDED_AREAS_UM]


def in_crowded_area(net, dbu):
    for iterm in net.getITerms():
        box = iterm.getBBox()
        for x1, y1, x2, y2 in CROWDED_AREAS_UM:
            if box.xMax() > x1 * dbu and box.xMin() < x2 * dbu and box.yMax() > y1 * dbu and box.yMin() < y2 * dbu:
                return True
    return False


class ShapeIndex:
    """Shapes of the routed wires of every signal net, binned for area queries"""

    def __init__(self, block, skip, layers, bin_size):
        self.bin_size = bin_size
        self.bins = {}
        for net in block.getNets():
            name = net.getName()
            if net.isSpecial() or name in skip or net.getWire() is None:
                continue
            for layer_name, box in net_shapes(net, layers):
                for key in self.keys(box):
                    self.bins.setdefault(key, []).append((name, layer_name, box))

    def keys(self, box):
        for bx in range(box[0] // self.bin_size, box[2] // self.bin_size + 1):
            for by in range(box[1] // self.bin_size, box[3] // self.bin_size + 1):
                yield bx, by

    def nets_in(self, area, layers):
        found = set()
        for key in self.keys(area):
            for name, layer_name, box in self.bins.get(key, ()):
                if layer_name in layers and box[0] < area[2] and area[0] < box[2] \
                        and box[1] < area[3] and area[1] < box[3]:
                    found.add(name)
        return found


def nets_mode(path, trunk_report, spacing_report, listing_path):
    database, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    classes = clock_nets(block)
    trunks = {name for name, (net, kind) in classes.items() if kind == "trunk"}

    counts = trunk_report_counts(trunk_report)
    unknown = [name for name in counts if name not in trunks]
    if unknown:
        sys.exit("trunk report names nets that are not trunk nets here: %s" % ", ".join(unknown[:5]))
    crowded = {name for name in counts if in_crowded_area(block.findNet(name), dbu)}
    hops = sorted(name for name, count in counts.items() if count >= MIN_EXCEPTIONS and name not in crowded)

    # Nets beside a trunk wire; trunk nets keep their wires, and a pin or obstruction is no net
    beside = set()
    for name in spacing_report_nets(spacing_report):
        net = block.findNet(name)
        if net is None or name in trunks or net.isSpecial():
            continue
        beside.add(name)

    # Every other net with a shape near a pin of the nets laid again, or on their trunk-layer
    # guides, where their new wires will run
    index = ShapeIndex(block, trunks, ("met1",) + CLEAR_LAYERS, int(BIN_UM * dbu))
    kept = set()
    for area in crowded_boxes(dbu):
        kept |= index.nets_in(area, ("met1",) + CLEAR_LAYERS)
    margin = int(CLEAR_UM * dbu)
    at_pins = set()
    on_guides = set()
    for name in hops:
        net = block.findNet(name)
        for iterm in net.getITerms():
            box = iterm.getBBox()
            at_pins |= index.nets_in((box.xMin() - margin, box.yMin() - margin,
                                      box.xMax() + margin, box.yMax() + margin), CLEAR_LAYERS)
        for guide in net.getGuides():
            layer = guide.getLayer()
            if layer is None or layer.getName() not in TRUNK_LAYERS:
                continue
            box = guide.getBox()
            on_guides |= index.nets_in((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (layer.getName(),))

    at_pins -= kept
    on_guides -= kept
    beside -= kept
    with open(listing_path, "w") as listing:
        for name in hops:
            listing.write("trunk %s\n" % name)
        for name in sorted(at_pins | on_guides | beside):
            listing.write("other %s\n" % name)
    print("trunk nets with exceptions: %d (%d exceptions), with a pin in the crowded area: %d (%d), "
          "laid again: %d (%d)" % (len(counts), sum(counts.values()), len(crowded), sum(counts[name] for name in crowded),
                                   len(hops), sum(counts[name] for name in hops)))
    print("signal nets kept for a shape in the crowded area: %d" % len(kept))
    print("other nets within %.1f um of their pins: %d, on their met3 or met4 guides: %d, beside a trunk wire: %d, "
          "other nets in all: %d" % (CLEAR_UM, len(at_pins), len(on_guides), len(beside),
                                      len(at_pins | on_guides | beside)))


def read_markers(path):
    """The markers of a detailed route's report, each as its lines and the nets it names"""
    markers = []
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                markers.append([[line], set()])
            elif not markers:
                sys.exit("%s: line before the first marker: %s" % (path, line.rstrip()))
            else:
                markers[-1][0].append(line)
                if line.strip().startswith("srcs:"):
                    markers[-1][1].update(source[4:] for source in line.split()[1:] if source.startswith("net:"))
    return markers


def markers_mode(path, drc_in, drc_out, listing_path):
    """A marker between a trunk net laid again and a signal net is left to the signal net, which
    the clearance route lays again; every other marker on a trunk net stays in the report, so that
    trunk_wires.py leaves that net's wire routed for the next detailed route to mend."""
    database, block = load(path)
    trunks = {name for name, (net, kind) in clock_nets(block).items() if kind == "trunk"}
    kept = []
    moved = set()
    handed = 0
    for lines, names in read_markers(drc_in):
        own = names & trunks
        others = names - trunks
        signal = own and others and all(
            block.findNet(name) is not None and not block.findNet(name).isSpecial() for name in others) and not any(line.strip().startswith("srcs:") and
                                            any(not source.startswith("net:") for source in line.split()[1:])
                                            for line in lines)
        if signal:
            moved |= others
            handed += 1
        else:
            kept.append("".join(lines))
    with open(drc_out, "w") as report:
        report.write("".join(kept))
    with open(listing_path, "a") as listing:
        for name in sorted(moved):
            listing.write("marker %s\n" % name)
    print("markers of the trunk route: %d, left to %d signal nets: %d, kept on the trunk nets: %d" % (
        handed + len(kept), len(moved), handed, len(kept)))


def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "clearance":
        database, block = load(args[1])
        clearance(block, database.getTech(), args[2])
    elif len(args) == 5 and args[0] == "nets":
        nets_mode(*args[1:])
    elif len(args) == 5 and args[0] == "markers":
        markers_mode(*args[1:])
    else:
        sys.exit("usage: trunk_neighbours.py nets DATABASE TRUNK_REPORT SPACING_REPORT NET_LIST\n"
                 "       trunk_neighbours.py markers DATABASE DRC_REPORT KEPT_DRC_REPORT NET_LIST\n"
                 "       trunk_neighbours.py clearance DATABASE BOX_LIST")


if __name__ == "__main__":
    main()
