# ============================================================================
# etc2_decode.py
# ETC2 RGB8 decoder for T, H and planar blocks
# ============================================================================
DISTANCE_TABLE = (3, 6, 11, 16, 23, 32, 41, 64)


def field(code, high, low):
    return (code >> low) & ((1 << (high - low + 1)) - 1)


def signed3(value):
    return value - 8 if value & 4 else value


def clamp255(value):
    return max(0, min(255, value))


def extend4(value):
    return (value << 4) | value


def extend6(value):
    return (value << 2) | (value >> 4)


def extend7(value):
    return (value << 1) | (value >> 6)

# ============================================================================
# Mode detection
# ============================================================================
def block_mode(code):
    if not field(code, 33, 33):
        return "individual"
    if not 0 <= field(code, 63, 59) + signed3(field(code, 58, 56)) <= 31:
        return "T"
    if not 0 <= field(code, 55, 51) + signed3(field(code, 50, 48)) <= 31:
        return "H"
    if not 0 <= field(code, 47, 43) + signed3(field(code, 42, 40)) <= 31:
        return "planar"
    return "differential"

# ============================================================================
# T and H blocks
# ============================================================================
def add_color(color, offset):
    return tuple(clamp255(component + offset) for component in color)


def pixel_index(code, x, y):
    position = 4 * x + y
    return (field(code, 16 + position, 16 + position) << 1) | field(code, position, position)


def paint_block(code, paint_colors):
    pixels = []
    for y in range(4):
        for x in range(4):
            pixels.append(paint_colors[pixel_index(code, x, y)])
    return pixels


def decode_t(code):
    red_1 = (field(code, 60, 59) << 2) | field(code, 57, 56)
    base_1 = tuple(extend4(v) for v in (red_1, field(code, 55, 52), field(code, 51, 48)))
    base_2 = tuple(extend4(v) for v in (field(code, 47, 44), field(code, 43, 40), field(code, 39, 36)))
    distance = DISTANCE_TABLE[(field(code, 35, 34) << 1) | field(code, 32, 32)]
    return paint_block(code, (base_1, add_color(base_2, distance), base_2, add_color(base_2, -distance)))


def decode_h(code):
    red_1 = field(code, 62, 59)
    green_1 = (field(code, 58, 56) << 1) | field(code, 52, 52)
    blue_1 = (field(code, 51, 51) << 3) | (field(code, 49, 48) << 1) | field(code, 47, 47)
    red_2 = field(code, 46, 43)
    green_2 = (field(code, 42, 40) << 1) | field(code, 39, 39)
    blue_2 = field(code, 38, 35)

    order_1 = (red_1 << 8) | (green_1 << 4) | blue_1
    order_2 = (red_2 << 8) | (green_2 << 4) | blue_2
    table_index = (field(code, 34, 34) << 2) | (field(code, 32, 32) << 1) | int(order_1 >= order_2)
    distance = DISTANCE_TABLE[table_index]

    base_1 = tuple(extend4(v) for v in (red_1, green_1, blue_1))
    base_2 = tuple(extend4(v) for v in (red_2, green_2, blue_2))
    return paint_block(code, (add_color(base_1, distance), add_color(base_1, -distance),
                              add_color(base_2, distance), add_color(base_2, -distance)))

# ============================================================================
# Planar blocks
# ============================================================================
def decode_planar(code):
    origin = (extend6(field(code, 62, 57)),
              extend7((field(code, 56, 56) << 6) | field(code, 54, 49)),
              extend6((field(code, 48, 48) << 5) | (field(code, 44, 43) << 3)
                      | (field(code, 41, 40) << 1) | field(code, 39, 39)))
    horizontal = (extend6((field(code, 38, 34) << 1) | field(code, 32, 32)),
                  extend7(field(code, 31, 25)),
                  extend6(field(code, 24, 19)))
    vertical = (extend6(field(code, 18, 13)),
                extend7(field(code, 12, 6)),
                extend6(field(code, 5, 0)))

    pixels = []
    for y in range(4):
        for x in range(4):
            pixels.append(tuple(
                clamp255((x * (horizontal[c] - origin[c]) + y * (vertical[c] - origin[c]) + 4 * origin[c] + 2) >> 2)
                for c in range(3)))
    return pixels

# ============================================================================
# Block decode
# ============================================================================
def decode(code):
    mode = block_mode(code)
    if mode == "T":
        return mode, decode_t(code)
    if mode == "H":
        return mode, decode_h(code)
    if mode == "planar":
        return mode, decode_planar(code)
    return mode, None
