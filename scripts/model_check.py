#!/usr/bin/env python3
# ============================================================================
# model_check.py
# Block timing models against the routed block's port timing
# ============================================================================

"""Usage: model_check.py CORNER MODEL_DIR

Compares the top's figures (scripts/model_top.tcl) with the block's
(scripts/model_flat.tcl) port by port, writes check_CORNER.txt and exits 1
on a missing arc, a port with no timing or a difference past the tolerance.
The model read alone gives the setup side and the inputs' hold, the model
with its min-delay companion the hold side of every port.
"""

import re
import sys

# Ports that carry no arc in the functional models
UNTIMED = {
    "test_mode": "held low by case analysis in the functional constraints",
    "scan_en": "held low by case analysis in the functional constraints",
    "scan_in[*]": "held low by case analysis in the functional constraints",
    "reg_addr[0]": "unread, registers are 32-bit words",
    "reg_addr[1]": "unread, registers are 32-bit words",
    "reg_wdata[3]": "unread, no register holds the bit",
    "reg_wdata[7-31]": "unread, no register holds the bits",
}

# Asynchronous inputs whose hold check the block's constraints remove,
# because a synchronizer guards them
NO_HOLD = {
    "core_rst_n": "released through its reset synchronizer",
    "reg_rst_n": "released through its reset synchronizer",
    "bist_start": "enters a two-flop synchronizer",
}

CLOCKS = {"core_clk", "reg_clk"}

# Rounding of the written tables, as for Liberty figures between two builds
ROUNDING = 0.5


def fail(corner, reason):
    print(f"FAIL model {corner}: {reason}")
    sys.exit(1)


def untimed_reason(port):
    for pattern, reason in UNTIMED.items():
        match = re.fullmatch(r"(\w+)\[(\d+)-(\d+)\]", pattern)
        if match:
            base, low, high = match.group(1), int(match.group(2)), int(match.group(3))
            bit = re.fullmatch(re.escape(base) + r"\[(\d+)\]", port)
            if bit and low <= int(bit.group(1)) <= high:
                return reason
        elif pattern.endswith("[*]"):
            if re.fullmatch(re.escape(pattern[:-3]) + r"\[\d+\]", port):
                return reason
        elif pattern == port:
            return reason
    return None


def read_table(corner, path):
    rows = {}
    header = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(corner, f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(corner, f"unparsed line in {path}: {line}")
        rows[fields[0]] = dict(zip(header, fields))
    if header is None or not rows:
        fail(corner, f"{path} has no figures")
    return rows


def block_ports(corner, path):
    ports = []
    try:
        text = open(path).read()
    except OSError as error:
        fail(corner, f"cannot read {path}: {error}")
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(int(high) + 1)]
        else:
            ports.append(name)
    if not ports:
        fail(corner, f"{path} declares no port")
    return ports


def number(value):
    return None if value == "none" else float(value)


def main():
    if len(sys.argv) != 3:
        fail("?", __doc__.splitlines()[0])
    corner, model_dir = sys.argv[1:]
    flat = read_table(corner, f"{model_dir}/flat_{corner}.txt")
    alone = read_table(corner, f"{model_dir}/top_{corner}_alone.txt")
    paired = read_table(corner, f"{model_dir}/top_{corner}_paired.txt")
    ports = block_ports(corner, f"{model_dir}/top_{corner}.v")

    errors = []
    compared = []
    for port in ports:
        reason = untimed_reason(port)
        if port in CLOCKS:
            continue
        if port not in flat or port not in alone or port not in paired:
            if reason is None:
                errors.append(f"{port}: port with no timing in the check's port groups")
            continue
        block_row = flat[port]
        if reason is not None:
            if any(row[port][side] != "none" for row in (alone, paired) for side in ("setup", "hold")):
                errors.append(f"{port}: listed as untimed ({reason}) but the model times it")
            continue
        direction = block_row["dir"]
        sides = [("setup", alone), ("hold", paired)]
        if direction == "in":
            sides.append(("hold", alone))
        for side, top in sides:
            block, model = number(block_row[side]), number(top[port][side])
            if side == "hold" and port in NO_HOLD:
                if model is not None:
                    errors.append(f"{port}: the model has a hold arc, the block's constraints remove it")
                continue
            if block is None:
                errors.append(f"{port}: no {side} timing on the routed block")
                continue
            if model is None:
                errors.append(f"{port}: missing {side} arc in the model")
                continue
            tolerance = ROUNDING
            if direction == "out" and side == "setup":
                # The model moves the last driver's own load table to the
                # path's delay, so it leaves out the wire from that driver to
                # the pin
                tolerance += number(block_row["pin_wire"]) or 0.0
            difference = model - block
            compared.append((port, block_row["interface"], direction, side, block, model,
                             difference, tolerance, number(block_row[f"{side}_ocv"])))
            if abs(difference) > tolerance:
                errors.append(f"{port}: {side} {model:.2f} ps in the model, {block:.2f} on the block, "
                              f"past the tolerance of {tolerance:.2f}")

    names = {"setup": {"in": "setup", "out": "clock-to-output, longest"},
             "hold": {"in": "hold", "out": "clock-to-output, shortest"}}
    lines = [f"# Written by scripts/model_check.py, corner {corner}, in ps",
             f"{'interface':<10} {'figure':<26} {'ports':>5} {'block':>8} {'model':>8} "
             f"{'largest difference':<22} {'tolerance':>9} {'with OCV':>8}"]
    groups = {}
    for row in compared:
        groups.setdefault((row[1], row[2], row[3]), []).append(row)
    for (interface, direction, side), rows in groups.items():
        # The binding figure: the largest requirement or clock-to-output, the
        # smallest shortest clock-to-output
        pick = min if (direction == "out" and side == "hold") else max
        block = pick(row[4] for row in rows)
        model = pick(row[5] for row in rows)
        ocv = pick(row[8] for row in rows if row[8] is not None)
        worst = max(rows, key=lambda row: abs(row[6]) - row[7])
        ports = len({row[0] for row in rows})
        lines.append(f"{interface:<10} {names[side][direction]:<26} {ports:>5} {block:>8.2f} {model:>8.2f} "
                     f"{worst[6]:>+7.2f} {worst[0]:<14} {worst[7]:>9.2f} {ocv:>8.2f}")
    # What a chip that reads the model alone would see at its hold checks
    early = [(float(alone[port]["hold"]) - float(row["hold"]), port) for port, row in flat.items()
             if row["dir"] == "out" and row["hold"] != "none" and alone.get(port, {}).get("hold", "none") != "none"]
    if early:
        gap, port = max(early)
        lines.append(f"note: read alone, the model gives the shortest clock-to-output up to {gap:.2f} ps late ({port})")
    for error in errors:
        lines.append(f"FAIL {error}")
    worst = max(compared, key=lambda row: abs(row[6]), default=None)
    if errors:
        verdict = f"FAIL model {corner}: {len(errors)} of {len(compared)} figures fail, first {errors[0]}"
    elif worst is None:
        verdict = f"FAIL model {corner}: no figure compared"
    else:
        verdict = (f"PASS model {corner}: {len(compared)} figures of {len({row[0] for row in compared})} ports agree, "
                   f"largest difference {worst[6]:+.2f} ps at {worst[0]} {worst[3]} "
                   f"(tolerance {worst[7]:.2f})")
    lines.append(verdict)
    with open(f"{model_dir}/check_{corner}.txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    sys.exit(1 if errors or worst is None else 0)


main()
