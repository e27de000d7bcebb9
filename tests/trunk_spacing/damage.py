"""Adds a new net to a copy of a routed database, with one minimum-width wire laid 0.45 um beside
a double-width trunk segment, away from the trunk net's pins: over the layer's minimum spacing,
under the trunk rule's. check_trunk_spacing.py must fail on it and name the new net.

usage: damage.py DATABASE OUTPUT
"""
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_clock_trunks import PIN_ACCESS_UM, clock_nets, load, pin_boxes, within  # noqa: E402
from check_trunk_spacing import net_shapes  # noqa: E402

GAP_UM = 0.45
LENGTH_UM = 4.0

if len(sys.argv) != 3:
    sys.exit(__doc__)
database, block = load(sys.argv[1])
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
classes = clock_nets(block)

# A long straight segment of a trunk net, well away from its pins
choice = None
for name in sorted(classes):
    net, kind = classes[name]
    if kind != "trunk":
        continue
    pins = pin_boxes(net)
    for layer_name, box in net_shapes(net, ("met3",)):
        rect = odb.Rect(*box)
        if rect.dx() >= 20 * dbu and not any(within(rect, pin, 20 * PIN_ACCESS_UM * dbu) for pin in pins):
            choice = (net, layer_name, rect)
            break
    if choice is not None:
        break
if choice is None:
    sys.exit("no horizontal met3 trunk segment of 20 um or more away from pins")
net, layer_name, rect = choice
layer = tech.findLayer(layer_name)
half_width = layer.getWidth() // 2
y = rect.yMax() + int(GAP_UM * dbu) + half_width
x = (rect.xMin() + rect.xMax()) // 2

victim = odb.dbNet.create(block, "trunk_spacing_fault")
wire = odb.dbWire.create(victim)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + int(LENGTH_UM * dbu), y)
encoder.end()
odb.write_db(database, sys.argv[2])
print("wire of trunk_spacing_fault laid %.2f um from %s on %s at (%.3f, %.3f)" % (
    GAP_UM, net.getName(), layer_name, x / dbu, y / dbu))
