import argparse
import collections
import os
import sys

import odb

SUPPLY_PIN_LAYER = "met5"


class LefError(Exception):
    pass


def read_lef(path):
    """Pins and obstructions of the one macro in an abstract LEF, in database units."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError("cannot read %s: %s" % (path, error))
    macro = None
    size = None
    units = None
    pins = {}
    obstructions = []
    context = []
    layer = None
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        where = context[-1] if context else "library"
        try:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and where == "library" and words[-1] == ";":
                continue
            if keyword == "UNITS" and where == "library" and len(words) == 1:
                context.append("units")
            elif keyword == "DATABASE" and where == "units" and words[1] == "MICRONS" and words[-1] == ";":
                units = int(words[2])
            elif keyword == "MACRO" and where == "library" and len(words) == 2 and macro is None:
                macro = words[1]
                context.append("macro")
            elif keyword in ("FOREIGN", "CLASS", "ORIGIN") and where == "macro" and words[-1] == ";":
                continue
            elif keyword == "SIZE" and where == "macro" and words[2] == "BY" and words[-1] == ";":
                size = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif keyword == "PIN" and where == "macro" and len(words) == 2:
                pin = pins.setdefault(words[1], {"use": None, "shapes": []})
                context.append("pin")
            elif keyword == "DIRECTION" and where == "pin" and words[-1] == ";":
                continue
            elif keyword == "USE" and where == "pin" and words[-1] == ";":
                pin["use"] = words[1]
            elif keyword == "PORT" and where == "pin" and len(words) == 1:
                context.append("port")
                layer = None
            elif keyword == "OBS" and where == "macro" and len(words) == 1:
                context.append("obs")
                layer = None
            elif keyword == "LAYER" and where in ("port", "obs") and words[-1] == ";":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and where in ("port", "obs") and layer and words[-1] == ";":
                values = [to_dbu(word, units) for word in words[1:-1]]
                if keyword == "RECT" and len(values) != 4 or keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    raise ValueError
                xs, ys = values[0::2], values[1::2]
                shape = (layer, min(xs), min(ys), max(xs), max(ys), keyword)
                (pin["shapes"] if where == "port" else obstructions).append(shape)
            elif keyword == "END" and context and (len(words) == 1 or where in ("units", "macro", "pin")):
                ended = context.pop()
                if ended == "macro" and words[1:] != [macro] or ended == "pin" and len(words) != 2 \
                        or ended == "units" and words[1:] != ["UNITS"]:
                    raise ValueError
            elif keyword == "END" and where == "library" and words[1:] == ["LIBRARY"]:
                continue
            else:
                raise ValueError
        except (ValueError, IndexError, TypeError):
            raise LefError("%s line %d not understood: %s" % (path, number, line.strip()))
    if context or macro is None or size is None:
        raise LefError("%s ends inside a statement or has no macro" % path)
    return macro, size, pins, obstructions


def to_dbu(word, units):
    if units is None:
        raise ValueError
    return round(float(word) * units)


def keepout_of(block):
    """The corner under each hard placement blockage, out to the edge of the routing blockages
    over it, and the layers from the bottom of the stack up to the highest of those."""
    tech = block.getDataBase().getTech()
    order = [layer.getName() for layer in tech.getLayers()]
    found = []
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        corner = blockage.getBBox()
        box = [corner.xMin(), corner.yMin(), corner.xMax(), corner.yMax()]
        highest = -1
        for obstruction in block.getObstructions():
            shape = obstruction.getBBox()
            if shape.getTechLayer() is None or not (shape.xMin() <= corner.xMin() and shape.yMin() <= corner.yMin()
                                                    and shape.xMax() >= corner.xMax() and shape.yMax() >= corner.yMax()):
                continue
            box = [min(box[0], shape.xMin()), min(box[1], shape.yMin()), max(box[2], shape.xMax()), max(box[3], shape.yMax())]
            highest = max(highest, order.index(shape.getTechLayer().getName()))
        if highest >= 0:
            found.append((tuple(box), order[:highest + 1]))
    return found


def overlaps(shape, box):
    return shape[1] < box[2] and box[0] < shape[3] and shape[2] < box[3] and box[1] < shape[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="database the abstract was written from")
    parser.add_argument("lef", help="abstract LEF")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        sys.exit("FAIL missing database %s" % arguments.database)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit("FAIL cannot read a design from %s" % arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    try:
        macro, size, pins, obstructions = read_lef(arguments.lef)
    except LefError as error:
        print("FAIL %s" % error)
        print("check_abstract: 0 passed, 1 failed")
        sys.exit(1)

    results = []

    # OUTLINE
    die = block.getDieArea()
    problems = []
    if macro != block.getName():
        problems.append("macro %s, the database's block is %s" % (macro, block.getName()))
    if size != (die.xMax(), die.yMax()):
        problems.append("size %.3f x %.3f um, the die is %.3f x %.3f um" % (size[0] / dbu, size[1] / dbu, die.xMax() / dbu, die.yMax() / dbu))
    results.append(("outline: macro %s, %.2f x %.2f um" % (macro, size[0] / dbu, size[1] / dbu), problems))

    # PINS
    terminals = {bterm.getName(): bterm for bterm in block.getBTerms()}
    problems = ["terminal %s has no pin" % name for name in sorted(terminals) if name not in pins]
    problems += ["pin %s is no terminal of the block" % name for name in sorted(pins) if name not in terminals]
    problems += ["pin %s has no shape" % name for name in sorted(pins) if not pins[name]["shapes"]]
    results.append(("pins: one for each of the %d terminals" % len(terminals), problems))

    # SUPPLY PINS
    supplies = sorted(net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND"))
    problems = [] if supplies else ["the database has no supply net"]
    for name in supplies:
        pin = pins.get(name)
        if pin is None:
            problems.append("supply %s has no pin" % name)
            continue
        expected = block.findNet(name).getSigType()
        if pin["use"] != expected:
            problems.append("pin %s has USE %s (%s)" % (name, pin["use"], expected))
        layers = collections.Counter(shape[0] for shape in pin["shapes"])
        if set(layers) != {SUPPLY_PIN_LAYER}:
            problems.append("pin %s has shapes on %s (%s only)" % (name, ", ".join(sorted(layers)) or "no layer", SUPPLY_PIN_LAYER))
    results.append(("supply pins %s on %s" % (" and ".join(supplies), SUPPLY_PIN_LAYER), problems))

    # KEEP-OUT
    keepouts = keepout_of(block)
    problems = [] if keepouts else ["no hard placement blockage with routing blockages over it in the database"]
    for box, layers in keepouts:
        inside = [("OBS", shape) for shape in obstructions if shape[0] in layers and overlaps(shape, box)]
        inside += [("pin " + name, shape) for name, pin in pins.items() for shape in pin["shapes"]
                   if shape[0] in layers and overlaps(shape, box)]
        for owner, shape in inside:
            bounds = "bounding box of a POLYGON" if shape[5] == "POLYGON" else "RECT"
            problems.append("%s %s %.3f %.3f %.3f %.3f on %s lies in the keep-out"
                            % (owner, bounds, shape[1] / dbu, shape[2] / dbu, shape[3] / dbu, shape[4] / dbu, shape[0]))
    described = "; ".join("%.2f %.2f to %.2f %.2f um, %s to %s" % (box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu, layers[0], layers[-1])
                          for box, layers in keepouts)
    results.append(("keep-out clear: %s" % (described or "none found"), problems))

    # REPORT
    counts = collections.Counter(shape[0] for shape in obstructions)
    print("OBS shapes by layer: %s" % ", ".join("%s %d" % (layer, counts[layer]) for layer in sorted(counts)))
    failed = 0
    for name, problems in results:
        print("%s %s" % ("FAIL" if problems else "pass", name))
        for problem in problems[:20]:
            print("    %s" % problem)
        if len(problems) > 20:
            print("    ... and %d more" % (len(problems) - 20))
        failed += bool(problems)
    print("check_abstract: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
