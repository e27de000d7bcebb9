import argparse
import sys

import odb

TARGET_UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.02
DIE_ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 400.0
KEEPOUT_LAYERS = ("met1", "met2", "met3", "met4")
TOP_SIGNAL_LAYER = "met4"
MAX_CHAIN_LENGTH = 400
DEC_CLK_CHAINS = 39
PIN_SIDES = (("llr_", "west"), ("hd_", "east"), ("", "south"))
READ_PINS = "dout1["
UPRIGHT_ORIENTS = ("R0", "MX")
BUFFER_MASTERS = ("__buf_", "__clkbuf_", "__dlygate", "__dlymetal")
INVERTER_MASTERS = ("__inv_", "__clkinv_")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems):
        if problems:
            self.failed += 1
            print("FAIL %s" % name)
            for problem in problems[:20]:
                print("    %s" % problem)
            if len(problems) > 20:
                print("    ... and %d more" % (len(problems) - 20))
        else:
            self.passed += 1
            print("pass %s" % name)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("cannot read a design from %s" % path)
    return database, chip.getBlock()


def overlaps(box, other):
    return box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax()


def area(box):
    return float(box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def keepout_of(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft() or box.xMax() != core.xMax() or box.yMax() != core.yMax():
            continue
        if box.xMax() - box.xMin() >= KEEPOUT_UM * dbu and box.yMax() - box.yMin() >= KEEPOUT_UM * dbu:
            return box
    return None


def check_outline(report, block):
    die = block.getDieArea()
    aspect = (die.xMax() - die.xMin()) / float(die.yMax() - die.yMin())
    problems = []
    if abs(aspect - DIE_ASPECT) > DIE_ASPECT * ASPECT_TOLERANCE:
        problems.append("die is %.3f times as wide as tall (%.2f)" % (aspect, DIE_ASPECT))
    report.item("outline: die aspect %.3f" % aspect, problems)


def check_utilization(report, block, keepout):
    core = block.getCoreArea()
    cells = sum(area(inst.getBBox()) for inst in block.getInsts())
    free = area(core) - area(keepout)
    utilization = cells / free
    problems = []
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append("cells and macros take %.1f%% of the core less the keep-out (%.0f%% +- %.0f)"
                        % (100 * utilization, 100 * TARGET_UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    report.item("utilization at the start of placement: %.1f%%" % (100 * utilization), problems)


def check_keepout(report, block, keepout):
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    problems = []
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), keepout):
            problems.append("instance %s (%s) lies in the keep-out" % (inst.getName(), inst.getMaster().getName()))
    for row in block.getRows():
        if overlaps(row.getBBox(), keepout):
            problems.append("row %s enters the keep-out" % row.getName())
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and obstruction.getBBox().xMin() <= keepout.xMin() and obstruction.getBBox().yMin() <= keepout.yMin()
               and obstruction.getBBox().xMax() >= die.xMax() and obstruction.getBBox().yMax() >= die.yMax()}
    for layer in KEEPOUT_LAYERS:
        if layer not in blocked:
            problems.append("no routing blockage on %s over the keep-out" % layer)
    keepout_levels = {tech.findLayer(name).getRoutingLevel() for name in KEEPOUT_LAYERS}
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() in keepout_levels and overlaps(shape, keepout):
                    problems.append("%s wire of %s in the keep-out" % (layer.getName(), net.getName()))
        wire = net.getWire()
        if wire is not None and overlaps(wire.getBBox(), keepout):
            problems.append("signal wire of %s crosses the keep-out" % net.getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() in keepout_levels and overlaps(box, keepout):
                        problems.append("pin %s lies in the keep-out" % bterm.getName())
    report.item("keep-out: no cells, macros, rows or met1 to met4 in the north-east 400 x 400 um", problems)


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(report, block):
    die = block.getDieArea()
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next(side for prefix, side in PIN_SIDES if name.startswith(prefix))
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append("%s has no pin" % name)
            continue
        for box in boxes:
            found = side_of(box, die)
            if found != wanted:
                problems.append("%s is on the %s edge (%s)" % (name, found, wanted))
            if box.getTechLayer().getRoutingLevel() > top_level:
                problems.append("%s is on %s, above %s" % (name, box.getTechLayer().getName(), TOP_SIGNAL_LAYER))
    report.item("pins: LLRs west, hard decisions east, all others south, none above %s" % TOP_SIGNAL_LAYER, problems)


def check_routing_layers(report, block):
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    problems = []
    if block.getMaxRoutingLayer() != top_level:
        problems.append("the flow's signal layers end at routing level %d (%s is %d)"
                        % (block.getMaxRoutingLayer(), TOP_SIGNAL_LAYER, top_level))
    if block.getMaxLayerForClock() > top_level:
        problems.append("the flow's clock layers end at routing level %d (%s is %d)"
                        % (block.getMaxLayerForClock(), TOP_SIGNAL_LAYER, top_level))
    report.item("routing layers: signals and clocks on %s at most" % TOP_SIGNAL_LAYER, problems)


def check_macros(report, block):
    die = block.getDieArea()
    problems = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 10:
        problems.append("%d macros placed (10)" % len(macros))
    for inst in macros:
        box = inst.getBBox()
        if inst.getOrient() not in UPRIGHT_ORIENTS:
            problems.append("%s is placed %s, not upright (%s)" % (inst.getName(), inst.getOrient(), " or ".join(UPRIGHT_ORIENTS)))
        read = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith(READ_PINS)]
        if not read:
            problems.append("%s has no %s pins" % (inst.getName(), READ_PINS.rstrip("[")))
            continue
        read_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in read) / len(read)
        read_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in read) / len(read)
        face = side_of(odb.Rect(int(read_x), int(read_y), int(read_x), int(read_y)), box)
        edge_distance = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }
        nearest = min(edge_distance, key=edge_distance.get)
        if face == nearest:
            problems.append("%s (%s) has its read pins on its %s face, towards the nearest die edge"
                            % (inst.getName(), inst.getOrient(), face))
    report.item("macros: upright, read pins (dout1) away from the nearest die edge", problems)


