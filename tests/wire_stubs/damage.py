"""Adds one undrawn one-point path to a copy of a routed database: the first trunk net with the
clock rule gets a met3 path of one point with an extension, near its first pin but outside every
met3 shape of its wire, as the router writes a via landing's minimum-area patch.
wire_stubs.py --check must fail on it.

usage: damage.py DATABASE OUTPUT
"""
import sys

import odb

if len(sys.argv) != 3:
    sys.exit(__doc__)
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
net = next((net for net in sorted(block.getNets(), key=lambda n: n.getName())
            if net.getNonDefaultRule() is not None and net.getWire() is not None and net.getITerms()), None)
if net is None:
    sys.exit("no routed net with a non-default rule")
layer = tech.findLayer("met3")
rule = net.getNonDefaultRule().getLayerRule(layer)
box = net.getITerms()[0].getBBox()

# A trunk laid on met3 may already cover the spot beside its pin, which would hide the stub.
covers = []
paths = odb.dbWirePathItr()
paths.begin(net.getWire())
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
while paths.getNextPath(path):
    while paths.getNextShape(shape):
        if not shape.shape.isVia() and shape.shape.getTechLayer() == layer:
            covers.append(shape.shape.getBox())
spots = [((box.xMin() // 10) * 10 + dx, (box.yMin() // 10) * 10 + dy)
         for step in range(2000, 40001, 2000) for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step))]
x, y = next(((x, y) for x, y in spots
             if not any(c.xMin() <= x <= c.xMax() and c.yMin() <= y <= c.yMax() for c in covers)), (None, None))
if x is None:
    sys.exit("no free met3 spot within 40 um of the first pin of %s" % net.getName())
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
if rule is not None:
    encoder.newPath(layer, "ROUTED", rule)
else:
    encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y, 300)
encoder.end()
odb.write_db(database, sys.argv[2])
print("one-point met3 path added to %s at (%.3f, %.3f)" % (net.getName(), x / 1000.0, y / 1000.0))
