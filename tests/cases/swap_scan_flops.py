# ============================================================================
# swap_scan_flops.py
# Stitching record copy with two neighbouring flops swapped
# ============================================================================

import sys

record, chain, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]

lines = open(record).read().splitlines()
start = None
for index, line in enumerate(lines):
    if line.split()[:2] == ["chain", str(chain)]:
        start = index + 1
    elif start is not None and line.startswith("chain "):
        end = index
        break
else:
    end = len(lines)

if start is None or end - start < 2:
    sys.exit(f"swap_scan_flops: chain {chain} has too few flops in {record}")

# The middle flop trades places with the next one along the chain
middle = start + (end - start) // 2 - 1
first, second = lines[middle].strip(), lines[middle + 1].strip()
lines[middle], lines[middle + 1] = lines[middle + 1], lines[middle]

with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")

print(f"swap_scan_flops: chain {chain} has {first} and {second}, flops {middle - start + 1} and "
      f"{middle - start + 2}, swapped")
