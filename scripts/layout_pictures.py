# ============================================================================
# layout_pictures.py
# Layout, congestion and clock tree pictures in KLayout
# ============================================================================

import collections
import os
import re
import struct
import sys
import zlib

import numpy
import pya

# Run with klayout -zz -r scripts/layout_pictures.py -rd layout_data=...
# -rd congestion_data=... -rd flops=... -rd out_dir=...
layout_data = globals()["layout_data"]
congestion_data = globals()["congestion_data"]
flops_file = globals()["flops"]
out_dir = globals()["out_dir"]

# With -rd eco_cells=..., the cell list of an ECO, whose cells are marked in
# a picture of their own
eco_cells = globals().get("eco_cells", "")

picture_width = 1300

# ============================================================================
# Units
# ============================================================================

# Number, legend name, colour, instance prefixes, synthesis modules
units = [
    (1, "ingress and tile buffer", "#1f77b4", ["u_ingress", "u_tile_buffer"],
     ["tce_ingress", "tce_tile_buffer", "tce_sram_64x64"]),
    (2, "cluster generator", "#ff7f0e", ["u_cluster"], ["tce_cluster"]),
    (3, "candidate banks, search sequencer", "#2ca02c", ["u_cand_banks", "u_search_seq"],
     ["tce_cand_banks", "tce_sram_32x46", "tce_search_seq"]),
    (4, "planar fitter", "#d62728", ["u_planar"], ["tce_planar"]),
    (5, "lanes", "#9467bd", ["g_lane"], ["tce_lane"]),
    (6, "compare tree", "#8c564b", ["u_compare"], ["tce_compare"]),
    (7, "packer", "#e377c2", ["u_packer"], ["tce_packer"]),
    (8, "register port, CSR, BIST", "#17becf", ["u_reg_if", "u_csr", "u_bist", "u_core_reset", "u_reg_reset"],
     ["tce_reg_if", "tce_csr", "tce_bist", "tce_sync", "tce_reset_sync"]),
]
unit_of_prefix = {prefix: number for number, _, _, prefixes, _ in units for prefix in prefixes}
unit_of_module = {module: number for number, _, _, _, modules in units for module in modules}

# Top-level flops are named after the net between two units, which the
# driving unit's output port sets
top_flops = [
    (re.compile(r"^(buf_wr_|buf_rd_|tag_|occupancy|cluster_addr|cluster_load)"), 1),
    (re.compile(r"^(cand_t\[|cand_h\[|cand_valid|cluster_busy)"), 2),
    (re.compile(r"^(cand_written|cand_rd_|cand_release|settings_|search_|bc_|planar_start)"), 3),
    (re.compile(r"^planar_"), 4),
    (re.compile(r"^sel_"), 6),
    (re.compile(r"^code_"), 7),
    (re.compile(r"^(acc_|reg_|ctrl_|bist_|discard_)"), 8),
]

clock_grey = "#5a5a5a"
unassigned_grey = "#a8a8a8"
fill_grey = "#dddddd"

# Ports by interface, with the unit that an output port votes for
port_groups = [
    ("clock", "clocks and resets", "#000000", re.compile(r"^(core_clk|core_rst_n|reg_clk|reg_rst_n)$"), 8),
    ("tile", "tile port (west)", "#1f4e9a", re.compile(r"^tile_"), 1),
    ("code", "code port (east)", "#b8008a", re.compile(r"^code_"), 7),
    ("south", "register, BIST, test (south)", "#0e7c86", re.compile(r"."), 8),
]

flow_buffer = re.compile(r"^(place|input|output|hold|rebuffer|split|wire|load_slew|max_cap|max_length|fanout)\d+$"
                         r"|^scan_(in|out)_\d+_buffer$")
clock_cell = re.compile(r"^(BUF|INV|HB|ICG)")


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number
def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


def port_group(name):
    base = re.sub(r"\[.*", "", name)
    return next(group for group in port_groups if group[3].search(base))


# ============================================================================
# Reading
# ============================================================================

