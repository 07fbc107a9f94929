# ============================================================================
# sim_cells.py
# Run-time ASAP7 cell models for Icarus simulation
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True)
parser.add_argument("--source", action="append", default=[])
parser.add_argument("--cell", action="append", default=[])
parser.add_argument("--q-delay", type=float, default=0.02)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ============================================================================
# Kit models
# ============================================================================

modules = {}
primitives = {}
for path in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*.v")):
    text = path.read_text()
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))

if not modules:
    sys.exit(f"sim_cells: no cell models under {args.kit}")

# ============================================================================
# Cells in use
# ============================================================================

cell_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
cells = set(args.cell)
for source in args.source:
    cells.update(cell_pattern.findall(pathlib.Path(source).read_text()))

missing = [cell for cell in sorted(cells) if re.sub(r"_(L|SL)$", "_R", cell) not in modules]
if missing:
    sys.exit("sim_cells: no model for " + " ".join(missing))

# ============================================================================
# Models
# ============================================================================

# The kit's models have zero delay, so a flop behind a deeper branch of a
# clock tree could sample its neighbour's new value. Each storage output gets
# a small delay. The timing checks, which Icarus would not run, give way to
# plain assignments of the delayed inputs.
def model(cell):
    text = modules[re.sub(r"_(L|SL)$", "_R", cell)]
    text = re.sub(r"^module \w+", f"module {cell}", text)
    text = re.sub(r"\bbuf \((QN?, int_fwire_IQN?)\)", rf"buf #({args.q_delay}) (\1)", text)
    declared = re.search(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);", text, re.M)
    delayed = [name[len("delayed_"):] for name in declared.group(1).split(", ")] if declared else []
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    function = re.split(r"^\s*(?://\s*Timing|specify)\b", text, maxsplit=1, flags=re.M)[0]
    return function.rstrip() + "\n" + assigns + "endmodule"

with open(args.out, "w") as out:
    out.write("`timescale 1ns/1ps\n\n")
    for name in sorted(primitives):
        out.write(primitives[name] + "\n\n")
    for cell in sorted(cells):
        out.write(model(cell) + "\n\n")

print(f"sim_cells: {len(cells)} cells to {args.out}")
