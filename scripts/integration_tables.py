import argparse
import bisect
import collections
import hashlib
import os
import re
import sys

SCRIPT = "scripts/integration_tables.py"
TARGET_CLOCK = "dec_clk"
SUPPLIES = ("VPWR", "VGND")
EDGES = ("west", "east", "south", "north")

# Ports of each interface, in table order. Ports that match none of these or of UNTABULATED
# stop the script, so that a new port cannot drop out of the tables unseen.
INTERFACES = (
    ("issue", r"iss_"),
    ("result", r"res_"),
    ("LLRs", r"llr_"),
    ("hard decisions", r"hd_"),
    ("AHB-Lite", r"ahb_"),
    ("AHB-Lite reset", r"hresetn$"),
)
UNTABULATED = r"(scan_|dec_rst_n$)"


class InputError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError("missing %s %s" % (what, path))
    with open(path) as stream:
        return stream.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bit_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_ranges(names):
    """Port names folded into bus ranges, e.g. res_data[29:17], ahb_hresp."""
    bits = collections.defaultdict(list)
    for name in names:
        base, index = bit_key(name)
        bits[base].append(index)
    folded = []
    for base in sorted(bits):
        indices = bits[base]
        if None in indices:
            folded.append(base)
            continue
        indices.sort(reverse=True)
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous - 1:
                previous = index
                continue
            folded.append("%s[%d]" % (base, start) if start == previous else "%s[%d:%d]" % (base, start, previous))
            start = previous = index
    return ", ".join(folded)


# MANIFEST

def read_manifest(path):
    run = commit = tree = None
    checksums = {}
    for number, line in enumerate(read_text(path, "hand-off manifest").splitlines(), 1):
        words = line.split()
        if line.startswith("# run "):
            run = line[len("# run "):].strip()
        elif line.startswith("# commit "):
            match = re.fullmatch(r"# commit ([0-9a-f]{40}), tree (.+)", line)
            if not match:
                raise InputError("%s line %d not understood: %s" % (path, number, line))
            commit, tree = match.groups()
        elif line.startswith("#"):
            continue
        elif len(words) == 3 and re.fullmatch(r"[0-9a-f]{64}", words[0]) and words[1].isdigit():
            checksums[words[2]] = words[0]
        else:
            raise InputError("%s line %d not understood: %s" % (path, number, line))
    if run is None or commit is None:
        raise InputError("%s names no run or no commit" % path)
    return run, commit, tree, checksums


def check_against_manifest(path, checksums, manifest):
    name = os.path.basename(path)
    if name not in checksums:
        raise InputError("%s is not listed in %s" % (name, manifest))
    if sha256(path) != checksums[name]:
        raise InputError("%s differs from the hand-off's copy listed in %s" % (path, manifest))


# ABSTRACT

def read_lef(path):
    """SIZE and the pins of the one macro in an abstract LEF, in um."""
    lines = read_text(path, "abstract").splitlines()
    macro = size = None
    pins = {}
    context = []
    pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        where = context[-1] if context else "library"
        try:
            if where == "obs":
                if words == ["END"]:
                    context.pop()
                elif keyword not in ("LAYER", "RECT", "POLYGON") or words[-1] != ";":
                    raise ValueError
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and where == "library" and words[-1] == ";":
                continue
            elif keyword == "UNITS" and where == "library" and len(words) == 1:
                context.append("units")
            elif keyword == "DATABASE" and where == "units" and words[-1] == ";":
                continue
            elif keyword == "MACRO" and where == "library" and len(words) == 2 and macro is None:
                macro = words[1]
                context.append("macro")
            elif keyword in ("FOREIGN", "CLASS") and where == "macro" and words[-1] == ";":
                continue
            elif keyword == "ORIGIN" and where == "macro" and words[-1] == ";":
                if float(words[1]) != 0 or float(words[2]) != 0:
                    raise InputError("%s line %d: an ORIGIN other than 0 0 is not handled" % (path, number))
            elif keyword == "SIZE" and where == "macro" and words[2] == "BY" and words[-1] == ";":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and where == "macro" and len(words) == 2:
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
                context.append("pin")
            elif keyword == "DIRECTION" and where == "pin" and words[-1] == ";":
                pin["direction"] = words[1]
            elif keyword == "USE" and where == "pin" and words[-1] == ";":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA") and where == "pin" and words[-1] == ";":
                continue
            elif keyword == "PORT" and where == "pin" and len(words) == 1:
                context.append("port")
                layer = None
            elif keyword == "LAYER" and where == "port" and words[-1] == ";":
                layer = words[1]
            elif keyword == "RECT" and where == "port" and layer and len(words) == 6 and words[-1] == ";":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "OBS" and where == "macro" and len(words) == 1:
                context.append("obs")
            elif keyword == "END" and where == "port" and len(words) == 1:
                context.pop()
            elif keyword == "END" and where == "pin" and len(words) == 2:
                context.pop()
            elif keyword == "END" and where == "units" and words[1:] == ["UNITS"]:
                context.pop()
            elif keyword == "END" and where == "macro" and words[1:] == [macro]:
                context.pop()
            elif keyword == "END" and where == "library" and words[1:] == ["LIBRARY"]:
                continue
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError("%s line %d not understood: %s" % (path, number, line.strip()))
    if context:
        raise InputError("%s ends inside a %s section" % (path, context[-1]))
    if macro is None or size is None:
        raise InputError("%s has no macro or no SIZE" % path)
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise InputError("%s: pin %s has no RECT" % (path, name))
        if pin["direction"] is None:
            raise InputError("%s: pin %s has no DIRECTION" % (path, name))
    return macro, size, pins


