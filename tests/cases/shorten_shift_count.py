# ============================================================================
# shorten_shift_count.py
# Shift procedure copy one clock short of the longest chain
# ============================================================================

import re
import sys

chain_file, procedure, out = sys.argv[1], sys.argv[2], sys.argv[3]

longest = 0
with open(chain_file) as lines:
    for line in lines:
        if line.startswith("chain "):
            longest = max(longest, int(line.split()[3]))
if longest == 0:
    sys.exit(f"shorten_shift_count: no chains in {chain_file}")

with open(procedure) as file:
    text = file.read()
text, count = re.subn(r"(?m)^shift_clocks +\d+$", f"shift_clocks {longest - 1}", text)
if count != 1:
    sys.exit(f"shorten_shift_count: {procedure} has {count} shift_clocks lines")

with open(out, "w") as file:
    file.write(text)
print(f"shift_clocks {longest - 1} written to {out}")