def read_common(path):
    picture = {"macros": [], "pins": [], "cells": {}, "nets": []}
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("die", "keepout"):
                picture[kind] = pya.DBox(*map(float, fields[1:5]))
            elif kind == "macro":
                picture["macros"].append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
            elif kind == "pin":
                picture["pins"].append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
            elif kind == "cell":
                picture["cells"][fields[1]] = (fields[2], pya.DBox(*map(float, fields[3:7])))
            elif kind == "net":
                picture["nets"].append((fields[1], fields[2], fields[3:]))
            elif kind in ("gcell_x", "gcell_y"):
                picture[kind] = [float(value) for value in fields[1:]]
            elif kind == "layer":
                picture.setdefault("layers", []).append((fields[1], fields[2]))
            elif kind in ("capacity", "usage", "blocked"):
                picture.setdefault(kind, {}).setdefault(fields[1], {})[int(fields[2])] = \
                    [int(value) for value in fields[3:]]
            else:
                fail(f"{path}: cannot read line '{line.strip()}'")
    for key in ("die", "keepout"):
        if key not in picture:
            fail(f"{path}: no {key} line")
    return picture


def short_name(macro):
    match = re.match(r"u_(tile_buffer|cand_banks)\.g_bank\[(\d+)\]", macro)
    if not match:
        return macro
    return ("tb" if match.group(1) == "tile_buffer" else "cb") + match.group(2)


# ============================================================================
# Drawing
# ============================================================================

text_generator = pya.TextGenerator.default_generator()


class Canvas:
    """Layers of one picture, drawn in order, later over earlier."""

    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame or fill, pattern, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, shapes, string, x, y, height=2.2):
        region = text_generator.text(string, self.layout.dbu, height / 0.7)
        shapes.insert(region.transformed(pya.Trans(int(round(x * 1000)), int(round(y * 1000)))))

    def save(self, path, box):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, pattern, width in self.styles:
            properties = pya.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(picture_width * box.height() / box.width()))
        pixels = view.get_pixels_with_options(picture_width, height, 0, 1, 0, box)
        write_png(path, pixels)
        print(f"[INFO] wrote {path} ({os.path.getsize(path)} bytes)")


# KLayout writes true colour. The pictures hold a few dozen colours, so they
# are written as palette images, several times smaller.
def write_png(path, pixels):
    width = pixels.width()
    height = pixels.height()
    pixel = pixels.pixel
    keys = numpy.array([pixel(x, y) & 0xffffff for y in range(height) for x in range(width)], dtype=numpy.uint32)
    palette, indices = numpy.unique(keys, return_inverse=True)
    if len(palette) > 256:
        fail(f"{path}: {len(palette)} colours, a palette holds 256")
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8),
                         indices.reshape(height, width).astype(numpy.uint8)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    colours = b"".join(struct.pack(">BBB", (key >> 16) & 255, (key >> 8) & 255, key & 255) for key in palette)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)) \
        + chunk(b"PLTE", colours) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as file:
        file.write(png)


def legend_swatch(canvas, shapes, x, y, label, text):
    shapes.insert(pya.DBox(x, y, x + 4.0, y + 2.6))
    canvas.text(text, label, x + 5.5, y + 0.1)


