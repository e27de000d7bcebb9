import re
import sys

import odb

CLOCK_PORTS = ("dec_clk", "hclk")
TRUNK_LAYERS = ("met3", "met4")
ACCESS_LAYERS = ("li1", "met1", "met2")
PIN_ACCESS_UM = 5.0
REPEATER = re.compile(r"__(clkbuf|clkinv|clkdlybuf4s\d+|buf|inv|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
DIODE = re.compile(r"__diode_\d+$")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("cannot read a design from %s" % path)
    return database, chip.getBlock()


def output_of(inst):
    for name in ("X", "Y", "GCLK"):
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm
    return None


def clock_nets(block):
    """Each clock net below the clock ports with its class: leaf when every load is a clock pin
    of a register or an SRAM, trunk when it drives a clock gate or a clock buffer. Antenna
    diodes count as no load."""
    classes = {}
    pending = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit("clock port %s is missing or unconnected" % port)
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in classes:
            continue
        kind = "leaf"
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if DIODE.search(master):
                continue
            if REPEATER.search(master) or (CLOCK_GATE.search(master) and iterm.getMTerm().getName() == "CLK"):
                kind = "trunk"
            else:
                continue
            output = output_of(inst)
            if output is not None and output.getNet() is not None:
                pending.append(output.getNet())
        classes[net.getName()] = (net, kind)
    return classes


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    return boxes


def pin_nodes(net):
    """(layers, box) of each pin of the net, its layers from the pin's own shapes"""
    nodes = []
    for iterm in net.getITerms():
        layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for geometry in mpin.getGeometry() if geometry.getTechLayer() is not None}
        nodes.append((layers, iterm.getBBox()))
    for bterm in net.getBTerms():
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        nodes.append((layers, bterm.getBBox()))
    return nodes


