#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# Keep-out and pin layers of the block's LEF abstract
# ============================================================================

"""Usage: check_abstract.py LEF [SETTINGS]

The chip places its thermal sensor and process monitor in the keep-out at
the north-east corner, so the abstract must leave that corner free on the
keep-out's layers and on the base layers, and obstruct the rest of the
block. The keep-out's size and layers are read from the flow's settings.
"""

import re
import sys

SUPPLY_LAYER = "M9"


def fail(reason):
    print(f"FAIL abstract: {reason}")
    sys.exit(1)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__.splitlines()[0])
    path = sys.argv[1]
    settings_path = sys.argv[2] if len(sys.argv) == 3 else "flow/settings.tcl"
    try:
        settings = open(settings_path).read()
    except OSError as error:
        fail(f"cannot read {settings_path}: {error}")
    size_setting = re.search(r"^set keepout_size\s+([0-9.]+)\s*$", settings, re.M)
    layers_setting = re.search(r"^set keepout_layers\s+\{([^}]*)\}\s*$", settings, re.M)
    if not size_setting or not layers_setting:
        fail(f"{settings_path} gives no keepout_size or keepout_layers")
    keepout_text = size_setting.group(1)
    open_layers = set(layers_setting.group(1).split())
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    keepout = float(keepout_text)
    corner = (width - keepout, height - keepout, width, height)
    die = (0.0, 0.0, width, height)

    # Obstructions by layer
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not obs:
        fail(f"{path} has no OBS")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            layers[layer].append(tuple(float(value) for value in match.groups()))
        elif line.strip():
            fail(f"unparsed OBS line: {line.strip()}")
    metals = [name for name in layers if re.fullmatch(r"M\d", name)]
    if not metals:
        fail("no metal obstruction")

    errors = []
    for name, rects in layers.items():
        covered = sum(area(rect) for rect in rects)
        is_open = name in open_layers or not re.fullmatch(r"M\d", name)
        if is_open:
            inside = [rect for rect in rects if overlap(rect, corner)]
            if inside:
                errors.append(f"{name} obstructs the keep-out")
            elif abs(covered - (area(die) - area(corner))) > 0.01:
                errors.append(f"{name} covers {covered:.2f} um2 outside the keep-out, not {area(die) - area(corner):.2f}")
        elif abs(covered - area(die)) > 0.01 or len(rects) != 1:
            errors.append(f"{name} does not cover the block in one rectangle")
    missing = sorted(open_layers - set(layers))
    if missing:
        errors.append(f"no obstruction on {' '.join(missing)}")

    # Pins: none in the keep-out, supplies only on the top layer
    pins = 0
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        pins += 1
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                rect = tuple(float(value) for value in match.groups())
                if overlap(rect, corner):
                    errors.append(f"pin {name} on {layer} lies in the keep-out")
                if "USE POWER" in body or "USE GROUND" in body:
                    if layer != SUPPLY_LAYER:
                        errors.append(f"supply pin {name} on {layer}")
    if pins == 0:
        errors.append("no pin")

    for error in errors:
        print(f"FAIL abstract: {error}")
    if errors:
        sys.exit(1)
    print(f"PASS abstract: {pins} pins, keep-out of {keepout:g} um open on "
          f"{len([n for n in layers if n in open_layers or not re.fullmatch(r'M[0-9]', n)])} layers, "
          f"{len(metals) - len(open_layers & set(metals))} metal layers obstructed over the whole block")


main()