def edge_of(name, shapes, size):
    touched = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 0:
            touched.add("west")
        if x1 >= size[0]:
            touched.add("east")
        if y0 <= 0:
            touched.add("south")
        if y1 >= size[1]:
            touched.add("north")
    if len(touched) != 1:
        raise InputError("pin %s touches %s of the die's edges" % (name, " and ".join(sorted(touched)) or "none"))
    return touched.pop()


def bit_order(entries):
    indices = [index for _, index in sorted(entries)]
    if len(indices) < 2:
        return ""
    if indices == sorted(indices):
        return "rising"
    if indices == sorted(indices, reverse=True):
        return "falling"
    return "mixed"


def pin_map_section(macro, size, pins):
    groups = collections.defaultdict(list)
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if pin["use"] in ("POWER", "GROUND"):
            raise InputError("supply pin %s is not one of %s" % (name, ", ".join(SUPPLIES)))
        edge = edge_of(name, pin["shapes"], size)
        layers = sorted(set(shape[0] for shape in pin["shapes"]))
        base, index = bit_key(name)
        along = [(shape[2], shape[4]) if edge in ("west", "east") else (shape[1], shape[3]) for shape in pin["shapes"]]
        groups[(edge, base, "/".join(layers), pin["direction"])].append(
            (min(low for low, _ in along), max(high for _, high in along), index))

    rows = []
    for edge in EDGES:
        found = sorted(groups.items(), key=lambda item: min(entry[0] for entry in item[1]))
        found = [item for item in found if item[0][0] == edge]
        if not found:
            rows.append([edge, "no signal pin", "", "", "", "", ""])
        for (_, base, layers, direction), entries in found:
            indices = [index for _, _, index in entries]
            if None in indices:
                label = base
            else:
                label = "%s[%d:%d]" % (base, max(indices), min(indices)) if len(indices) > 1 else "%s[%d]" % (base, indices[0])
                if len(set(indices)) != max(indices) - min(indices) + 1:
                    label += " (not every bit)"
            low = min(entry[0] for entry in entries)
            high = max(entry[1] for entry in entries)
            order = bit_order([(entry[0], entry[2]) for entry in entries]) if None not in indices else ""
            rows.append([edge, label, direction.lower(), str(len(entries)), layers, "%.2f to %.2f" % (low, high), order])

    supply_rows = []
    for name in SUPPLIES:
        if name not in pins:
            raise InputError("the abstract has no pin %s" % name)
        shapes = pins[name]["shapes"]
        layers = sorted(set(shape[0] for shape in shapes))
        horizontal = [shape[3] - shape[1] > shape[4] - shape[2] for shape in shapes]
        if len(set(horizontal)) != 1:
            raise InputError("the straps of %s run both ways" % name)
        if horizontal[0]:
            widths = [shape[4] - shape[2] for shape in shapes]
            centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
        else:
            widths = [shape[3] - shape[1] for shape in shapes]
            centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        if len(centres) < 2:
            raise InputError("%s has %d strap, too few for a pitch" % (name, len(centres)))
        pitches = [round(high - low, 3) for low, high in zip(centres, centres[1:])]
        supply_rows.append([name, "/".join(layers), pins[name]["use"].lower(), str(len(shapes)),
                            "horizontal" if horizontal[0] else "vertical", value_range(widths, "%.2f"),
                            value_range(pitches, "%.2f"), "%.2f to %.2f" % (centres[0], centres[-1])])

    lines = ["The die of %s is %.2f x %.2f um, as the abstract's SIZE gives it. Spans run along the edge, west to east "
             "on the south and north edges and south to north on the west and east edges. A rising bit order means that "
             "the bit index grows in that direction." % (macro, size[0], size[1]), ""]
    lines += rst_table(["edge", "port", "direction", "bits", "layer", "span (um)", "bit order"], rows)
    lines += ["", "The supply pins are straps across the core:", ""]
    lines += rst_table(["pin", "layer", "use", "straps", "direction", "width (um)", "pitch (um)", "strap centres (um)"],
                       supply_rows)
    return lines


