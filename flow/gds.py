# ============================================================================
# gds.py
# Stream out with the kit's cells, keep-out check, picture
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
png_file = os.path.join(result_dir, "layout.png")

vts = ["R", "L", "SL"]
macros = ["fakeregfile_64x64", "fakeregfile_32x46"]

# The register files ship a LEF only, so they stay empty cells in the stream
black_boxes = re.compile(r"^fakeregfile_")

# Keep-out for the thermal sensor: 17 um square in the north-east corner,
# no metal or cut from M1 to M4
keepout_um = 17.0
keepout_layers = [(19, 0), (20, 0), (30, 0), (40, 0), (18, 0), (21, 0), (25, 0), (35, 0)]

# The picture shows the signal layers
picture_size = (800, 520)
picture_layers = {20, 30, 40, 50, 60, 70}

# ============================================================================
# Technology
# ============================================================================

# The .lyt's LEF paths count from the DEF's folder, so the run-time copy
# lives beside the DEF. Elsewhere the stream loses its vias with a warning only.
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in macros]

with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as file:
    lyt = file.read()
entries = "".join(f"<lef-files>{os.path.relpath(lef, result_dir)}</lef-files>" for lef in lefs)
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

# ============================================================================
# Picture
# ============================================================================

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in picture_layers
    layer.next()
view.zoom_fit()
view.save_image(png_file, *picture_size)
print(f"[INFO] wrote {png_file}")

if errors:
    print(f"[ERROR] {errors} errors")
    sys.exit(1)
