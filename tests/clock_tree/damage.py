import sys

import odb

sys.path.insert(0, "flow")
from check_clock_trunks import clock_nets, load  # noqa: E402

# TRUNK ON THE WRONG LAYER

# The first trunk net in name order that a cell drives loses its non-default rule, and its wire is replaced by one
# long met2 segment from its driver. The trunk check must report both.
if len(sys.argv) != 4:
    sys.exit("usage: damage.py DATABASE OUTPUT MODE (trunk, gate_feed, open or skew)")
database, block = load(sys.argv[1])
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
classes = clock_nets(block)
mode = sys.argv[3]

def feeds_only_gates(net):
    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()
             and "__diode_" not in iterm.getInst().getMaster().getName()]
    return loads and all("dlclkp_" in iterm.getInst().getMaster().getName()
                         and iterm.getMTerm().getName() == "CLK" for iterm in loads)


# A net that drives only clock gates has a clock level below it, so it is a trunk net and is
# damaged in the same way in mode gate_feed.
if mode in ("trunk", "gate_feed"):
    names = sorted(name for name, (net, kind) in classes.items() if kind == "trunk"
                   and any(iterm.isOutputSignal() for iterm in net.getITerms())
                   and feeds_only_gates(net) == (mode == "gate_feed"))
    if not names:
        sys.exit("no %s net found" % mode)
    name = names[0]
    net = classes[name][0]
    net.setNonDefaultRule(None)
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    found, x, y = driver.getAvgXY()
    if not found:
        sys.exit("driver of %s has no pin shape" % name)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("met2"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + 200 * dbu)
    encoder.end()
    print("damaged trunk net %s" % name)

# OPEN TRUNK NET

# The first trunk net in name order keeps its rule and its wire, but one clock gate or buffer that
# it feeds moves 20 um east, off the wire's end: the net is open, as run 009's antenna stage left
# 188 trunk nets, and the connectivity count must report it.
elif mode == "open":
    names = sorted(name for name, (net, kind) in classes.items() if kind == "trunk"
                   and net.getWire() is not None and any(iterm.isOutputSignal() for iterm in net.getITerms()))
    if not names:
        sys.exit("no routed trunk net found")
    name = names[0]
    net = classes[name][0]
    load = next((iterm for iterm in net.getITerms() if not iterm.isOutputSignal()
                 and "__diode_" not in iterm.getInst().getMaster().getName()), None)
    if load is None:
        sys.exit("%s has no load" % name)
    inst = load.getInst()
    x, y = inst.getLocation()
    inst.setLocation(x + 20 * dbu, y)
    print("damaged trunk net %s: %s moved 20 um east" % (name, inst.getName()))

# SLOW LEAF DRIVER

# The first leaf buffer of dec_clk becomes a delay cell of the same pins, which delays its
# registers by well over the skew limit.
elif mode == "skew":
    slow = database.findMaster("sky130_fd_sc_hd__clkdlybuf4s50_1")
    inst = block.findInst("dec_clk_leaf_1")
    if inst is None or slow is None:
        sys.exit("dec_clk_leaf_1 or the delay cell is missing")
    if not inst.swapMaster(slow):
        sys.exit("could not swap dec_clk_leaf_1")
    print("dec_clk_leaf_1 is now %s" % slow.getName())
else:
    sys.exit("unknown mode %s" % mode)

odb.write_db(database, sys.argv[2])