def value_range(values, form):
    low, high = min(values), max(values)
    return form % low if abs(high - low) < 0.0005 else (form + " to " + form) % (low, high)


# LIBERTY

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError("%s line %d: unreadable text" % (path, line))
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def parse_liberty(text, path):
    tokens = liberty_tokens(text, path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError("%s ends inside a group" % path)
        word, line = tokens[position]
        if expected is not None and word != expected:
            raise InputError("%s line %d: '%s' where '%s' belongs" % (path, line, word, expected))
        position += 1
        return word, line

    def arguments():
        values = []
        take("(")
        while True:
            word, line = take()
            if word == ")":
                return values
            if word == ",":
                continue
            if word in "{}:;":
                raise InputError("%s line %d: '%s' inside an argument list" % (path, line, word))
            values.append(word.strip('"'))

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if not re.fullmatch(r"[A-Za-z_][\w.]*", word):
                raise InputError("%s line %d: '%s' where a statement belongs" % (path, line, word))
            following = tokens[position][0] if position < len(tokens) else None
            if following == ":":
                take(":")
                value, value_line = take()
                if value in "{}:;(),":
                    raise InputError("%s line %d: attribute %s has no value" % (path, line, word))
                # write_timing_model leaves the semicolon off the cell's area, so the end of
                # the line closes a simple attribute too.
                if position < len(tokens) and tokens[position][0] == ";":
                    take(";")
                elif position >= len(tokens) or tokens[position][1] == value_line:
                    raise InputError("%s line %d: attribute %s is not closed" % (path, line, word))
                group.attributes[word] = value.strip('"')
            elif following == "(":
                values = arguments()
                closing, closing_line = take()
                if closing == "{":
                    child = Group(word, values, line)
                    body(child)
                    group.groups.append(child)
                elif closing == ";":
                    group.complex[word].append(values)
                else:
                    raise InputError("%s line %d: '%s' after %s(...)" % (path, closing_line, closing, word))
            else:
                raise InputError("%s line %d: statement %s is not understood" % (path, line, word))

    word, line = take()
    if word != "library":
        raise InputError("%s line %d: the file does not start with a library group" % (path, line))
    library = Group(word, arguments(), line)
    take("{")
    body(library)
    if position != len(tokens):
        raise InputError("%s line %d: text after the library group" % (path, tokens[position][1]))
    return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise InputError("%s line %d: '%s' is not a list of numbers" % (path, line, text))


class Table:
    """One Liberty table with its axes resolved from the table or its template."""

    def __init__(self, group, templates, path):
        self.group = group
        self.path = path
        template = group.name()
        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise InputError("%s line %d: %s has no values" % (path, group.line, group.kind))
        self.values = [numbers(row, path, group.line) for row in rows[0]]
        self.axes = []
        if template == "scalar":
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise InputError("%s line %d: scalar %s with more than one value" % (path, group.line, group.kind))
            return
        if template not in templates:
            raise InputError("%s line %d: unknown template %s" % (path, group.line, template))
        for axis in (1, 2):
            variable = templates[template].attributes.get("variable_%d" % axis)
            if variable is None:
                continue
            index = group.complex.get("index_%d" % axis) or templates[template].complex.get("index_%d" % axis)
            if not index:
                raise InputError("%s line %d: no index_%d for %s" % (path, group.line, axis, group.kind))
            self.axes.append((variable, numbers(index[0][0], path, group.line)))
        shape = [len(values) for _, values in self.axes]
        if shape == [len(self.values[0])] and len(self.values) == 1:
            return
        if len(shape) == 2 and len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values):
            return
        raise InputError("%s line %d: %s values do not fit its index" % (path, group.line, group.kind))

    def value(self, load=None):
        """The value at the given load, and at the first index of every other axis."""
        if not self.axes:
            return self.values[0][0]
        position = []
        for variable, index in self.axes:
            if variable == "total_output_net_capacitance":
                if load is None:
                    raise InputError("%s line %d: %s depends on load" % (self.path, self.group.line, self.group.kind))
                position.append(interpolation(index, load, self.path, self.group.line))
            elif variable in ("input_net_transition", "related_pin_transition", "constrained_pin_transition"):
                position.append([(0, 1.0)])
            else:
                raise InputError("%s line %d: table axis %s is not handled" % (self.path, self.group.line, variable))
        if len(position) == 1:
            return sum(self.values[0][index] * weight for index, weight in position[0])
        return sum(self.values[row][column] * row_weight * column_weight
                   for row, row_weight in position[0] for column, column_weight in position[1])

    def at_first_index(self):
        return any(variable != "total_output_net_capacitance" for variable, _ in self.axes)


