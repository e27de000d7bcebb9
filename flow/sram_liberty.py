#!/usr/bin/env python3

import argparse
import pathlib
import re
import statistics
import sys

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
DELAY_START = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
SCALED_START = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(")
CONSTRAINT_START = re.compile(r"^\s*(rise_constraint|fall_constraint)\s*\(")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*\"?(\w+)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def delay_values(path):
    """Every number of every cell_rise and cell_fall table, by cell, in file order."""
    cells = {}
    cell = None
    in_table = False
    in_values = False
    with open(path) as reader:
        for line in reader:
            match = CELL_START.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = []
                continue
            if cell is None:
                continue
            if DELAY_START.match(line):
                in_table = True
            elif in_table and not in_values and re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                for quoted in re.findall(r'"([^"]*)"', line):
                    cells[cell].extend(float(number) for number in NUMBER.findall(quoted))
                if ");" in line:
                    in_values = False
                    in_table = False
    return cells


def delay_ratio(typical_path, corner_path):
    typical = delay_values(typical_path)
    corner = delay_values(corner_path)
    ratios = []
    for cell, values in typical.items():
        other = corner.get(cell)
        if other is None or len(other) != len(values):
            continue
        ratios.extend(b / a for a, b in zip(values, other) if a > 0 and b > 0)
    if len(ratios) < 1000:
        sys.exit("only %d delay values pair up between %s and %s" % (len(ratios), typical_path, corner_path))
    return statistics.median(ratios), len(ratios)


def scale_quoted(line, factor):
    def scale_string(match):
        return '"%s"' % NUMBER.sub(lambda number: "%.6f" % (float(number.group(0)) * factor), match.group(1))

    return re.sub(r'"([^"]*)"', scale_string, line)


def scale_macro(source, target, factor, corner):
    """Scale delay, transition, setup and pulse-width tables; hold tables stay as typical."""
    timing_type = ""
    in_table = False
    in_values = False
    tables = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("library"):
                line = re.sub(r'\(\s*"?([^")]*)"?\s*\)', lambda match: '(%s_%s)' % (match.group(1), corner), line, count=1)
            match = TIMING_TYPE.match(line)
            if match:
                timing_type = match.group(1)
            if SCALED_START.match(line):
                in_table = True
            elif CONSTRAINT_START.match(line) and not timing_type.startswith("hold"):
                in_table = True
            elif re.match(r"^\s*values\s*\(", line) and timing_type in ("min_pulse_width", "minimum_period"):
                in_table = True
            if in_table and not in_values and re.match(r"^\s*values\s*\(", line):
                in_values = True
                tables += 1
            if in_values:
                line = scale_quoted(line, factor)
                if ");" in line:
                    in_values = False
                    in_table = False
            writer.write(line)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path, help="the SRAM's typical Liberty")
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--typical-cells", type=pathlib.Path, required=True)
    parser.add_argument("--corner-cells", type=pathlib.Path, required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    ratio, count = delay_ratio(arguments.typical_cells, arguments.corner_cells)
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    partial = arguments.target.with_suffix(".partial")
    tables = scale_macro(arguments.source, partial, ratio, arguments.corner)
    if tables == 0:
        sys.exit("no timing table found in %s" % arguments.source)
    partial.rename(arguments.target)
    print("%s: median cell delay ratio %.4f over %d table values; %d SRAM tables scaled into %s"
          % (arguments.corner, ratio, count, tables, arguments.target))


if __name__ == "__main__":
    main()