def pieces(shapes, pins):
    """Number of separate pieces that the net's pins fall into, joining shapes that share a
    layer and touch or overlap; a via joins its two metal layers."""
    nodes = [(layers, box) for layers, is_via, box in shapes] + pins
    parent = list(range(len(nodes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    order = sorted(range(len(nodes)), key=lambda i: nodes[i][1].xMin())
    active = []
    for i in order:
        layers, box = nodes[i]
        active = [j for j in active if nodes[j][1].xMax() >= box.xMin()]
        for j in active:
            other_layers, other = nodes[j]
            if layers & other_layers and other.yMin() <= box.yMax() and box.yMin() <= other.yMax():
                parent[root(i)] = root(j)
        active.append(i)
    first_pin = len(shapes)
    return len({root(first_pin + k) for k in range(len(pins))})


def within(box, pin, reach):
    """The whole shape lies within reach of the pin, so a long wire that merely starts at a pin
    is not taken for pin access."""
    return (box.xMin() >= pin.xMin() - reach and box.xMax() <= pin.xMax() + reach
            and box.yMin() >= pin.yMin() - reach and box.yMax() <= pin.yMax() + reach)


def wire_shapes(net):
    """(layer name, is via, box) of every shape of the net's routed wire"""
    wire = net.getWire()
    if wire is None:
        return None
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                found.append((layers, True, item.getBox()))
            else:
                found.append(({item.getTechLayer().getName()}, False, item.getBox()))
    return found


def rule_problems(net, tech):
    rule = net.getNonDefaultRule()
    if rule is None:
        return ["has no non-default rule"]
    problems = []
    for name in TRUNK_LAYERS:
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            problems.append("rule %s sets nothing on %s" % (rule.getName(), name))
            continue
        if layer_rule.getWidth() < 2 * layer.getWidth():
            problems.append("rule %s width on %s is under twice the minimum" % (rule.getName(), name))
        if layer_rule.getSpacing() < 2 * layer.getSpacing():
            problems.append("rule %s spacing on %s is under twice the minimum" % (rule.getName(), name))
    return problems


def main():
    # With --opens-only the report judges only whether each clock net's pins are joined by its
    # wire; the flow runs it so between stages.
    args = sys.argv[1:]
    opens_only = args[:1] == ["--opens-only"]
    if opens_only:
        args = args[1:]
    if len(args) != 2:
        sys.exit("usage: check_clock_trunks.py [--opens-only] DATABASE REPORT")
    sys.argv[1:] = args
    database, block = load(sys.argv[1])
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    reach = PIN_ACCESS_UM * dbu
    classes = clock_nets(block)
    if opens_only:
        lines = ["clock nets of %s: pins and the pieces of wire that join them; every net in one piece" % block.getName()]
    else:
        lines = ["clock nets of %s: layers with wire length (um) and widths (um); trunk nets on %s only, "
                 "other layers only within %.1f um of a pin of the net; every net's pins joined by its wire" % (
                     block.getName(), " and ".join(TRUNK_LAYERS), PIN_ACCESS_UM)]
    exceptions = []
    counts = {"leaf": 0, "trunk": 0}
    for name in sorted(classes):
        net, kind = classes[name]
        counts[kind] += 1
        shapes = wire_shapes(net)
        rule = net.getNonDefaultRule()
        rule_name = rule.getName() if rule is not None else "-"
        if shapes is None:
            if kind == "trunk":
                exceptions.append("%s: not routed" % name)
            lines.append("%-5s %-60s %-12s not routed" % (kind, name, rule_name))
            continue
        boxes = pin_boxes(net)
        pin_count = len(boxes)
        joined = pieces(shapes, pin_nodes(net))
        open_problem = ["open: its %d pins lie in %d separate pieces of wire" % (pin_count, joined)] if joined > 1 else []
        if opens_only:
            lines.append("%-5s %-60s %d pins, %d piece%s%s" % (kind, name, pin_count, joined, "" if joined == 1 else "s",
                                                              " EXCEPTION" if open_problem else ""))
            for problem in open_problem:
                lines.append("      %s" % problem)
                exceptions.append("%s: %s" % (name, problem))
            continue
        length = {}
        widths = {}
        problems = []
        for layers, is_via, box in shapes:
            near_pin = any(within(box, pin, reach) for pin in boxes)
            if is_via:
                if kind == "trunk" and not near_pin and not layers <= set(TRUNK_LAYERS):
                    problems.append("via %s at (%.2f, %.2f) away from pins" % (
                        "-".join(sorted(layers)), box.xMin() / dbu, box.yMin() / dbu))
                continue
            layer = next(iter(layers))
            width = min(box.dx(), box.dy())
            length[layer] = length.get(layer, 0.0) + max(box.dx(), box.dy()) / dbu
            widths.setdefault(layer, set()).add(width / dbu)
            if kind != "trunk":
                continue
            if layer in TRUNK_LAYERS:
                if width < 2 * tech.findLayer(layer).getWidth() and not near_pin:
                    problems.append("%s segment %.2f um wide at (%.2f, %.2f)" % (
                        layer, width / dbu, box.xMin() / dbu, box.yMin() / dbu))
            elif layer in ACCESS_LAYERS and near_pin:
                continue
            else:
                problems.append("%s segment %.2f um long at (%.2f, %.2f)" % (
                    layer, max(box.dx(), box.dy()) / dbu, box.xMin() / dbu, box.yMin() / dbu))
        if kind == "trunk":
            problems = rule_problems(net, tech) + problems
        problems = open_problem + problems
        summary = " | ".join("%s %.1f w %s" % (layer, length[layer], ",".join("%.2f" % w for w in sorted(widths[layer])))
                             for layer in sorted(length))
        lines.append("%-5s %-60s %-12s %s%s" % (kind, name, rule_name, summary, " EXCEPTION" if problems else ""))
        for problem in problems:
            lines.append("      %s" % problem)
            exceptions.append("%s: %s" % (name, problem))
    if counts["trunk"] == 0:
        exceptions.append("no trunk nets found below %s" % ", ".join(CLOCK_PORTS))
    lines.append("")
    lines.append("%d trunk nets, %d leaf nets, %d exceptions" % (counts["trunk"], counts["leaf"], len(exceptions)))
    lines.append("FAIL" if exceptions else "PASS")
    with open(sys.argv[2], "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-2])
    if exceptions:
        for exception in exceptions[:20]:
            print("  " + exception)
        sys.exit("FAIL: clock trunk rule broken, see %s" % sys.argv[2])
    print("PASS")


if __name__ == "__main__":
    main()
