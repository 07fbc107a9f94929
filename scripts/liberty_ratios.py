#!/usr/bin/env python3
# ============================================================================
# liberty_ratios.py
# Corner scaling ratios of a reference flop
# ============================================================================

import math
import re
import sys

CORNERS = ("TT", "SS", "FF")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}

# A constraint whose typical value is this close to zero gives no usable ratio
NEAR_ZERO_PS = 5.0

RULE = ("mean over every entry of each table; clock-to-output: cell_rise "
        "and cell_fall of the rising_edge arc; setup and hold: at each entry "
        "the larger of rise_constraint and fall_constraint, then the mean")


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty groups
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, start):
    """Group body from the token after its opening brace to the closing one."""
    group = {"attrs": {}, "groups": []}
    index = start
    while index < len(items):
        item = items[index]
        if item == "}":
            return group, index + 1
        if index + 1 < len(items) and items[index + 1] == ":":
            end = items.index(";", index)
            group["attrs"][item] = " ".join(items[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(items) and items[index + 1] == "(":
            close = items.index(")", index)
            args = [a.strip('"') for a in items[index + 2:close] if a != ","]
            if close + 1 < len(items) and items[close + 1] == "{":
                child, index = parse_group(items, close + 2)
                child["type"] = item
                child["args"] = args
                group["groups"].append(child)
            else:
                group["attrs"][item] = args
                index = close + 2 if close + 1 < len(items) and items[close + 1] == ";" else close + 1
            continue
        index += 1
    raise LibertyError("unbalanced braces")


def read_cell(path, cell):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")

    unit = re.search(r'time_unit\s*:\s*"?([0-9a-z]+)"?\s*;', text)
    if not unit or unit.group(1) not in TIME_UNITS:
        raise LibertyError(f"no usable time_unit in {path}")

    head = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not head:
        raise LibertyError(f"cell {cell} not found in {path}")
    items = tokens(text[head.end():])
    body, _ = parse_group(items, 0)
    return body, TIME_UNITS[unit.group(1)]


# ============================================================================
# Tables
# ============================================================================

def table(group, kind):
    for child in group["groups"]:
        if child["type"] == kind:
            values = child["attrs"].get("values")
            if not values:
                break
            numbers = [float(v) for row in values for v in row.replace(",", " ").split()]
            index = (tuple(child["attrs"].get("index_1", [])), tuple(child["attrs"].get("index_2", [])))
            return numbers, index
    return None, None


def timing_tables(cell_group, timing_type, kinds):
    found = []
    for pin in cell_group["groups"]:
        if pin["type"] not in ("pin", "bus"):
            continue
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            if timing["attrs"].get("timing_type") != timing_type:
                continue
            if timing["attrs"].get("related_pin") != "CLK":
                continue
            pair = [table(timing, kind) for kind in kinds]
            if any(values is None for values, _ in pair):
                continue
            found.append(pair)
    return found


def figure(body, scale, timing_type, kinds, binding, where):
    found = timing_tables(body, timing_type, kinds)
    if not found:
        raise LibertyError(f"no {timing_type} tables ({' '.join(kinds)}) related to CLK in {where}")
    values, grids = [], []
    for (first, first_index), (second, second_index) in found:
        if len(first) != len(second) or len(first) == 0:
            raise LibertyError(f"{timing_type} tables of unequal size in {where}")
        if binding:
            values.extend(max(a, b) for a, b in zip(first, second))
        else:
            values.extend(first + second)
        grids.append((first_index, second_index))
    return scale * sum(values) / len(values), grids


# ============================================================================
# Ratios
# ============================================================================

def main(argv):
    if len(argv) != 5:
        print("usage: liberty_ratios.py CELL TT_LIB SS_LIB FF_LIB")
        return 2
    cell = argv[1]
    paths = dict(zip(CORNERS, argv[2:]))

    arcs = {
        "delay": ("rising_edge", ("cell_rise", "cell_fall"), False),
        "setup": ("setup_rising", ("rise_constraint", "fall_constraint"), True),
        "hold":  ("hold_rising", ("rise_constraint", "fall_constraint"), True),
    }
    figures = {}
    try:
        for corner in CORNERS:
            body, scale = read_cell(paths[corner], cell)
            for name, (timing_type, kinds, binding) in arcs.items():
                where = f"{cell} of {paths[corner]}"
                figures[(name, corner)] = figure(body, scale, timing_type, kinds, binding, where)
        for name in arcs:
            if figures[(name, "SS")][1] != figures[(name, "TT")][1] or \
               figures[(name, "FF")][1] != figures[(name, "TT")][1]:
                raise LibertyError(f"{name} table indices of {cell} differ between corners")
    except LibertyError as error:
        print(f"FAIL ratios: {error}")
        return 1

    value = {key: figures[key][0] for key in figures}
    delay_ss = value[("delay", "SS")] / value[("delay", "TT")]
    delay_ff = value[("delay", "FF")] / value[("delay", "TT")]

    # A constraint near zero or changing sign has no meaningful ratio. The
    # check then scales with the clock-to-output delay of the same corner,
    # since both come from the same internal latch timing.
    def check_ratio(name, corner, fallback):
        typical, other = value[(name, "TT")], value[(name, corner)]
        if abs(typical) < NEAR_ZERO_PS or typical * other <= 0:
            return fallback, "delay"
        return other / typical, "constraint"

    setup_ss, setup_basis = check_ratio("setup", "SS", delay_ss)
    hold_ff, hold_basis = check_ratio("hold", "FF", delay_ff)

    ratios = (delay_ss, delay_ff, setup_ss, hold_ff)
    if not all(math.isfinite(r) and r > 0 for r in ratios):
        print(f"FAIL ratios: non-positive ratio derived for {cell}")
        return 1

    print(f"rule {RULE}")
    print(f"near_zero_ps {NEAR_ZERO_PS:.1f}")
    for name in arcs:
        for corner in CORNERS:
            print(f"{name}_{corner.lower()}_ps {value[(name, corner)]:.3f}")
    print(f"ratio_delay_ss {delay_ss:.4f}")
    print(f"ratio_delay_ff {delay_ff:.4f}")
    print(f"ratio_setup_ss {setup_ss:.4f}")
    print(f"ratio_hold_ff {hold_ff:.4f}")
    print(f"setup_basis {setup_basis}")
    print(f"hold_basis {hold_basis}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
