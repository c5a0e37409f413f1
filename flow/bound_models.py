#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys


def read_timing(path):
    rows = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["figure"], row["port"], row["edge"], row["related"], row["load"])
            rows[key] = float(row["ps"])
    return rows


def number(value):
    return f"{value:.4f}"


def numbers(values):
    return ", ".join(number(value) for value in values)


# TABLES
# A table holds the sign-off figure at each load point. Between two points the chip reads a straight
# line, and the figure measured at the midpoint of each step shows how far the curve leaves that
# line. Where the line would pass on the wrong side of the curve (below it for the latest figure,
# above it for the earliest), both ends of the step move out by that departure, so that no load of
# the table reads optimistic.
def bounded_table(measured, index, side):
    values = []
    departures = []
    for low, high in zip(index, index[1:]):
        middle = measured[(low + high) / 2]
        line = (measured[low] + measured[high]) / 2
        departures.append(middle - line)
    for point, load in enumerate(index):
        near = [departures[step] for step in (point - 1, point) if 0 <= step < len(departures)]
        if side == "max":
            values.append(measured[load] + max([0.0] + near))
        else:
            values.append(measured[load] - max([0.0] + [-value for value in near]))
    return values


class Timing:
    def __init__(self, rows, index):
        self.rows = rows
        self.index = index
        self.loads = sorted(set(index) | {(low + high) / 2 for low, high in zip(index, index[1:])})

    def keys(self, figure, port):
        return sorted({(edge, related) for (name, pin, edge, related, _) in self.rows
                       if name == figure and pin == port})

    def value(self, figure, port, edge, related, load="-"):
        return self.rows.get((figure, port, edge, related, load))

    def curve(self, figure, port, edge, related):
        measured = {}
        for load in self.loads:
            value = self.value(figure, port, edge, related, load_text(load))
            if value is None:
                sys.exit(f"bound_models: no {figure} of {port} ({edge}, {related}) at {load_text(load)} fF")
            measured[load] = value
        return measured


def load_text(load):
    return f"{load:g}"


def scalar(kind, value):
    return [f"        {kind}(scalar) {{", f"          values(\"{number(value)}\");", "        }"]


def table(kind, index, values):
    return [f"        {kind}(template_1) {{",
            f"          index_1(\"{numbers(index)}\");",
            f"          values(\"{numbers(values)}\");",
            "        }"]


def constraint_groups(timing, port):
    lines = []
    for figure, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
        clocks = sorted({related for _, related in timing.keys(figure, port)})
        for clock in clocks:
            lines += ["      timing() {", f"        related_pin : \"{clock}\";", f"        timing_type : {kind};"]
            for edge, table_kind in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                value = timing.value(figure, port, edge, clock)
                if value is not None:
                    lines += scalar(table_kind, value)
            lines.append("      }")
    return lines


def tree_groups(timing, port, side):
    lines = []
    clocks = sorted({related for _, related in timing.keys("insertion_max", port)})
    for clock in clocks:
        for tree in ("min", "max"):
            lines += ["      timing() {", "        timing_sense : positive_unate;",
                      f"        timing_type : {tree}_clock_tree_path;"]
            for edge, kind in (("rise", "cell_rise"), ("fall", "cell_fall")):
                lines += scalar(kind, timing.value(f"insertion_{tree}", port, edge, clock))
            lines.append("      }")
    return lines


def output_groups(timing, port, side):
    lines = []
    clocks = sorted({related for _, related in timing.keys(f"output_{side}", port)})
    for clock in clocks:
        lines += ["      timing() {", f"        related_pin : \"{clock}\";", "        timing_type : rising_edge;"]
        for edge in ("rise", "fall"):
            delays = bounded_table(timing.curve(f"output_{side}", port, edge, clock), timing.index, side)
            slews = bounded_table(timing.curve(f"slew_{side}", port, edge, clock), timing.index, side)
            lines += table(f"cell_{edge}", timing.index, delays)
            lines += table(f"{edge}_transition", timing.index, slews)
        lines.append("      }")
    inputs = sorted({related for _, related in timing.keys(f"through_{side}", port)})
    for source in inputs:
        lines += ["      timing() {", f"        related_pin : \"{source}\";", "        timing_sense : non_unate;",
                  "        timing_type : combinational;"]
        for edge in ("rise", "fall"):
            delays = bounded_table(timing.curve(f"through_{side}", port, edge, source), timing.index, side)
            clock = clocks[0] if clocks else None
            slews = bounded_table(timing.curve(f"slew_{side}", port, edge, clock), timing.index, side)
            lines += table(f"cell_{edge}", timing.index, delays)
            lines += table(f"{edge}_transition", timing.index, slews)
        lines.append("      }")
    return lines


# SKELETON
# write_timing_model gives the library's units, operating conditions, bus types and pins with their
# capacitance. Its timing groups are dropped, and each pin gets the groups above instead.
def rewrite(skeleton, timing, name, side):
    out = []
    lines = skeleton.splitlines()
    position = 0
    pin_stack = []
    depth = 0
    while position < len(lines):
        line = lines[position]
        stripped = line.strip()
        if stripped.startswith("library ("):
            out.append(f"library ({name}) {{")
            depth += 1
            position += 1
            continue
        if stripped.startswith("index_1(") and depth == 2:
            out.append(f"    index_1(\"{numbers(timing.index)}\");")
            position += 1
            continue
        if stripped == "timing() {":
            level = 0
            while True:
                level += lines[position].count("{") - lines[position].count("}")
                position += 1
                if level == 0:
                    break
            continue
        match = re.match(r'pin\("([^"]+)"\) \{$', stripped)
        if match:
            pin_stack.append((match[1], depth))
        opened = line.count("{") - line.count("}")
        if opened < 0 and pin_stack and depth + opened == pin_stack[-1][1]:
            port, _ = pin_stack.pop()
            if timing.keys("insertion_max", port):
                out += tree_groups(timing, port, side)
            out += constraint_groups(timing, port)
            out += output_groups(timing, port, side)
        depth += opened
        out.append(line)
        position += 1
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skeleton", type=pathlib.Path, required=True)
    parser.add_argument("--timing", type=pathlib.Path, required=True)
    parser.add_argument("--index", required=True, help="load points of the output tables, in fF")
    parser.add_argument("--name", required=True, help="library name, to which _max and _min are added")
    parser.add_argument("--max", type=pathlib.Path, required=True)
    parser.add_argument("--min", type=pathlib.Path, required=True)
    args = parser.parse_args()

    index = [float(value) for value in args.index.split()]
    timing = Timing(read_timing(args.timing), index)
    skeleton = args.skeleton.read_text()
    for side, path in (("max", args.max), ("min", args.min)):
        path.write_text(rewrite(skeleton, timing, f"{args.name}_{side}", side))
        print(f"bound_models: {path} written from {args.timing.name}")


if __name__ == "__main__":
    main()