def interpolation(index, value, path, line):
    if not index[0] <= value <= index[-1]:
        raise InputError("%s line %d: %.4f lies outside the table's index %.4f to %.4f" % (path, line, value, index[0], index[-1]))
    upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    span = index[upper] - index[upper - 1]
    weight = (value - index[upper - 1]) / span
    return [(upper - 1, 1 - weight), (upper, weight)]


def read_model(path, cell_name):
    library = parse_liberty(read_text(path, "timing model"), path)
    if library.attributes.get("time_unit") != "1ns":
        raise InputError("%s: time unit %s, the tables are written for 1ns" % (path, library.attributes.get("time_unit")))
    if library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
        raise InputError("%s: capacitive load unit %s, the tables are written for 1 pF" % (path, library.complex.get("capacitive_load_unit")))
    templates = {group.name(): group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise InputError("%s has %d cells named %s" % (path, len(cells), cell_name))
    groups = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]

    pins = {}
    for group in groups:
        name = group.name()
        direction = group.attributes.get("direction")
        capacitance = group.attributes.get("capacitance")
        if direction not in ("input", "output") or capacitance is None:
            raise InputError("%s line %d: pin %s has no direction or no capacitance" % (path, group.line, name))
        arcs = []
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type")
            tables = {table.kind: Table(table, templates, path) for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                if not {"rise_constraint", "fall_constraint"} & set(tables) or "related_pin" not in timing.attributes:
                    raise InputError("%s line %d: %s arc of %s without a constraint table or related pin" % (path, timing.line, kind, name))
            elif kind == "rising_edge":
                if not {"cell_rise", "cell_fall"} <= set(tables) or "related_pin" not in timing.attributes:
                    raise InputError("%s line %d: clock-to-output arc of %s without cell_rise, cell_fall or related pin" % (path, timing.line, name))
            elif kind == "combinational":
                if not {"cell_rise", "cell_fall"} <= set(tables) or "related_pin" not in timing.attributes:
                    raise InputError("%s line %d: combinational arc of %s without cell_rise, cell_fall or related pin" % (path, timing.line, name))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if not {"cell_rise", "cell_fall"} <= set(tables):
                    raise InputError("%s line %d: %s of %s without cell_rise and cell_fall" % (path, timing.line, kind, name))
            else:
                raise InputError("%s line %d: timing type %s on %s is not handled" % (path, timing.line, kind, name))
            arcs.append((timing.attributes.get("related_pin"), kind, tables))
        pins[name] = {"direction": direction, "capacitance": float(capacitance), "clock": group.attributes.get("clock") == "true",
                      "arcs": arcs, "line": group.line}
    if not pins:
        raise InputError("%s: cell %s has no pins" % (path, cell_name))
    return pins


# CONSTRAINTS

def sdc_number(text, path, number):
    match = re.fullmatch(r"\[expr \{([\d.]+) \* ([\d.]+)\}\]", text)
    if match:
        return float(match.group(1)) * float(match.group(2))
    try:
        return float(text)
    except ValueError:
        raise InputError("%s line %d: '%s' is not a number" % (path, number, text))


def sdc_ports(text):
    match = re.fullmatch(r"\[get_ports (\{[^{}]+\}|[^\s{}\[\]$]+)\]", text.strip())
    if not match or "$" in match.group(1):
        return None
    return match.group(1).strip("{}").split()


def read_sdc(path):
    clocks = {}
    uncertainty = {}
    outside = {}
    port_sets = {}
    budgets = collections.defaultdict(dict)
    load = driver = None
    for number, line in enumerate(read_text(path, "constraints").splitlines(), 1):
        line = line.strip()
        match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports (\w+)\]", line)
        if match:
            if match.group(1) != match.group(3):
                raise InputError("%s line %d: clock %s is on port %s, and the model names clock pins by port"
                                 % (path, number, match.group(1), match.group(3)))
            clocks[match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks (\w+)\]", line)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        if match:
            outside[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"set (\w+) (\[get_ports .*\])", line)
        if match and sdc_ports(match.group(2)):
            port_sets[match.group(1)] = sdc_ports(match.group(2))
            continue
        match = re.fullmatch(r"set_load ([\d.]+) \[all_outputs\]", line)
        if match:
            load = float(match.group(1))
            continue
        match = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin (\w+) \[all_inputs\]", line)
        if match:
            driver = match.group(1)
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\[expr \{[^}]*\}\]|\S+) (.+)", line)
        if not match or match.group(2) not in outside:
            raise InputError("%s line %d not understood: %s" % (path, number, line))
        direction, clock, side = match.group(1), outside[match.group(2)], match.group(3)
        value = sdc_number(match.group(4), path, number)
        target = match.group(5)
        if target.startswith("$"):
            patterns = port_sets.get(target[1:])
        else:
            patterns = sdc_ports(target)
            if patterns is None:
                raise InputError("%s line %d: port list %s not understood" % (path, number, target))
        # A port list built in a Tcl loop (the scan chains) stays unresolved. A tabulated port
        # that no resolved line covers stops the script later.
        for pattern in patterns or ():
            budgets[(direction, pattern)][side] = (clock, value)
    for clock in clocks:
        for side in ("setup", "hold"):
            if (clock, side) not in uncertainty:
                raise InputError("%s sets no %s uncertainty on %s" % (path, side, clock))
    if load is None or driver is None:
        raise InputError("%s sets no output load or no driving cell" % path)
    return clocks, uncertainty, budgets, load, driver