def merged(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(pya.Box(int(round(box.left * 1000)), int(round(box.bottom * 1000)),
                              int(round(box.right * 1000)), int(round(box.top * 1000))))
    return region.merged()


# ============================================================================
# Clock trees
# ============================================================================

def positions(picture):
    places = {name: box.center() for name, (_, box) in picture["cells"].items()}
    places.update({name: box.center() for name, _, box in picture["macros"]})
    places.update({"port:" + name: box.center() for name, _, box in picture["pins"]})
    return places


def nets_by_driver(picture):
    driven = collections.defaultdict(list)
    for kind, driver, sinks in picture["nets"]:
        key = driver if driver.startswith("port:") else driver.rsplit("/", 1)[0]
        driven[key].append((kind, sinks))
    return driven


# Each clock from its port through buffers, inverters and gates to the flops
# and macros, with the level of each tree cell
def clock_trees(picture):
    cells = picture["cells"]
    places = positions(picture)
    driven = nets_by_driver(picture)
    levels = {}
    edges = []
    for clock in ("core_clk", "reg_clk"):
        root = "port:" + clock
        if root not in driven:
            print(f"[WARNING] no net on port {clock}")
            continue
        queue = [(root, 0)]
        while queue:
            node, level = queue.pop()
            for _, sinks in driven[node]:
                for sink in sinks:
                    if sink.startswith("port:"):
                        continue
                    inst = sink.rsplit("/", 1)[0]
                    master = cells[inst][0] if inst in cells else ""
                    if clock_cell.match(master):
                        kind = "gate" if master.startswith("ICG") else "buffer"
                        if inst in levels:
                            continue
                        levels[inst] = (clock, level + 1, kind)
                        queue.append((inst, level + 1))
                    else:
                        kind = "macro" if inst not in cells else "sink"
                    edges.append((clock, level, places[node], places[inst], kind))
    return levels, edges


# ============================================================================
# Units
# ============================================================================

def physical(master):
    return master.startswith(("FILLER", "TAPCELL", "DECAP"))


# Flops and macros take the unit of the module they were synthesized in, and
# every other logic cell the most common unit among the cells and output
# ports it drives. Scan and clock pins are left out of the vote at first, so
# that a scan chain or a clock does not pull logic across units.
def assign_units(picture, tree):
    cells = picture["cells"]
    owners = {}
    if not os.path.isfile(flops_file):
        fail(f"missing {flops_file}")
    with open(flops_file) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2:
                owners[fields[0]] = fields[1]
    if not owners:
        fail(f"{flops_file} names no flop")

    unit = {}
    names = [name for name, (master, _) in cells.items() if not physical(master)]
    names += [name for name, _, _ in picture["macros"]]
    for name in names:
        prefix = re.split(r"[.\[]", name)[0]
        if name in owners and owners[name] in unit_of_module:
            unit[name] = unit_of_module[owners[name]]
        elif prefix in unit_of_prefix:
            unit[name] = unit_of_prefix[prefix]
        elif name.endswith("_reg"):
            for pattern, number in top_flops:
                if pattern.search(name):
                    unit[name] = number
                    break
    named = len(unit)

    fanout = collections.defaultdict(list)
    for kind, driver, sinks in picture["nets"]:
        if kind == "CLOCK" or driver.startswith("port:"):
            continue
        source = driver.rsplit("/", 1)[0]
        for sink in sinks:
            if sink.startswith("port:"):
                fanout[source].append((None, False, port_group(sink[5:])[4]))
            else:
                inst, pin = sink.rsplit("/", 1)
                fanout[source].append((inst, pin in ("SI", "SE"), None))

    def decide(name, scan):
        votes = collections.Counter()
        for sink, scan_pin, fixed in fanout[name]:
            if scan_pin and not scan:
                continue
            choice = fixed if sink is None else unit.get(sink)
            if choice:
                votes[choice] += 1
        if votes:
            unit[name] = max(votes, key=lambda number: (votes[number], -number))

    # Sinks first, so that each cell votes with its sinks decided
    open_cells = [name for name in names if name not in unit and name not in tree]
    open_set = set(open_cells)
    waiting = {name: {sink for sink, _, _ in fanout[name] if sink in open_set and sink != name}
               for name in open_cells}
    users = collections.defaultdict(list)
    for name, sinks in waiting.items():
        for sink in sinks:
            users[sink].append(name)
    ready = [name for name in open_cells if not waiting[name]]
    while ready:
        name = ready.pop()
        decide(name, False)
        for user in users[name]:
            waiting[user].discard(name)
            if not waiting[user]:
                ready.append(user)

    # Cells on loops through undecided flops, then cells that drive scan pins
    # alone
    for scan in (False, True):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if name not in unit:
                    decide(name, scan)
                    changed = changed or name in unit
    print(f"[INFO] units of {named} flops and macros by module or name, {len(unit) - named} cells by fanout")
    return unit


def cell_classes(picture, tree):
    unit = assign_units(picture, tree)
    classes = {}
    counts = collections.Counter()
    buffers = collections.Counter()
    for name, (master, _) in picture["cells"].items():
        if physical(master):
            classes[name] = "fill"
            continue
        if name in tree:
            classes[name] = "clock"
        else:
            classes[name] = unit.get(name, "unassigned")
        counts[classes[name]] += 1
        if flow_buffer.match(name):
            buffers[classes[name]] += 1
    return classes, counts, buffers


# ============================================================================
# Layout
# ============================================================================

def legend_box(die, rows):
    return pya.DBox(die.left - 5.0, die.bottom - 9.0 - rows * 4.2, die.right + 5.0, die.top + 3.0)


def draw_outline(canvas, picture, macro_colour):
    macros = canvas.layer(macro_colour, macro_colour, 1, 2)
    keepout = canvas.layer("#d62728", "#d62728", 5, 2)
    die = canvas.layer("#000000", "#000000", 1, 1)
    text = canvas.layer(macro_colour)
    die.insert(picture["die"])
    keepout.insert(picture["keepout"])
    for name, _, box in picture["macros"]:
        macros.insert(box)
        label = short_name(name)
        canvas.text(text, label, box.center().x - len(label) * 0.9, box.center().y - 1.0, 2.1)


def legend_columns(canvas, picture, entries, title, columns=3):
    die = picture["die"]
    text = canvas.layer("#000000")
    canvas.text(text, title, die.left, die.bottom - 6.5, 2.6)
    per_column = (len(entries) + columns - 1) // columns
    width = die.width() / columns
    for index, (colour, label, pattern, frame) in enumerate(entries):
        x = die.left + (index // per_column) * width
        y = die.bottom - 11.0 - (index % per_column) * 4.2
        swatch = canvas.layer(colour, frame or colour, pattern, 1)
        legend_swatch(canvas, swatch, x, y, label, text)
    return per_column


def draw_layout(picture, tree, path):
    classes, counts, buffers = cell_classes(picture, tree)

    print("[INFO] cells by unit (flow buffers among them)")
    for number, name, _, _, _ in units:
        print(f"[INFO]   {number} {name:36s} {counts[number]:6d} ({buffers[number]})")
    print(f"[INFO]   clock tree {'':29s} {counts['clock']:6d}")
    print(f"[INFO]   unassigned {'':29s} {counts['unassigned']:6d} ({buffers['unassigned']})")
    print(f"[INFO]   total {'':34s} {sum(counts.values()):6d}")

    canvas = Canvas()
    layers = {"fill": canvas.layer(fill_grey), "unassigned": canvas.layer(unassigned_grey)}
    for number, _, colour, _, _ in units:
        layers[number] = canvas.layer(colour)
    layers["clock"] = canvas.layer(clock_grey)

    # Fill cells are narrower than a pixel and vanish when drawn one by one,
    # so each class is merged into polygons first
    boxes = collections.defaultdict(list)
    for name, (_, box) in picture["cells"].items():
        boxes[classes[name]].append(box)
    for key, shapes in layers.items():
        shapes.insert(merged(boxes[key]))

    draw_outline(canvas, picture, "#202020")

    # Pin marks stand out of the die by 1.6 um
    die = picture["die"]
    marks = {group[0]: canvas.layer(group[2]) for group in port_groups}
    for name, _, box in picture["pins"]:
        centre = box.center()
        if box.left <= die.left:
            mark = pya.DBox(die.left - 1.6, centre.y - 0.12, die.left, centre.y + 0.12)
        elif box.right >= die.right:
            mark = pya.DBox(die.right, centre.y - 0.12, die.right + 1.6, centre.y + 0.12)
        elif box.bottom <= die.bottom:
            mark = pya.DBox(centre.x - 0.12, die.bottom - 1.6, centre.x + 0.12, die.bottom)
        else:
            mark = pya.DBox(centre.x - 0.12, die.top, centre.x + 0.12, die.top + 1.6)
        marks[port_group(name)[0]].insert(mark)

    entries = [(colour, f"{number} {name} ({counts[number]})", 0, None) for number, name, colour, _, _ in units]
    entries += [
        (clock_grey, f"clock buffers and gates ({counts['clock']})", 0, None),
        (unassigned_grey, f"unassigned ({counts['unassigned']})", 0, None),
        (fill_grey, "fill and tap cells", 0, None),
        ("#ffffff", "macros: tb tile buffer, cb candidate banks", 1, "#202020"),
        ("#d62728", "keep-out", 5, "#d62728"),
    ]
    entries += [(colour, f"pins: {label}", 0, None) for _, label, colour, _, _ in port_groups]
    rows = legend_columns(canvas, picture, entries, "Cells by unit, flow buffers with the cells they drive", 2)
    canvas.save(path, legend_box(die, rows))


# ============================================================================
# Congestion
# ============================================================================

congestion_bins = [
    (0.1, "#ffffcc"), (0.2, "#ffeda0"), (0.3, "#fed976"), (0.4, "#feb24c"), (0.5, "#fd8d3c"),
    (0.6, "#fc4e2a"), (0.7, "#e31a1c"), (0.8, "#bd0026"), (0.9, "#800026"), (1.0, "#4a0015"),
    (None, "#5b2c8f"),
]


def draw_congestion(picture, path):
    if any(key not in picture for key in ("gcell_x", "gcell_y", "layers", "capacity", "usage", "blocked")):
        fail(f"{congestion_data} holds no GCell grid")
    xs = picture["gcell_x"] + [picture["die"].right]
    ys = picture["gcell_y"] + [picture["die"].top]
    columns = len(xs) - 1
    rows = len(ys) - 1
    # Demand is the usage less the blocked tracks, and the free tracks the
    # capacity less the blocked ones, each summed over a direction's layers
    demand = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    free = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    for layer, direction in picture["layers"]:
        for row in range(rows):
            usage = numpy.array(picture["usage"][layer][row])
            blocked = numpy.array(picture["blocked"][layer][row])
            demand[direction][row] += numpy.maximum(usage - blocked, 0)
            free[direction][row] += numpy.maximum(numpy.array(picture["capacity"][layer][row]) - blocked, 0)

    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratios = [numpy.where(free[key] > 0, demand[key] / free[key], numpy.nan) for key in demand]
    ratio = numpy.fmax(ratios[0], ratios[1])
    for key in demand:
        print(f"[INFO] {key.lower()} demand {int(demand[key].sum())} of {int(free[key].sum())} free tracks")

    canvas = Canvas()
    bins = [canvas.layer(colour) for _, colour in congestion_bins]
    blocked = canvas.layer("#808080", "#808080", 4, 1)
    for row in range(rows):
        for column in range(columns):
            value = ratio[row, column]
            box = pya.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1])
            if numpy.isnan(value):
                blocked.insert(box)
                continue
            index = next(index for index, (limit, _) in enumerate(congestion_bins)
                         if limit is None or value < limit or limit == 1.0 and value <= limit)
            bins[index].insert(box)
    draw_outline(canvas, picture, "#1f4e9a")

    valid = ratio[~numpy.isnan(ratio)]
    print(f"[INFO] congestion over {valid.size} GCells: max {valid.max():.3f}, mean {valid.mean():.3f}, "
          f"over 0.5 {int((valid >= 0.5).sum())}, over 0.8 {int((valid >= 0.8).sum())}, "
          f"over 1.0 {int((valid > 1.0).sum())}")

    entries = []
    lower = 0
    for limit, colour in congestion_bins:
        label = f"{lower}-{int(limit * 100)}%" if limit else "over 100%"
        entries.append((colour, label, 0, None))
        lower = int(limit * 100) if limit else lower
    entries += [("#808080", "no free track", 4, "#808080"), ("#ffffff", "macros", 1, "#1f4e9a"),
                ("#d62728", "keep-out", 5, "#d62728")]
    layers = f"{picture['layers'][0][0]}-{picture['layers'][-1][0]}"
    title = f"Global-route demand over free tracks per GCell, worse of H and V, {layers}"
    legend = legend_columns(canvas, picture, entries, title, 4)
    canvas.save(path, legend_box(picture["die"], legend))