def is_buffer(inst):
    return any(key in inst.getMaster().getName() for key in BUFFER_MASTERS)


def is_flip_flop(inst):
    name = inst.getMaster().getName()
    return name.startswith("sky130_fd_sc_hd__") and ("__df" in name or "__sdf" in name)


def clock_root(net, seen=None):
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return None
    seen.add(net.getName())
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if "sdlclkp" in master or "dlclkp" in master:
            upstream = inst.findITerm("CLK")
        elif is_buffer(inst) or any(key in master for key in INVERTER_MASTERS):
            upstream = inst.findITerm("A")
        else:
            return None
        return clock_root(upstream.getNet(), seen)
    return None


def next_in_chain(net, seen):
    """The scan flip-flop whose SCD the net reaches, through buffers, or the scan output port."""
    if net is None or net.getName() in seen:
        return None, None
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            return None, bterm.getName()
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
            return iterm.getInst(), None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            found, port = next_in_chain(inst.findITerm("X").getNet(), seen)
            if found is not None or port is not None:
                return found, port
    return None, None


def check_scan(report, block):
    problems = []
    flops = [inst for inst in block.getInsts() if is_flip_flop(inst)]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    for name in plain:
        problems.append("flip-flop %s has no scan input" % name)
    on_chain = set()
    lengths = []
    chain = 0
    while block.findBTerm("scan_in[%d]" % chain) is not None:
        expected = "dec_clk" if chain < DEC_CLK_CHAINS else "hclk"
        net = block.findBTerm("scan_in[%d]" % chain).getNet()
        members = []
        seen = set()
        while True:
            inst, port = next_in_chain(net, seen)
            if port is not None:
                if port != "scan_out[%d]" % chain:
                    problems.append("chain %d ends on %s" % (chain, port))
                break
            if inst is None:
                problems.append("chain %d is broken after %d flip-flops" % (chain, len(members)))
                break
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        clocks = {clock_root(member.findITerm("CLK").getNet()) for member in members}
        if len(members) > MAX_CHAIN_LENGTH:
            problems.append("chain %d holds %d flip-flops (at most %d)" % (chain, len(members), MAX_CHAIN_LENGTH))
        if clocks != {expected}:
            problems.append("chain %d is clocked by %s (%s only)" % (chain, ", ".join(sorted(map(str, clocks))), expected))
        if members and members[-1].getName().endswith(".stage1_reg"):
            problems.append("chain %d ends on the synchronizer first stage %s" % (chain, members[-1].getName()))
        on_chain.update(member.getName() for member in members)
        lengths.append(len(members))
        chain += 1
    if chain != DEC_CLK_CHAINS + 1:
        problems.append("%d scan chains (%d)" % (chain, DEC_CLK_CHAINS + 1))
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    for name in missing:
        problems.append("flip-flop %s is on no chain" % name)
    summary = "%d chains, %d to %d flip-flops" % (len(lengths), min(lengths or [0]), max(lengths or [0]))
    report.item("scan: %s, one clock each, at most %d" % (summary, MAX_CHAIN_LENGTH), problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="database at the start of placement")
    parser.add_argument("--placed", required=True, help="placed database")
    arguments = parser.parse_args()

    report = Report()
    _, start = load(arguments.start)
    _, placed = load(arguments.placed)

    keepout = keepout_of(placed)
    report.item("keep-out blockage found", [] if keepout else ["no hard placement blockage of 400 x 400 um at the core's north-east corner"])
    check_outline(report, placed)
    if keepout is not None:
        check_utilization(report, start, keepout_of(start) or keepout)
        check_keepout(report, placed, keepout)
    check_pins(report, placed)
    check_routing_layers(report, placed)
    check_macros(report, placed)
    check_scan(report, placed)

    print("check_floorplan: %d passed, %d failed" % (report.passed, report.failed))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