def budget_of(port, direction, budgets):
    found = [sides for (kind, pattern), sides in budgets.items()
             if kind == direction and re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port)]
    if len(found) != 1:
        raise InputError("port %s matches %d port lists of %s delays in the constraints" % (port, len(found), direction))
    for side in ("max", "min"):
        if side not in found[0]:
            raise InputError("port %s has no -%s %s delay in the constraints" % (port, side, direction))
    return found[0]["max"], found[0]["min"]


# CLOCK TREE

def read_clock_check(path):
    text = read_text(path, "clock-tree check")
    limits = {}
    for name in ("max_skew_ns", "insertion_target_ns", "insertion_tolerance_ns"):
        match = re.search(r"^set %s ([\d.]+)$" % name, text, re.M)
        if not match:
            raise InputError("%s does not set %s" % (path, name))
        limits[name] = float(match.group(1))
    return limits


def read_clock_report(path, corner, slow_corner):
    lines = read_text(path, "clock-tree report").splitlines()
    header = "clock latency at %s from extracted parasitics, midway between early and late arrival" % corner
    if not lines or lines[0] != header:
        raise InputError("%s line 1 is not the header for %s" % (path, corner))
    clocks = {}
    offset = None
    verdict = None
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(\w+) registers (\d+) sram_pins (\d+) mean_ns (-?[\d.]+) min_ns (-?[\d.]+) max_ns (-?[\d.]+) skew_ns ([\d.]+)", line)
        if match and verdict is None:
            name = match.group(1)
            clocks[name] = {"registers": int(match.group(2)), "sram_pins": int(match.group(3)),
                            **{key: float(match.group(index)) for index, key in enumerate(("mean", "min", "max", "skew"), 4)}}
            continue
        match = re.fullmatch(r"dec_clk insertion offset_ns ([+-][\d.]+) from ([\d.]+) ns, limit ([\d.]+) ns", line)
        if match and verdict is None and corner == slow_corner:
            offset = tuple(float(value) for value in match.groups())
            continue
        if line.startswith("FAIL ") and verdict is None:
            continue
        if line in ("PASS", "FAIL") and verdict is None:
            verdict = line
            continue
        raise InputError("%s line %d not understood: %s" % (path, number, line))
    for name in (TARGET_CLOCK, "hclk"):
        if name not in clocks:
            raise InputError("%s has no line for %s" % (path, name))
    if verdict is None:
        raise InputError("%s ends without PASS or FAIL" % path)
    if corner == slow_corner and offset is None:
        raise InputError("%s has no dec_clk insertion offset line" % path)
    return clocks, offset, verdict


