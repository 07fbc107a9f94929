# ============================================================================
# gds.py
# Stream out with the kit's cells and keep-out check
# ============================================================================

import os
import re
import sys

import pya

# Run with klayout -zz -r flow/gds.py -rd platform_dir=... -rd result_dir=... -rd design=...
platform_dir = os.path.abspath(globals()["platform_dir"])
result_dir = os.path.abspath(globals()["result_dir"])
design = globals()["design"]

def_file = os.path.join(result_dir, "6_final.def")
gds_file = os.path.join(result_dir, "6_final.gds")

vts = ["R", "L", "SL"]
macros = ["fakeregfile_64x64", "fakeregfile_32x46"]

# The register files ship a LEF only, so they stay empty cells in the stream
black_boxes = re.compile(r"^fakeregfile_")

# Keep-out for the thermal sensor: 17 um square in the north-east corner,
# no metal or cut from M1 to M4
keepout_um = 17.0
keepout_layers = [(19, 0), (20, 0), (30, 0), (40, 0), (18, 0), (21, 0), (25, 0), (35, 0)]

# ============================================================================
# Technology
# ============================================================================

lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in macros]
lefs = [os.path.realpath(lef) for lef in lefs]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"[ERROR] missing {lef}")

# The LEF paths in the run-time .lyt are absolute. KLayout counts relative
# ones from the DEF's folder as the system resolves it, and build/ is a
# symbolic link, so a relative path misses the LEFs. The reader then makes
# dummy macros of no size, which puts every flipped cell off its place, and
# drops the DEF's vias, with warnings only.
with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as file:
    lyt = file.read()
entries = "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs)
lyt = re.sub(r"<lef-files>.*?</lef-files>", lambda match: entries, lyt, count=1)
lyt_file = os.path.join(result_dir, "klayout.lyt")
with open(lyt_file, "w") as file:
    file.write(lyt)

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options

# ============================================================================
# Merge
# ============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells from the LEF views are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        if black_boxes.match(cell.name):
            print(f"[INFO] {cell.name} stays an empty cell (no layout in the kit)")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

merged.write(gds_file)
print(f"[INFO] wrote {gds_file}")

# ============================================================================
# Placement
# ============================================================================

# Each instance must sit where the DEF puts it: the lower-left corner of its
# LEF outline, turned to the DEF orientation, on the DEF point.
sizes = {}
for lef in lefs:
    with open(lef) as file:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", file.read(), re.M | re.S):
            sizes[name] = pya.DBox(0, 0, float(width), float(height))

orientations = {"N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
                "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FN": pya.DTrans.M90, "FE": pya.DTrans.M135}

with open(def_file) as file:
    def_text = file.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", def_text, re.M | re.S).group(0)
placements = {}
for name, master, x, y, orientation in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    turn = orientations[orientation]
    corner = pya.DPoint(int(x) / units, int(y) / units)
    placements[name.replace("\\", "")] = (master, pya.DTrans(corner - turn.trans(sizes[master]).p1) * turn)

misplaced = []
found = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    found += 1
    master, trans = placements.get(name, (None, None))
    if instance.cell.name != master or instance.dcplx_trans != pya.DCplxTrans(trans):
        misplaced.append(f"{name} ({instance.cell.name}) at {instance.dcplx_trans}, DEF {master} at {trans}")
print(f"[INFO] instances checked against the DEF: {found} of {len(placements)}, misplaced {len(misplaced)}")
for line in misplaced[:10]:
    print(f"[ERROR] {line}")
if misplaced or found != len(placements):
    print("[ERROR] the stream does not hold the DEF's placement")
    errors += 1

# ============================================================================
# Keep-out
# ============================================================================

box = top.bbox()
keepout = pya.Box(box.right - int(round(keepout_um / merged.dbu)), box.top - int(round(keepout_um / merged.dbu)),
                  box.right, box.top)
inside = 0
for number, datatype in keepout_layers:
    index = merged.find_layer(number, datatype)
    if index is None:
        continue
    region = pya.Region(top.begin_shapes_rec_touching(index, keepout))
    inside += (region & pya.Region(keepout)).count()
print(f"[INFO] keep-out shapes on M1 to M4: {inside}")
if inside:
    print("[ERROR] metal or cuts below M5 in the keep-out")
    errors += 1

if errors:
    print(f"[ERROR] {errors} errors")
    sys.exit(1)
