# ============================================================================
# cut_scan_chain.py
# Netlist copy with one flop bypassed in one scan chain
# ============================================================================

import re
import sys

netlist, chain_file, chain, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
named = sys.argv[5] if len(sys.argv) > 5 else None

# ============================================================================
# Chain order
# ============================================================================

flops = []
current = None
with open(chain_file) as lines:
    for line in lines:
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == chain and line.strip():
            flops.append(line.strip().replace("\\", ""))

if len(flops) < 3:
    sys.exit(f"cut_scan_chain: chain {chain} has {len(flops)} flops in {chain_file}")

# ============================================================================
# Bypass
# ============================================================================

text = open(netlist).read()

def instance(name):
    verilog_name = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    pattern = r"^ *SDFH\w+ +" + re.escape(verilog_name) + r" +\(.*?\);"
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        sys.exit(f"cut_scan_chain: no scan flop {name} in {netlist}")
    return match

# The flop after the middle one, or after the named one, takes its scan
# input, so the chain loses one flop and one inversion
middle = len(flops) // 2
if named is not None:
    if named not in flops[:-1]:
        sys.exit(f"cut_scan_chain: {named} is not ahead of another flop in chain {chain}")
    middle = flops.index(named)
bypassed = instance(flops[middle])
following = instance(flops[middle + 1])
scan_input = re.search(r"\.SI\(([^()]*)\)", bypassed.group(0)).group(1)
rewired = re.sub(r"\.SI\([^()]*\)", f".SI({scan_input})", following.group(0))
text = text[:following.start()] + rewired + text[following.end():]

with open(out, "w") as file:
    file.write(text)

print(f"cut_scan_chain: chain {chain} bypasses {flops[middle]}, {len(flops) - 1} flops left")