def clock_tree_section(reports, corners, limits):
    rows = []
    for clock in (TARGET_CLOCK, "hclk"):
        for corner in corners:
            figures, offset, verdict = reports[corner]
            measured = figures[clock]
            shift = ""
            if clock == TARGET_CLOCK and offset is not None:
                expected = measured["mean"] - offset[1]
                if abs(expected - offset[0]) > 0.0015:
                    raise InputError("the report for %s gives an offset of %+.3f ns, its mean %.3f ns gives %+.3f ns"
                                     % (corner, offset[0], measured["mean"], expected))
                shift = "%+.3f" % offset[0]
            rows.append([clock, corner, str(measured["registers"]), str(measured["sram_pins"]), "%.3f" % measured["mean"],
                         "%.3f to %.3f" % (measured["min"], measured["max"]), "%.3f" % measured["skew"], shift, verdict])
    lines = ["Latencies are midway between early and late arrival, from the final database's extracted parasitics at each "
             "corner. The skew limit is %.3f ns at every corner, and dec_clk's mean may differ from %.3f ns by at most "
             "%.3f ns at %s." % (limits["max_skew_ns"], limits["insertion_target_ns"], limits["insertion_tolerance_ns"], corners[0]), ""]
    lines += rst_table(["clock", "corner", "registers", "SRAM clock pins", "mean (ns)", "range (ns)", "skew (ns)",
                        "offset from %.1f ns" % limits["insertion_target_ns"], "check"], rows)
    return lines


# PORT TIMING

def interface_of(port):
    for title, pattern in INTERFACES:
        if re.match(pattern, port):
            return title
    if re.match(UNTABULATED, port):
        return None
    raise InputError("port %s belongs to no interface of the tables" % port)