# ============================================================================
# Clock tree
# ============================================================================

level_colours = ["#000000", "#e41a1c", "#ff7f00", "#a6761d", "#4daf4a", "#984ea3", "#377eb8", "#17becf",
                 "#666666", "#bcbd22"]
reg_clock_colour = "#e7298a"


def draw_clock_tree(picture, tree, edges, path):
    die = picture["die"]
    canvas = Canvas()
    canvas.layer("#ffffff", "#000000", 1, 1).insert(die)
    macros = canvas.layer("#9ab4d8", "#1f4e9a", 1, 1)
    for _, _, box in picture["macros"]:
        macros.insert(box)
    keepout = canvas.layer("#d62728", "#d62728", 5, 1)
    keepout.insert(picture["keepout"])

    sinks = canvas.layer("#909090")
    register_sinks = canvas.layer(reg_clock_colour)
    depth = max((level for clock, level, _ in tree.values() if clock == "core_clk"), default=0)
    lines = [canvas.layer("#000000", level_colours[min(level, len(level_colours) - 1)], 0, 1)
             for level in range(depth + 1)]
    register_lines = canvas.layer("#000000", reg_clock_colour, 0, 1)
    counts = collections.Counter()
    for clock, level, start, end, kind in edges:
        shapes = register_lines if clock == "reg_clk" else lines[level]
        shapes.insert(pya.DEdge(start, end))
        if kind in ("sink", "macro"):
            counts[clock, kind] += 1
            dot = register_sinks if clock == "reg_clk" else sinks
            dot.insert(pya.DBox(end.x - 0.25, end.y - 0.25, end.x + 0.25, end.y + 0.25))

    # Tree cells over the lines: buffers as squares of their level's colour,
    # gates framed in black
    cells = {}
    gates = canvas.layer("#ffffff", "#000000", 0, 2)
    for level in range(depth + 1):
        cells[level] = canvas.layer(level_colours[min(level, len(level_colours) - 1)], "#000000", 0, 1)
    register_cells = canvas.layer(reg_clock_colour, "#000000", 0, 1)
    for name, (clock, level, kind) in tree.items():
        centre = picture["cells"][name][1].center()
        box = pya.DBox(centre.x - 0.7, centre.y - 0.7, centre.x + 0.7, centre.y + 0.7)
        counts[clock, kind] += 1
        if kind == "gate":
            gates.insert(box.enlarged(0.3, 0.3))
        elif clock == "reg_clk":
            register_cells.insert(box)
        else:
            cells[level].insert(box)

    print(f"[INFO] core_clk: {counts['core_clk', 'buffer']} buffers, {counts['core_clk', 'gate']} gates, "
          f"{counts['core_clk', 'sink']} flops, {counts['core_clk', 'macro']} macro pins, {depth} levels")
    print(f"[INFO] reg_clk: {counts['reg_clk', 'buffer']} buffers, {counts['reg_clk', 'sink']} flops, "
          f"{counts['reg_clk', 'macro']} macro pins")

    entries = [(level_colours[min(level, len(level_colours) - 1)],
                f"core_clk level {level}" if level else "core_clk port net", 0, None) for level in range(depth + 1)]
    entries += [
        (reg_clock_colour, f"reg_clk tree ({counts['reg_clk', 'sink']} flops)", 0, None),
        ("#ffffff", f"clock gates ICG ({counts['core_clk', 'gate']})", 0, "#000000"),
        ("#909090", f"core_clk flops ({counts['core_clk', 'sink']})", 0, None),
        ("#ffffff", "macros", 1, "#1f4e9a"),
    ]
    title = f"core_clk tree by level, {counts['core_clk', 'buffer']} buffers, lines from driver to sinks"
    legend = legend_columns(canvas, picture, entries, title, 3)
    canvas.save(path, legend_box(die, legend))


