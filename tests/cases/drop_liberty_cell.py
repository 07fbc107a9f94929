#!/usr/bin/env python3
# ============================================================================
# drop_liberty_cell.py
# Copy of a Liberty file without one cell
# ============================================================================

import re
import sys


def main(argv):
    if len(argv) != 4:
        print("usage: drop_liberty_cell.py IN_LIB CELL OUT_LIB")
        return 2
    source, cell, target = argv[1:]
    with open(source) as file:
        text = file.read()

    head = re.search(r'\n[ \t]*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not head:
        print(f"cell {cell} not found in {source}")
        return 1

    depth = 0
    for index in range(head.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        print(f"cell {cell} in {source} is not closed")
        return 1

    copy = text[:head.start()] + text[index + 1:]
    if re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', copy):
        print(f"cell {cell} appears twice in {source}")
        return 1
    with open(target, "w") as file:
        file.write(copy)
    print(f"{target}: {source} less {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
