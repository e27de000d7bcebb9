"""Adds one undrawn one-point path to a copy of a routed database: the first trunk net with the
clock rule gets a met3 path of one point with an extension, 2 um to the east of its first pin,
as the router writes a via landing's minimum-area patch. wire_stubs.py --check must fail on it.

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
x = (box.xMin() // 10) * 10 + 2000
y = (box.yMin() // 10) * 10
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
