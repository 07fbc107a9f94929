#!/usr/bin/env python3
# ============================================================================
# code_ready_depth.py
# Cells from the code_ready port to each occupancy flop's D pin
# ============================================================================

# The derivative's entry release patch forms both next occupancy counts
# without code_ready, which then selects between them last. Flat mapping may
# fold the select back into the carry, so the mapped netlist is counted.

import collections
import glob
import os
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_directions(liberty_dir):
    """Output pin names of each cell in the Liberty files."""
    outputs = {}
    files = sorted(glob.glob(os.path.join(liberty_dir, "*.lib")))
    if not files:
        fail(f"no Liberty files in {liberty_dir}")
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
    pin_re = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
    dir_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in files:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = dir_re.match(line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
                    pin = None
    return outputs


def read_netlist(path):
    """Instances as (name, master, {pin: net})."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\S+.*?\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    inst_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    conn_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    instances = []
    for match in inst_re.finditer(body.group(0)):
        master, name, conns = match.groups()
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in conn_re.findall(conns)}
        instances.append((name.lstrip("\\"), master, pins))
    assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body.group(0), re.M)
    return instances, assigns


def main():
    if len(sys.argv) != 4:
        fail("usage: code_ready_depth.py NETLIST LIBERTY_DIR MAX_CELLS")
    netlist, liberty_dir, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    outputs = read_directions(liberty_dir)
    instances, assigns = read_netlist(netlist)
    if not instances:
        fail(f"no instances in {netlist}")

    # Net to the combinational cells it drives; flops and macros end paths
    loads = collections.defaultdict(list)
    drives = {}
    ends = collections.defaultdict(list)
    for name, master, pins in instances:
        if master not in outputs:
            fail(f"{name}: master {master} has no Liberty entry")
        sequential = master.startswith(("DFF", "SDF", "ICG", "fakeregfile", "DHL", "DLL"))
        outs = [net for pin, net in pins.items() if pin in outputs[master]]
        for pin, net in pins.items():
            if pin in outputs[master]:
                continue
            if sequential:
                ends[net].append((name, pin))
            else:
                loads[net].append(name)
        if not sequential:
            drives[name] = outs
    # Plain assigns join two nets
    alias = collections.defaultdict(list)
    for left, right in assigns:
        alias[right.strip()].append(left.strip())

    # Longest cell count from the port to every net it reaches, relaxed
    # breadth first over the acyclic combinational graph
    depth = {"code_ready": 0}
    best = {}
    frontier = ["code_ready"]
    while frontier:
        following = []
        for net in frontier:
            for other in alias.get(net, []):
                if depth.get(other, -1) < depth[net]:
                    depth[other] = depth[net]
                    following.append(other)
            for cell in loads.get(net, []):
                value = depth[net] + 1
                if best.get(cell, 0) >= value:
                    continue
                best[cell] = value
                for out in drives[cell]:
                    if depth.get(out, -1) < value:
                        depth[out] = value
                        following.append(out)
        frontier = following

    results = {}
    for net, value in depth.items():
        for name, pin in ends.get(net, []):
            match = re.match(r"^occupancy\[(\d)\]_reg$", name)
            if match and pin == "D":
                bit = int(match.group(1))
                results[bit] = max(results.get(bit, 0), value)

    flops = [name for name, _, _ in instances if re.match(r"^occupancy\[\d\]_reg$", name)]
    if len(flops) < 7:
        fail(f"{len(flops)} occupancy flops found, expected 7")
    if not results:
        fail("code_ready reaches no occupancy D pin")
    worst = 0
    for bit in range(7):
        if bit not in results:
            fail(f"code_ready does not reach occupancy[{bit}]_reg/D")
        print(f"occupancy[{bit}]_reg/D {results[bit]} cells from code_ready")
        worst = max(worst, results[bit])
    if worst > limit:
        fail(f"code_ready reaches an occupancy D pin through {worst} cells, over {limit}")
    print(f"PASS code_ready to occupancy: at most {worst} cells, limit {limit}")


if __name__ == "__main__":
    main()