def port_timing_section(model, clocks, uncertainty, budgets, load, driver, references, path):
    inputs = collections.defaultdict(lambda: {"setup": [], "hold": [], "ports": set()})
    outputs = collections.defaultdict(lambda: {"rise": [], "fall": [], "ports": set()})
    totals = collections.defaultdict(set)
    untimed = collections.defaultdict(list)
    through = []
    tree_paths = collections.defaultdict(dict)
    first_index = set()

    for port, pin in sorted(model.items()):
        if port in SUPPLIES:
            continue
        if pin["clock"]:
            if port not in clocks:
                raise InputError("%s: clock pin %s is no clock of the constraints" % (path, port))
            for _, kind, tables in pin["arcs"]:
                tree_paths[port][kind] = [tables[name].value() for name in ("cell_rise", "cell_fall")]
            continue
        interface = interface_of(port)
        if interface is None:
            continue
        totals[(interface, pin["direction"])].add(port)
        if not pin["arcs"]:
            # An input without a load in the block and an output without a clocked driver carry no arc.
            if pin["direction"] == "input" and pin["capacitance"] > 0:
                raise InputError("%s line %d: input %s has a load of %.4f pF but no setup or hold arc"
                                 % (path, pin["line"], port, pin["capacitance"]))
            untimed[(interface, pin["direction"])].append(port)
            continue
        if pin["direction"] == "input":
            kinds = collections.defaultdict(set)
            for related, kind, _ in pin["arcs"]:
                kinds[related].add(kind)
            for related, found in kinds.items():
                if found != {"setup_rising", "hold_rising"}:
                    raise InputError("%s line %d: input %s has %s but not both setup and hold arcs to %s"
                                     % (path, pin["line"], port, " and ".join(sorted(found)), related))
        for related, kind, tables in pin["arcs"]:
            if kind == "combinational" and pin["direction"] == "output":
                if related not in model or model[related]["direction"] != "input":
                    raise InputError("%s line %d: combinational arc of %s from %s, which is no input of the model" % (path, pin["line"], port, related))
                through.append((port, related, max(tables["cell_rise"].value(load), tables["cell_fall"].value(load))))
                continue
            if related not in clocks:
                raise InputError("%s line %d: arc of %s is related to %s, no clock of the constraints" % (path, pin["line"], port, related))
            if any(table.at_first_index() for table in tables.values()):
                first_index.add("output" if kind == "rising_edge" else "constraint")
            if kind in ("setup_rising", "hold_rising") and pin["direction"] == "input":
                budget = budget_of(port, "input", budgets)
                side = "setup" if kind == "setup_rising" else "hold"
                values = [table.value() for name, table in tables.items() if name in ("rise_constraint", "fall_constraint")]
                entry = inputs[(interface, related, budget)]
                entry[side].append((max(values), port))
                entry["ports"].add(port)
            elif kind == "rising_edge" and pin["direction"] == "output":
                budget = budget_of(port, "output", budgets)
                entry = outputs[(interface, related, budget)]
                entry["rise"].append((tables["cell_rise"].value(load), port))
                entry["fall"].append((tables["cell_fall"].value(load), port))
                entry["ports"].add(port)
            else:
                raise InputError("%s line %d: %s arc on %s %s" % (path, pin["line"], kind, pin["direction"], port))

    for title, _ in INTERFACES:
        if not any(key[0] == title for key in list(inputs) + list(outputs)):
            raise InputError("%s: no port of the %s interface has an arc" % (path, title))
    for clock in clocks:
        if set(tree_paths[clock]) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise InputError("%s: clock pin %s has no min and max clock tree path" % (path, clock))

    # CLOCKS
    clock_rows = []
    for clock in sorted(clocks, key=lambda name: name != TARGET_CLOCK):
        reference, source = references[clock]
        clock_rows.append([clock, "%.2f" % clocks[clock], "%.2f" % uncertainty[(clock, "setup")], "%.2f" % uncertainty[(clock, "hold")],
                           "%.3f (%s)" % (reference, source),
                           "%.3f to %.3f" % (min(tree_paths[clock]["min_clock_tree_path"]), max(tree_paths[clock]["max_clock_tree_path"]))])

    # INPUTS
    input_rows = []
    for (interface, related, ((clock, budget), (_, minimum))), entry in sorted(inputs.items(), key=lambda item: order_key(item[0])):
        timed = "%d of %d" % (len(entry["ports"]), len(totals[(interface, "input")]))
        setup, setup_port = max(entry["setup"])
        hold, hold_port = max(entry["hold"])
        if clock != related:
            input_rows.append([interface, timed, related, "%.2f on %s" % (budget, clock), "%.3f (%s)" % (setup, setup_port),
                               "crossing", "%.3f (%s)" % (hold, hold_port), "crossing"])
            continue
        reference = references[clock][0]
        setup_margin = clocks[clock] - (reference + budget + setup + uncertainty[(clock, "setup")])
        hold_margin = reference + minimum - hold - uncertainty[(clock, "hold")]
        input_rows.append([interface, timed, related, "%.2f / %.2f" % (budget, minimum), "%.3f (%s)" % (setup, setup_port),
                           "%+.3f" % setup_margin, "%.3f (%s)" % (hold, hold_port), "%+.3f" % hold_margin])

    # OUTPUTS
    output_rows = []
    for (interface, related, ((clock, budget), _)), entry in sorted(outputs.items(), key=lambda item: order_key(item[0])):
        timed = "%d of %d" % (len(entry["ports"]), len(totals[(interface, "output")]))
        rise, rise_port = max(entry["rise"])
        fall, fall_port = max(entry["fall"])
        if clock != related:
            raise InputError("outputs of %s are timed to %s in the model and to %s in the constraints" % (interface, related, clock))
        margin = clocks[clock] + references[clock][0] - (max(rise, fall) + budget + uncertainty[(clock, "setup")])
        output_rows.append([interface, timed, related, "%.2f" % budget, "%.3f (%s)" % (rise, rise_port),
                            "%.3f (%s)" % (fall, fall_port), "%+.3f" % margin])

    # PORT TO PORT
    # The core launches the input and captures the output on the same clock, so the outside arrivals cancel.
    through_rows = []
    for port, related, delay in sorted(through):
        (in_clock, in_budget), _ = budget_of(related, "input", budgets)
        (out_clock, out_budget), _ = budget_of(port, "output", budgets)
        if in_clock != out_clock:
            raise InputError("%s to %s: the input is budgeted on %s and the output on %s" % (related, port, in_clock, out_clock))
        margin = clocks[out_clock] - (in_budget + delay + out_budget + uncertainty[(out_clock, "setup")])
        through_rows.append([related, port, "%.2f + %.2f" % (in_budget, out_budget), "%.3f" % delay, "%+.3f" % margin])

    untimed_rows = [[interface, direction, bus_ranges(ports)] for (interface, direction), ports
                    in sorted(untimed.items(), key=lambda item: order_key(item[0]))]

    conditions = "Setup and hold arcs are %s. Clock-to-output is read from each table at %.3f pF, the output load of the " \
                 "constraints%s, which also drive every input with a %s." % (
                     "taken at the first index of their tables" if "constraint" in first_index else "scalar", load,
                     " and at the first index of the clock transition" if "output" in first_index else "", driver)
    lines = [conditions, "", "Clocks, with the arrival at the registers outside the block that the budgets count from:", ""]
    lines += rst_table(["clock", "period (ns)", "setup uncertainty (ns)", "hold uncertainty (ns)", "outside arrival (ns)",
                        "model clock tree path (ns)"], clock_rows)
    lines += ["", "Inputs, worst setup and hold requirement at the block's clock pin and the margin left by the budgets:", ""]
    lines += rst_table(["interface", "timed ports", "clock", "budget max / min (ns)", "worst setup (ns)", "setup margin (ns)",
                        "worst hold (ns)", "hold margin (ns)"], input_rows)
    lines += ["", "Outputs, worst clock-to-output from the edge at the block's clock pin and the margin left by the budget:", ""]
    lines += rst_table(["interface", "timed ports", "clock", "budget (ns)", "worst rise (ns)", "worst fall (ns)", "margin (ns)"],
                       output_rows)
    if through_rows:
        lines += ["", "Combinational arcs from an input to an output, worst of rise and fall at the output load, and the margin left by "
                  "the two budgets and the setup uncertainty:", ""]
        lines += rst_table(["input", "output", "budgets in + out (ns)", "arc (ns)", "margin (ns)"], through_rows)
    if untimed_rows:
        lines += ["", "Ports of these interfaces without any arc in the model:", ""]
        lines += rst_table(["interface", "direction", "ports"], untimed_rows)
    return lines


