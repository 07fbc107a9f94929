#!/usr/bin/env python3
# ============================================================================
# obstruct_keepout.py
# Copy of a LEF abstract with M1 obstructed over the whole block
# ============================================================================

import re
import sys


def main(argv):
    if len(argv) != 3:
        print("usage: obstruct_keepout.py IN_LEF OUT_LEF")
        return 2
    with open(argv[1]) as file:
        text = file.read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    layer = re.search(r"(LAYER M1 ;\n)((?:\s*RECT[^\n]*\n)+)", text)
    if not size or not layer:
        print(f"no SIZE or M1 obstruction in {argv[1]}")
        return 1
    whole = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    text = text[:layer.start(2)] + whole + text[layer.end(2):]
    with open(argv[2], "w") as file:
        file.write(text)
    print("M1 obstructed over the whole block")
    return 0


sys.exit(main(sys.argv))
