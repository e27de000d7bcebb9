import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Turn the first posterior SRAM of the north row so that its read pins face the die edge
north_row = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getOrient() == "MX"]
if not north_row:
    sys.exit("no mirrored SRAM found to damage")
turned = north_row[0]
corner = turned.getBBox()
turned.setPlacementStatus("PLACED")
turned.setOrient("R0")
turned.setLocation(corner.xMin(), corner.yMin())
turned.setPlacementStatus("FIRM")

# Turn the message SRAM nearest the west edge by a quarter
west = min((inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() != turned.getName()
            and inst.getOrient() == "R0"), key=lambda inst: (inst.getBBox().xMin(), -inst.getBBox().yMin()))
corner = west.getBBox()
west.setPlacementStatus("PLACED")
west.setOrient("R90")
west.setLocation(corner.xMin() + corner.getDY(), corner.yMin())
west.setPlacementStatus("FIRM")

# Put one tap cell into the keep-out corner
core = block.getCoreArea()
tap = next(inst for inst in block.getInsts() if "tapvpwrvgnd" in inst.getMaster().getName())
tap.setPlacementStatus("PLACED")
tap.setLocation(core.xMax() - 100000, core.yMax() - 100000)

odb.write_db(database, target)
print("damaged %s, %s and %s into %s" % (turned.getName(), west.getName(), tap.getName(), target))
