#!/usr/bin/env python3
# ============================================================================
# power_map.py
# Power density map and power by unit
# ============================================================================

import argparse
import collections
import math
import os
import struct
import sys
import zlib

PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
MACRO_PREFIX = "fakeregfile_"
PLACEMENT_HEADER = ["instance", "master", "x_um", "y_um", "width_um", "height_um", "unit"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Tiles with less than half their area inside the die are left out of the
# ranking, since a sliver along the top or east edge holds a row fragment
# whose density means little
MIN_TILE_FRACTION = 0.5

HOTTEST = 5


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: cannot read number '{text}'")
    if not math.isfinite(value):
        fail(f"{path}:{line_number}: value '{text}' is not finite")
    return value


def open_input(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    return open(path)


# ============================================================================
# Reading
# ============================================================================

def read_placement(path):
    boxes = {}
    instances = {}
    with open_input(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for line_number, line in enumerate(lines[:2], 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("die", "keepout"):
            fail(f"{path}:{line_number}: cannot read line '{line}'")
        boxes[fields[0]] = tuple(number(value, path, line_number) for value in fields[1:])
    if set(boxes) != {"die", "keepout"}:
        fail(f"{path}: no die or keepout line")
    if len(lines) < 3 or lines[2].split("\t") != PLACEMENT_HEADER:
        fail(f"{path}: no column header")
    for line_number, line in enumerate(lines[3:], 4):
        fields = line.split("\t")
        if len(fields) != len(PLACEMENT_HEADER) or not fields[0] or not fields[6]:
            fail(f"{path}:{line_number}: cannot read line '{line}'")
        name, master = fields[0], fields[1]
        if name in instances:
            fail(f"{path}:{line_number}: instance {name} given twice")
        x, y, width, height = (number(value, path, line_number) for value in fields[2:6])
        if width <= 0 or height <= 0:
            fail(f"{path}:{line_number}: instance {name} has no area")
        instances[name] = (master, x, y, width, height, fields[6])
    if not instances:
        fail(f"{path} holds no instance")
    return boxes["die"], boxes["keepout"], instances


def read_power(path):
    power = {}
    with open_input(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{path}: no column header")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER) or not fields[0]:
            fail(f"{path}:{line_number}: cannot read line '{line}'")
        if fields[0] in power:
            fail(f"{path}:{line_number}: instance {fields[0]} given twice")
        internal, switching, leakage, total = (number(value, path, line_number) for value in fields[2:])
        # The power engine sums in single precision
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{line_number}: total of {fields[0]} is not the sum of its parts")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"{path} holds no instance")
    return power


# ============================================================================
# Join
# ============================================================================

def physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def join(instances, power, die):
    # Sign-off lists the fillers and taps too, at zero power, so every
    # instance must be in both files
    only_power = [name for name in power if name not in instances]
    only_placement = [name for name in instances if name not in power]
    for names, where in ((only_power, "power file but not the database"),
                         (only_placement, "database but not the power file")):
        if names:
            fail(f"{len(names)} instances in the {where}, first {', '.join(sorted(names)[:5])}")
    masters = [name for name in power if power[name][0] != instances[name][0]]
    if masters:
        name = masters[0]
        fail(f"{len(masters)} instances differ in master, first {name} {power[name][0]} against {instances[name][0]}")

    die_x1, die_y1, die_x2, die_y2 = die
    for name, (master, x, y, width, height, _) in instances.items():
        if x < die_x1 - 1e-3 or y < die_y1 - 1e-3 or x + width > die_x2 + 1e-3 or y + height > die_y2 + 1e-3:
            fail(f"instance {name} ({master}) lies outside the die")

    physical_names = [name for name, (master, *_) in instances.items() if physical(master)]
    physical_power = sum(power[name][4] for name in physical_names)
    print(f"[INFO] joined {len(power)} instances; {len(physical_names)} fillers, taps and decaps "
          f"carry {physical_power * 1e3:.6f} mW")


# ============================================================================
# Tiles
# ============================================================================

class Grid:
    def __init__(self, die, tile):
        self.x0, self.y0, self.x1, self.y1 = die
        self.tile = tile
        self.columns = math.ceil((self.x1 - self.x0) / tile - 1e-9)
        self.rows = math.ceil((self.y1 - self.y0) / tile - 1e-9)
        self.total = [[0.0] * self.columns for _ in range(self.rows)]
        self.logic = [[0.0] * self.columns for _ in range(self.rows)]
        self.units = [[collections.Counter() for _ in range(self.columns)] for _ in range(self.rows)]

    def box(self, column, row):
        x = self.x0 + column * self.tile
        y = self.y0 + row * self.tile
        return x, y, min(x + self.tile, self.x1), min(y + self.tile, self.y1)

    def area(self, column, row):
        x1, y1, x2, y2 = self.box(column, row)
        return (x2 - x1) * (y2 - y1)

    # Power is shared among the tiles by overlap, so a macro's power is
    # spread evenly over its footprint
    def add(self, x, y, width, height, watts, unit, macro):
        first_column = max(int((x - self.x0) / self.tile), 0)
        last_column = min(int((x + width - self.x0) / self.tile), self.columns - 1)
        first_row = max(int((y - self.y0) / self.tile), 0)
        last_row = min(int((y + height - self.y0) / self.tile), self.rows - 1)
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                tx1, ty1, tx2, ty2 = self.box(column, row)
                overlap = max(min(x + width, tx2) - max(x, tx1), 0.0) * max(min(y + height, ty2) - max(y, ty1), 0.0)
                share = watts * overlap / (width * height)
                if share == 0.0:
                    continue
                self.total[row][column] += share
                if not macro:
                    self.logic[row][column] += share
                self.units[row][column][unit] += share

    # W/mm2 from W over um2
    def density(self, column, row, logic_only=False):
        values = self.logic if logic_only else self.total
        return values[row][column] / (self.area(column, row) * 1e-6)

    def ranked(self, logic_only=False):
        tiles = [(column, row) for row in range(self.rows) for column in range(self.columns)
                 if self.area(column, row) >= MIN_TILE_FRACTION * self.tile ** 2]
        return sorted(tiles, key=lambda tile: -self.density(*tile, logic_only))


def keepout_distance(x, y, keepout):
    kx1, ky1, kx2, ky2 = keepout
    dx = max(kx1 - x, 0.0, x - kx2)
    dy = max(ky1 - y, 0.0, y - ky2)
    if dx > 0 and dy > 0:
        return math.hypot(dx, dy), "corner"
    if dx > 0:
        return dx, "west edge"
    if dy > 0:
        return dy, "south edge"
    return 0.0, "inside"


def print_tiles(grid, keepout, logic_only, title):
    print(f"\n{title}")
    print(f"{'rank':>4} {'centre_um':>15} {'W/mm2':>7} {'macro%':>6}  {'dominant unit':<16} {'share':>6}"
          f" {'keep-out_um':>11}  {'nearest':<10}  {'dx_um':>7} {'dy_um':>7}")
    hottest = grid.ranked(logic_only)[:HOTTEST]
    for rank, (column, row) in enumerate(hottest, 1):
        x1, y1, x2, y2 = grid.box(column, row)
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        units = grid.units[row][column]
        if logic_only:
            units = collections.Counter({unit: watts for unit, watts in units.items() if not unit.startswith("macro ")})
        unit, watts = units.most_common(1)[0]
        base = grid.logic[row][column] if logic_only else grid.total[row][column]
        macro_share = 100 * (1 - grid.logic[row][column] / grid.total[row][column])
        distance, feature = keepout_distance(cx, cy, keepout)
        print(f"{rank:>4} {f'({cx:.1f}, {cy:.1f})':>15} {grid.density(column, row, logic_only):>7.3f}"
              f" {macro_share:>6.1f}  {unit:<16} {100 * watts / base:>5.1f}% {distance:>11.1f}  {feature:<10}"
              f"  {cx - keepout[0]:>7.1f} {cy - keepout[1]:>7.1f}")
    return hottest


# ============================================================================
# Picture
# ============================================================================

# 5 x 7 glyphs, one hex byte a row, the top row first
GLYPHS = {
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", "-": "0000001f000000",
    "/": "00010204081000", "=": "00001f001f0000", ":": "000c0c000c0c00", "(": "02040808080402",
    ")": "08040202020408", "%": "18190204081303", "+": "0004041f040400", "_": "0000000000001f",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404",
    "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e",
    "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
}

# Yellow to dark red, as the team's congestion pictures
RAMP = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c", "#bd0026", "#800026"]

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MACRO_BLUE = (31, 78, 154)
KEEPOUT_RED = (214, 39, 40)
MARK_GREEN = (0, 150, 60)


def hex_colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    low, high = hex_colour(RAMP[index]), hex_colour(RAMP[index + 1])
    part = fraction - index
    return tuple(int(round(a + (b - a) * part)) for a, b in zip(low, high))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def rectangle(self, x1, y1, x2, y2, colour):
        x1, x2 = max(int(x1), 0), min(int(x2), self.width)
        y1, y2 = max(int(y1), 0), min(int(y2), self.height)
        if x2 <= x1:
            return
        span = bytes(colour) * (x2 - x1)
        for y in range(y1, y2):
            start = (y * self.width + x1) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x1, y1, x2, y2, colour, width=1):
        self.rectangle(x1, y1, x2, y1 + width, colour)
        self.rectangle(x1, y2 - width, x2, y2, colour)
        self.rectangle(x1, y1, x1 + width, y2, colour)
        self.rectangle(x2 - width, y1, x2, y2, colour)

    def hatch(self, x1, y1, x2, y2, colour, pitch=8):
        for y in range(int(y1), int(y2)):
            for x in range(int(x1), int(x2)):
                if (x + y) % pitch == 0 and 0 <= x < self.width and 0 <= y < self.height:
                    start = (y * self.width + x) * 3
                    self.pixels[start:start + 3] = bytes(colour)

    def text(self, x, y, string, colour=BLACK, scale=2):
        for character in string:
            glyph = GLYPHS.get(character)
            if glyph is None:
                fail(f"no glyph for '{character}'")
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.rectangle(x + column * scale, y + row * scale,
                                       x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def save(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)) \
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
        with open(path, "wb") as file:
            file.write(png)


def nice_ceiling(value):
    magnitude = 10 ** math.floor(math.log10(value))
    for step in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * magnitude >= value:
            return step * magnitude
    return 10 * magnitude


def draw(grid, die, keepout, macros, hottest, title, path, logic_only=False):
    scale = 5
    margin = 40
    top = 70
    bar_width = 180
    die_x1, die_y1, die_x2, die_y2 = die
    map_width = int(math.ceil((die_x2 - die_x1) * scale))
    map_height = int(math.ceil((die_y2 - die_y1) * scale))
    picture = Picture(margin + map_width + bar_width, top + map_height + margin)

    def px(x):
        return margin + (x - die_x1) * scale

    def py(y):
        return top + (die_y2 - y) * scale

    peak = nice_ceiling(max(grid.density(column, row, logic_only)
                            for row in range(grid.rows) for column in range(grid.columns)))
    for row in range(grid.rows):
        for column in range(grid.columns):
            x1, y1, x2, y2 = grid.box(column, row)
            picture.rectangle(px(x1), py(y2), px(x2), py(y1), ramp(grid.density(column, row, logic_only) / peak))

    for x1, y1, x2, y2 in macros:
        picture.frame(px(x1), py(y2), px(x2), py(y1), MACRO_BLUE, 2)
    kx1, ky1, kx2, ky2 = keepout
    picture.hatch(px(kx1), py(ky2), px(kx2), py(ky1), KEEPOUT_RED)
    picture.frame(px(kx1), py(ky2), px(kx2), py(ky1), KEEPOUT_RED, 2)
    picture.frame(px(die_x1) - 1, py(die_y2) - 1, px(die_x2) + 1, py(die_y1) + 1, BLACK, 2)

    for rank, (column, row) in enumerate(hottest, 1):
        x1, y1, x2, y2 = grid.box(column, row)
        picture.frame(px(x1), py(y2), px(x2), py(y1), MARK_GREEN, 3)
        picture.rectangle(px(x1) + 3, py(y2) + 3, px(x1) + 19, py(y2) + 21, WHITE)
        picture.text(px(x1) + 5, py(y2) + 5, str(rank), MARK_GREEN)

    picture.text(margin, 12, title)
    content = "logic only" if logic_only else "logic and macros"
    picture.text(margin, 36, f"{content}, {grid.tile:g} um tiles, macros blue, keep-out red, hottest {len(hottest)} green")
    picture.text(margin, top + map_height + 12, f"die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um")

    bar_x = margin + map_width + 30
    bar_height = map_height
    for offset in range(bar_height):
        picture.rectangle(bar_x, top + offset, bar_x + 30, top + offset + 1, ramp(1 - offset / (bar_height - 1)))
    picture.frame(bar_x - 1, top - 1, bar_x + 31, top + bar_height + 1, BLACK)
    for step in range(6):
        value = peak * step / 5
        y = top + bar_height - int(round(bar_height * step / 5))
        picture.rectangle(bar_x + 31, y - 1, bar_x + 38, y + 1, BLACK)
        picture.text(bar_x + 42, y - 7, f"{value:.2f}")
    picture.text(bar_x, top - 30, "W/mm2")
    picture.save(path)
    print(f"\n[INFO] wrote {path}, scale 0 to {peak:g} W/mm2")


# ============================================================================
# Power by unit
# ============================================================================

def print_units(instances, power):
    logic = collections.Counter()
    macro = collections.Counter()
    leakage = collections.Counter()
    cells = collections.Counter()
    for name, (master, _, _, _, _, unit) in instances.items():
        watts = power[name][4]
        cells[unit] += 1
        leakage[unit] += power[name][3]
        if master.startswith(MACRO_PREFIX):
            macro[unit] += watts
        else:
            logic[unit] += watts
    total = sum(logic.values()) + sum(macro.values())
    logic_total = sum(logic.values())
    macro_total = sum(macro.values())

    print("\nPower by unit")
    print(f"{'unit':<16} {'cells':>7} {'logic_mW':>9} {'of logic':>8} {'macro_mW':>9} {'of macro':>8}"
          f" {'total_mW':>9} {'share':>6} {'leak_mW':>8}")
    for unit in sorted(cells, key=lambda unit: -(logic[unit] + macro[unit])):
        macro_text = f"{macro[unit] * 1e3:>9.3f} {100 * macro[unit] / macro_total:>7.1f}%" if macro[unit] else f"{'':>18}"
        print(f"{unit:<16} {cells[unit]:>7} {logic[unit] * 1e3:>9.3f} {100 * logic[unit] / logic_total:>7.1f}%"
              f" {macro_text} {(logic[unit] + macro[unit]) * 1e3:>9.3f}"
              f" {100 * (logic[unit] + macro[unit]) / total:>5.1f}% {leakage[unit] * 1e3:>8.3f}")
    clock = logic["clock"]
    print(f"{'total':<16} {sum(cells.values()):>7} {logic_total * 1e3:>9.3f} {'':>8} {macro_total * 1e3:>9.3f}"
          f" {'':>8} {total * 1e3:>9.3f} {'':>6} {sum(leakage.values()) * 1e3:>8.3f}")
    print(f"\nSummary: total {total * 1e3:.3f} mW, logic {logic_total * 1e3:.3f} mW ({100 * logic_total / total:.1f}%),"
          f" macros {macro_total * 1e3:.3f} mW ({100 * macro_total / total:.1f}%),"
          f" clock {clock * 1e3:.3f} mW ({100 * clock / total:.1f}%)")


# ============================================================================
# Main
# ============================================================================

parser = argparse.ArgumentParser(description="Power density map and power by unit")
parser.add_argument("--placement", required=True, help="table from scripts/power_map.tcl")
parser.add_argument("--power", required=True, help="sign-off instances.tsv")
parser.add_argument("--png", required=True)
parser.add_argument("--title", default="Power density")
parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                    help="estimate added to each macro of MASTER, as sign-off's [power] macro_mw")
arguments = parser.parse_args()
if arguments.tile <= 0:
    fail(f"tile edge {arguments.tile} um")

die, keepout, instances = read_placement(arguments.placement)
power = read_power(arguments.power)
join(instances, power, die)

# Sign-off adds the specification's estimate of each macro's power to what
# its Liberty gives, so the map does too
estimates = {}
for entry in arguments.macro_mw:
    master, _, value = entry.partition("=")
    try:
        estimates[master] = float(value) * 1e-3
    except ValueError:
        fail(f"cannot read macro estimate '{entry}'")
for master, watts in estimates.items():
    names = [name for name, fields in instances.items() if fields[0] == master]
    if not names:
        fail(f"no macro of master {master} in the database")
    for name in names:
        cell, internal, switching, leakage, total = power[name]
        power[name] = (cell, internal + watts, switching, leakage, total + watts)
    print(f"[INFO] {len(names)} x {master}: {watts * 1e3:g} mW estimate added to each")

grid = Grid(die, arguments.tile)
macros = []
for name, (master, x, y, width, height, unit) in instances.items():
    is_macro = master.startswith(MACRO_PREFIX)
    if is_macro:
        macros.append((x, y, x + width, y + height))
    grid.add(x, y, width, height, power[name][4], f"macro {unit}" if is_macro else unit, is_macro)

hottest = print_tiles(grid, keepout, False, f"Hottest {HOTTEST} tiles of {grid.tile:g} um")
hottest_logic = print_tiles(grid, keepout, True, f"Hottest {HOTTEST} tiles of {grid.tile:g} um, logic only (macros left out)")
print_units(instances, power)
os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
draw(grid, die, keepout, macros, hottest, arguments.title, arguments.png)
logic_png = os.path.splitext(arguments.png)[0] + "_logic.png"
draw(grid, die, keepout, macros, hottest_logic, arguments.title, logic_png, logic_only=True)