# ============================================================================
# ECO cells
# ============================================================================

# The ECO names the gates that it copies eco1_N, its ready gate
# eco1_ready_hold and the hold buffers of its repair round eco1_hold_N
eco_kinds = [
    ("flop", "#1f4e9a", "new flop"),
    ("gate", "#d62728", "new and copied gates"),
    ("repair", "#ff7f0e", "repair buffers"),
    ("removed", "#000000", "removed gates"),
]


def draw_eco(picture, path):
    if not os.path.isfile(eco_cells):
        fail(f"missing {eco_cells}")
    marks = collections.defaultdict(list)
    with open(eco_cells) as file:
        header = file.readline().split()
        if header != ["change", "cell", "master", "x_um", "y_um"]:
            fail(f"{eco_cells}: no column header")
        for line in file:
            change, name, master, x, y = line.split()
            if "FILLER" in master:
                continue
            if change == "removed":
                kind = "removed"
            elif master.startswith("SDF"):
                kind = "flop"
            elif name.startswith("eco1_hold_"):
                kind = "repair"
            else:
                kind = "gate"
            marks[kind].append(pya.DPoint(float(x), float(y)))

    canvas = Canvas()
    cells = canvas.layer("#d8d8d8")
    cells.insert(merged(box for master, box in picture["cells"].values() if "FILLER" not in master))
    draw_outline(canvas, picture, "#202020")

    # Cells are a few hundred nanometres wide, so each is drawn as a 2.4 um mark
    entries = []
    for kind, colour, label in eco_kinds:
        shapes = canvas.layer(colour, colour, 0, 2)
        for point in marks[kind]:
            shapes.insert(pya.DBox(point.x - 1.2, point.y - 1.2, point.x + 1.2, point.y + 1.2))
        entries.append((colour, f"{label} ({len(marks[kind])})", 0, None))
        print(f"[INFO] ECO {label}: {len(marks[kind])}")
    entries.append(("#d8d8d8", "start cells", 0, None))
    rows = legend_columns(canvas, picture, entries, "ECO cells, each drawn as a 2.4 um mark", 3)
    canvas.save(path, legend_box(picture["die"], rows))


# ============================================================================
# Pictures
# ============================================================================

os.makedirs(out_dir, exist_ok=True)
routed = read_common(layout_data)
if not routed["cells"] or not routed["nets"]:
    fail(f"{layout_data} holds no cells or nets")
tree, edges = clock_trees(routed)
draw_layout(routed, tree, os.path.join(out_dir, "layout.png"))
draw_clock_tree(routed, tree, edges, os.path.join(out_dir, "clock_tree.png"))
draw_congestion(read_common(congestion_data), os.path.join(out_dir, "congestion.png"))
if eco_cells:
    draw_eco(routed, os.path.join(out_dir, "eco.png"))
