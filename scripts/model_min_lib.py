#!/usr/bin/env python3
# ============================================================================
# model_min_lib.py
# Min-delay companion of a block timing model
# ============================================================================

"""Usage: model_min_lib.py MAX_LIB FLAT_FIGURES OUT_LIB

write_timing_model keeps one delay for each output edge, from the longest
path, so a chip that reads hold from it sees the block's outputs change too
late. This copy shifts each output's clock-to-output table, edge by edge, to
the shortest path of the routed block at the check's load. Everything else
is the model unchanged. Read it with read_liberty -min beside the model.
"""

import re
import sys


def fail(reason):
    print(f"FAIL min library: {reason}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    load = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = None
    for line in lines:
        match = re.search(r"output load ([0-9.]+) fF", line)
        if line.startswith("#") and match:
            load = float(match.group(1))
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line}")
        figures[fields[0]] = dict(zip(header, fields))
    if header is None or "min_rise" not in header:
        fail(f"{path} has no figure table")
    if load is None:
        fail(f"{path} gives no output load")
    return figures, load


def lookup(index, values, load):
    # Linear in the load, and beyond the table from its two end points, as
    # the timer reads a one-axis table
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    fraction = (load - low) / (high - low)
    return values[position] + fraction * (values[position + 1] - values[position])


def numbers(text):
    return [float(value) for value in text.split(",")]


def main():
    if len(sys.argv) != 4:
        fail(__doc__.splitlines()[0])
    max_lib, figures_path, out_lib = sys.argv[1:]
    figures, load = read_figures(figures_path)
    try:
        lines = open(max_lib).read().splitlines()
    except OSError as error:
        fail(f"cannot read {max_lib}: {error}")

    library = re.compile(r"^library \((\w+)\)")
    pin_start = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
    table_start = re.compile(r"^\s*(cell_rise|cell_fall)\(")
    index_line = re.compile(r'^(\s*)index_1\("([^"]*)"\);')
    values_line = re.compile(r'^(\s*)values\("([^"]*)"\);')
    capacitance_line = re.compile(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;")

    output = [f"/* Written by scripts/model_min_lib.py from {max_lib.split('/')[-1]} and the "
              f"shortest paths of the routed database at {load:g} fF */"]
    pin = None
    pin_load = None
    edge = None
    index = None
    shifted = set()
    library_seen = False
    for line in lines:
        if line.startswith("/*"):
            continue
        match = library.match(line)
        if match:
            line = f"library ({match.group(1)}_min) {{"
            library_seen = True
        match = pin_start.match(line)
        if match:
            pin = match.group(1)
            pin_load = None
        match = capacitance_line.match(line)
        if match and pin:
            pin_load = float(match.group(1))
        match = table_start.match(line)
        if match and pin in figures and figures[pin]["dir"] == "out":
            edge = "rise" if match.group(1) == "cell_rise" else "fall"
            index = None
        match = index_line.match(line)
        if match and edge:
            index = numbers(match.group(2))
        match = values_line.match(line)
        if match and edge:
            if index is None:
                fail(f"{pin} cell_{edge} has no index")
            values = numbers(match.group(2))
            if pin_load is None:
                fail(f"{pin} has no capacitance")
            shortest = figures[pin][f"min_{edge}"]
            if shortest != "none":
                # The top adds the model pin's own capacitance to its load
                offset = float(shortest) - lookup(index, values, load + pin_load)
                values = [value + offset for value in values]
                shifted.add((pin, edge))
            line = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");'
            edge = None
        output.append(line)

    if not library_seen:
        fail(f"{max_lib} has no library group")
    expected = {(pin, edge) for pin, row in figures.items() if row["dir"] == "out"
                for edge in ("rise", "fall") if row[f"min_{edge}"] != "none"}
    missing = sorted(expected - shifted)
    if missing:
        fail(f"no table for {len(missing)} output edges, first {missing[0][0]} {missing[0][1]}")
    with open(out_lib, "w") as file:
        file.write("\n".join(output) + "\n")
    print(f"min library: {len(shifted)} output edges shifted to the shortest paths")


main()
