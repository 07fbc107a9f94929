#!/usr/bin/env python3
# ============================================================================
# damage_model_arc.py
# Copy of a block model with one arc scaled or dropped
# ============================================================================

import re
import sys


def main(argv):
    if len(argv) != 6:
        print("usage: damage_model_arc.py IN_LIB PIN TIMING_TYPE FACTOR|drop OUT_LIB")
        return 2
    source, pin, timing_type, change, target = argv[1:]
    with open(source) as file:
        lines = file.read().splitlines()

    # Find the pin's timing group of the given type by its braces
    start = None
    for number, line in enumerate(lines):
        if re.match(r'\s*pin\("?' + re.escape(pin) + r'"?\)\s*\{', line):
            start = number
            break
    if start is None:
        print(f"no pin {pin} in {source}")
        return 1
    group = None
    depth = 0
    for number in range(start, len(lines)):
        if re.match(r"\s*timing\(\)\s*\{", lines[number]):
            group = number
        if group is not None and re.match(r"\s*timing_type\s*:\s*" + timing_type + r"\s*;", lines[number]):
            break
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0 and number > start:
            group = None
            break
    if group is None:
        print(f"no {timing_type} arc on {pin}")
        return 1
    end = group
    depth = 0
    while True:
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
        end += 1

    if change == "drop":
        del lines[group:end + 1]
    else:
        factor = float(change)
        for number in range(group, end + 1):
            match = re.match(r'(\s*values\(")([^"]*)("\);)', lines[number])
            if match:
                values = [float(value) * factor for value in match.group(2).split(",")]
                lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)

    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{pin} {timing_type}: {change}")
    return 0


sys.exit(main(sys.argv))
