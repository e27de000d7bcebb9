import sys

import odb

sys.path.insert(0, "flow")
import check_clock_trunks as trunks  # noqa: E402


RAW_RECT = 14


def patch_rects(wire):
    """Offsets of each patch rectangle, in wire order, from the raw wire codes: the decoder's
    getRect returns them through reference arguments, which Python cannot pass."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RAW_RECT:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


def decode(net):
    """The net's wire as a list of encoder calls"""
    rects = iter(patch_rects(net.getWire()))
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    calls = []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule()
            calls.append(("path", decoder.getLayer(), rule))
        elif opcode == odb.dbWireDecoder.POINT:
            calls.append(("point", *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            calls.append(("point", *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.VIA:
            calls.append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            calls.append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            calls.append(("rect", *next(rects)))
        elif opcode == odb.dbWireDecoder.ITERM:
            calls.append(("iterm", decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            calls.append(("bterm", decoder.getBTerm()))
        else:
            # Branches from junctions are not written by the detailed router.
            raise RuntimeError("net %s: wire op %d is not handled" % (net.getName(), opcode))
        opcode = decoder.next()
    return calls


def encode(net, calls, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for call in calls:
        kind = call[0]
        if kind == "path":
            layer, rule = call[1], call[2]
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif kind == "point":
            encoder.addPoint(*call[1:])
        elif kind == "via":
            encoder.addVia(call[1])
        elif kind == "tech_via":
            encoder.addTechVia(call[1])
        elif kind == "rect":
            encoder.addRect(*call[1:])
        elif kind == "iterm":
            encoder.addITerm(call[1])
        else:
            encoder.addBTerm(call[1])
    encoder.end()


RAW_COLOURS = (16, 17)


def raw_codes(net):
    """The wire's raw codes without path types and colour codes (sky130 has no colours), for a
    check that nothing but the type changed"""
    wire = net.getWire()
    codes = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        if opcode & 0x1F in RAW_COLOURS:
            continue
        codes.append((opcode & 0x1F, opcode & 0x80 if opcode & 0x1F in (7, 8) else 0, wire.getData(index)))
    return codes


# The detailed router reads a fixed wire back without its non-default rule, at the layer's
# minimum width, so it placed signal wires 0.23 um from the real edge of a double-width trunk
# wire (run 017: 42 met3 spacing violations in sign-off, none in the router's own count). Each
# double-width segment of a fixed trunk wire therefore also carries a patch rectangle of its
# real size, which the router reads as it is. The patch adds no metal, and make finish strips it
# before extraction and the GDS.
def wide_segments(net, tech):
    """(layer, box) of each double-width wire segment on the trunk layers"""
    found = []
    for layers, is_via, box in trunks.wire_shapes(net):
        if is_via or len(layers) != 1:
            continue
        name = next(iter(layers))
        if name not in trunks.TRUNK_LAYERS:
            continue
        layer = tech.findLayer(name)
        if min(box.dx(), box.dy()) >= 2 * layer.getWidth():
            found.append((layer, box))
    return found


def add_patches(net, tech, wire_type):
    segments = wide_segments(net, tech)
    if not segments:
        return 0
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    for layer, box in segments:
        x = box.xMin() + box.dx() // 2
        y = box.yMin() + box.dy() // 2
        encoder.newPath(layer, wire_type)
        encoder.addPoint(x, y)
        encoder.addRect(box.xMin() - x, box.yMin() - y, box.xMax() - x, box.yMax() - y)
    encoder.end()
    return len(segments)


def is_patch(calls, index):
    """The path at calls[index] is one point and a rectangle centred on it, of double width on a
    trunk layer, as add_patches writes it"""
    if index + 2 >= len(calls) or calls[index + 1][0] != "point" or calls[index + 2][0] != "rect":
        return False
    path, point, rect = calls[index], calls[index + 1], calls[index + 2]
    if path[2] is not None or path[1].getName() not in trunks.TRUNK_LAYERS or len(point) != 3:
        return False
    if index + 3 < len(calls) and calls[index + 3][0] != "path":
        return False
    x1, y1, x2, y2 = rect[1:]
    centred = abs(x1 + x2) <= 1 and abs(y1 + y2) <= 1
    return centred and min(x2 - x1, y2 - y1) == 2 * path[1].getWidth()


def is_fixed(net):
    return (net.getWire().getOpcode(0) & 0xE0) == 0x40


def strip_patches(net, tech):
    calls = decode(net)
    kept = []
    stripped = 0
    index = 0
    while index < len(calls):
        if calls[index][0] == "path" and is_patch(calls, index):
            stripped += 1
            index += 3
            continue
        kept.append(calls[index])
        index += 1
    if stripped:
        wire_type = "FIXED" if is_fixed(net) else "ROUTED"
        encode(net, kept, wire_type)
    return stripped


def marker_nets(path):
    """Nets named by the markers of a detailed route's report"""
    names = set()
    with open(path) as report:
        for line in report:
            if line.strip().startswith("srcs:"):
                names.update(source[4:] for source in line.split()[1:] if source.startswith("net:"))
    return names


def main():
    args = sys.argv[1:]
    if len(args) not in (3, 4) or args[0] not in ("FIXED", "ROUTED", "STRIP"):
        sys.exit("usage: trunk_wires.py FIXED|ROUTED|STRIP IN_DATABASE OUT_DATABASE [DRC_REPORT]")
    wire_type = args[0]
    database, block = trunks.load(args[1])
    tech = database.getTech()
    if wire_type == "STRIP":
        nets = stripped = 0
        for name, (net, kind) in sorted(trunks.clock_nets(block).items()):
            if kind == "trunk" and net.getWire() is not None:
                count = strip_patches(net, tech)
                stripped += count
                nets += count > 0
        odb.write_db(database, args[2])
        print("trunk patches stripped: %d on %d nets" % (stripped, nets))
        return
    # A trunk with a marker keeps a routed wire, so that the next detailed route can mend it.
    # A wire fixed by an earlier call already has its patches.
    with_markers = marker_nets(args[3]) if len(args) == 4 else set()
    changed = 0
    kept = 0
    already = 0
    patches = 0
    for name, (net, kind) in sorted(trunks.clock_nets(block).items()):
        if kind != "trunk" or net.getWire() is None:
            continue
        if name in with_markers:
            kept += 1
            continue
        if wire_type == "FIXED" and is_fixed(net):
            already += 1
            continue
        before = raw_codes(net)
        encode(net, decode(net), wire_type)
        if raw_codes(net) != before:
            sys.exit("net %s: wire codes changed beyond their type when written again" % name)
        changed += 1
        if wire_type == "FIXED":
            patches += add_patches(net, tech, wire_type)
    odb.write_db(database, args[2])
    print("trunk nets with %s wire: %d, left as they were for their markers: %d, fixed before: %d" % (
        wire_type, changed, kept, already))
    print("patches of double-width segments on fixed wires: %d" % patches)


if __name__ == "__main__":
    main()