def order_key(key):
    titles = [title for title, _ in INTERFACES]
    return (titles.index(key[0]),) + tuple(str(part) for part in key[1:])


# OUTPUT

def rst_table(headers, rows):
    for row in rows:
        if len(row) != len(headers) or not row[0]:
            raise InputError("table row %s does not fit the columns %s" % (row, headers))
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="hand-off abstract")
    parser.add_argument("--liberty", required=True, help="aged-corner timing model")
    parser.add_argument("--sdc", required=True, help="constraints of func mode")
    parser.add_argument("--clock-check", required=True, help="flow/check_clock_tree.tcl, for its limits")
    parser.add_argument("--clock-reports", required=True, help="folder of clock_tree_<corner>.txt")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the clock reports, the aged one first")
    parser.add_argument("--manifest", help="hand-off manifest naming the run and commit")
    parser.add_argument("--run", help="run name, without a manifest")
    parser.add_argument("--commit", help="commit, without a manifest")
    parser.add_argument("--design", default="ldpc_decoder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        # SOURCE OF THE VIEWS
        if arguments.manifest:
            if arguments.run or arguments.commit:
                raise InputError("give either --manifest or --run and --commit")
            run, commit, tree, checksums = read_manifest(arguments.manifest)
            for path in (arguments.lef, arguments.liberty):
                read_text(path, "view")
                check_against_manifest(path, checksums, arguments.manifest)
            source = "run %s, commit %s, tree %s" % (run, commit, tree)
        elif arguments.run and arguments.commit:
            source = "run %s, commit %s" % (arguments.run, arguments.commit)
        else:
            raise InputError("give --manifest, or --run and --commit")

        # INPUTS
        macro, size, pins = read_lef(arguments.lef)
        if macro != arguments.design:
            raise InputError("%s holds macro %s, not %s" % (arguments.lef, macro, arguments.design))
        model = read_model(arguments.liberty, arguments.design)
        clocks, uncertainty, budgets, load, driver = read_sdc(arguments.sdc)
        limits = read_clock_check(arguments.clock_check)
        reports = {corner: read_clock_report(os.path.join(arguments.clock_reports, "clock_tree_%s.txt" % corner),
                                             corner, arguments.corners[0]) for corner in arguments.corners}

        # The budgets count from the clock at the registers outside. For dec_clk those are the
        # core's, whose tree the block's insertion target matches. hclk has no target, so its
        # budget counts from the block's own mean, as in the block's constraints.
        references = {}
        for clock in clocks:
            if clock == TARGET_CLOCK:
                references[clock] = (limits["insertion_target_ns"], "core's tree")
            elif clock in reports[arguments.corners[0]][0]:
                references[clock] = (reports[arguments.corners[0]][0][clock]["mean"], "block's mean, %s" % arguments.corners[0])
            else:
                raise InputError("the %s clock report has no line for %s" % (arguments.corners[0], clock))

        # TABLES
        lines = [".. Generated by %s (make integration-tables) from %s. Do not edit." % (SCRIPT, source), ""]
        lines += [".. PIN MAP", ""] + pin_map_section(macro, size, pins) + [""]
        lines += [".. PORT TIMING", ""]
        lines += port_timing_section(model, clocks, uncertainty, budgets, load, driver, references, arguments.liberty) + [""]
        lines += [".. CLOCK TREE", ""] + clock_tree_section(reports, arguments.corners, limits)
    except InputError as error:
        print("integration_tables: %s" % error, file=sys.stderr)
        sys.exit(1)

    temporary = arguments.output + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.output)
    print("wrote %s from %s" % (arguments.output, source))


if __name__ == "__main__":
    main()
