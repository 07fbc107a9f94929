# ============================================================================
# tce_model.py
# Bit-exact reference model of the encoder and its registers
# ============================================================================
from collections import namedtuple

# ============================================================================
# Constants
# ============================================================================
DISTANCES     = (3, 6, 11, 16, 23, 32, 41, 64)
ENTRIES       = 8
SLOTS         = 4
PIXELS        = 16

MODE_T        = 0
MODE_H        = 1
MODE_PLANAR   = 2
MODE_NONE     = 3
ERROR_NONE    = 0x3FFFFF

PLANAR_LEVELS = (63, 127, 63)

# Paint owners per mode, 1 for color A and 0 for color B
PAINT_OWNER   = {MODE_T: (1, 0, 0, 0), MODE_H: (1, 1, 0, 0)}

Candidate = namedtuple("Candidate", "mode slot color_a color_b mask rank")
Result    = namedtuple("Result", "mode error entry rank slot indices candidate")

# ============================================================================
# Pixels and colors
# ============================================================================
def clamp(value, low, high):
    return max(low, min(high, value))


def expand4(q):
    return 17 * q


def expand6(q):
    return (q << 2) | (q >> 4)


def expand7(q):
    return (q << 1) | (q >> 6)


def order_value(color):
    red, green, blue = color
    return 256 * red + 16 * green + blue


def color444(color):
    red, green, blue = color
    return (red << 8) | (green << 4) | blue


def unpack_tile(value):
    pixels = []
    for p in range(PIXELS):
        word = (value >> (24 * p)) & 0xFFFFFF
        pixels.append(((word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF))
    return pixels


def pack_tile(pixels):
    value = 0
    for p, (red, green, blue) in enumerate(pixels):
        value |= ((red << 16) | (green << 8) | blue) << (24 * p)
    return value


def code_position(p):
    return 4 * (p % 4) + p // 4


def squared_error(decoded, pixels):
    total = 0
    for decoded_pixel, pixel in zip(decoded, pixels):
        for channel in range(3):
            total += (decoded_pixel[channel] - pixel[channel]) ** 2
    return total

# ============================================================================
# Cluster generation
# ============================================================================
def axis_value(pixel, axis):
    if axis == 0:
        return pixel[0] + pixel[1] + pixel[2]
    return pixel[axis - 1]


def split_mask(pixels, axis):
    values = [axis_value(pixel, axis) for pixel in pixels]
    total = sum(values)
    mask = 0
    for p, value in enumerate(values):
        if 16 * value > total:
            mask |= 1 << p
    return mask


def centroid(pixels, mask):
    members = [pixels[p] for p in range(PIXELS) if (mask >> p) & 1]
    n = len(members)
    color = []
    for channel in range(3):
        total = sum(member[channel] for member in members)
        color.append((2 * total + 17 * n) // (34 * n))
    return tuple(color)


def color_rank(color_a, color_b):
    return sum(abs(a - b) for a, b in zip(color_a, color_b))


def cluster_candidates(pixels):
    t_candidates = []
    h_candidates = []
    for axis in range(SLOTS):
        upper_mask = split_mask(pixels, axis)
        lower_mask = ~upper_mask & 0xFFFF
        upper_count = bin(upper_mask).count("1")
        lower_color = centroid(pixels, lower_mask)
        upper_color = centroid(pixels, upper_mask) if upper_count else lower_color
        rank = color_rank(upper_color, lower_color)

        h_candidates.append(Candidate(MODE_H, axis, upper_color, lower_color, upper_mask, rank))
        if upper_count <= PIXELS - upper_count:
            t_candidates.append(Candidate(MODE_T, axis, upper_color, lower_color, upper_mask, rank))
        else:
            t_candidates.append(Candidate(MODE_T, axis, lower_color, upper_color, lower_mask, rank))
    return t_candidates + h_candidates


def bank_word(candidate):
    return ((color444(candidate.color_a) << 34)
            | (color444(candidate.color_b) << 22)
            | (candidate.mask << 6)
            | candidate.rank)

# ============================================================================
# Search lane
# ============================================================================
def offset_color(color, offset):
    return tuple(clamp(component + offset, 0, 255) for component in color)


def paints(candidate, mode, entry):
    distance = DISTANCES[entry]
    color_a = tuple(expand4(q) for q in candidate.color_a)
    color_b = tuple(expand4(q) for q in candidate.color_b)
    if mode == MODE_T:
        return (color_a, offset_color(color_b, distance), color_b, offset_color(color_b, -distance))
    return (offset_color(color_a, distance), offset_color(color_a, -distance),
            offset_color(color_b, distance), offset_color(color_b, -distance))


def paint_distance(pixel, paint):
    return sum((paint[channel] - pixel[channel]) ** 2 for channel in range(3))


def nearest_paint(pixel, paint_colors, own_a, mode):
    best = None
    for index, paint in enumerate(paint_colors):
        foreign = PAINT_OWNER[mode][index] != own_a
        key = (paint_distance(pixel, paint), foreign, index)
        if best is None or key < best:
            best = key
    return best[2], best[0]


def window_valid(candidate, mode, entry):
    return not (mode == MODE_H and candidate.color_a == candidate.color_b and entry % 2 == 0)


def lane_result(pixels, candidate, mode, entry):
    paint_colors = paints(candidate, mode, entry)
    error = 0
    indices = []
    for p, pixel in enumerate(pixels):
        own_a = (candidate.mask >> p) & 1
        index, distance = nearest_paint(pixel, paint_colors, own_a, mode)
        error += distance
        indices.append(index)
    return error, indices, window_valid(candidate, mode, entry)

# ============================================================================
# Compare
# ============================================================================
def result_key(result):
    return (result.error, result.entry, -result.rank, result.slot)


def mode_results(pixels, candidates, mode, count):
    results = []
    for candidate in candidates:
        if candidate.mode != mode or candidate.slot >= count:
            continue
        for entry in range(ENTRIES):
            error, indices, ok = lane_result(pixels, candidate, mode, entry)
            if ok:
                results.append(Result(mode, error, entry, candidate.rank, candidate.slot,
                                      indices, candidate))
    return results


def best_result(pixels, candidates, mode, count):
    return min(mode_results(pixels, candidates, mode, count), key=result_key)

# ============================================================================
# Planar fit
# ============================================================================
def planar_numerators(pixels):
    numerators = []
    for channel in range(3):
        total = 0
        x_sum = 0
        y_sum = 0
        for p, pixel in enumerate(pixels):
            total += pixel[channel]
            x_sum += (p % 4) * pixel[channel]
            y_sum += (p // 4) * pixel[channel]
        numerators.append((23 * total - 6 * x_sum - 6 * y_sum,
                           -total + 10 * x_sum - 6 * y_sum,
                           -total - 6 * x_sum + 10 * y_sum))
    return numerators


def planar_round(numerator, levels):
    return clamp((levels * numerator + 10200) // 20400, 0, levels)


def planar_codes(pixels):
    numerators = planar_numerators(pixels)
    codes = []
    for term in range(3):
        codes.append(tuple(planar_round(numerators[channel][term], PLANAR_LEVELS[channel])
                           for channel in range(3)))
    return tuple(codes)


def planar_expand(color):
    red, green, blue = color
    return (expand6(red), expand7(green), expand6(blue))


def planar_decode(codes):
    origin, horizontal, vertical = (planar_expand(color) for color in codes)
    decoded = []
    for p in range(PIXELS):
        x = p % 4
        y = p // 4
        decoded.append(tuple(
            clamp((x * (horizontal[c] - origin[c]) + y * (vertical[c] - origin[c]) + 4 * origin[c] + 2) >> 2,
                  0, 255)
            for c in range(3)))
    return decoded


def planar_fit(pixels):
    codes = planar_codes(pixels)
    return codes, squared_error(planar_decode(codes), pixels)

# ============================================================================
# Packing
# ============================================================================
def overflow_fill(u, w):
    if u + w >= 4:
        return 0b111, 0
    return 0b000, 1


def index_bits(indices):
    word = 0
    for p, index in enumerate(indices):
        position = code_position(p)
        word |= ((index >> 1) << (16 + position)) | ((index & 1) << position)
    return word


def pack_t(color_a, color_b, entry, indices):
    red_a, green_a, blue_a = color_a
    red_b, green_b, blue_b = color_b
    filler, sign = overflow_fill(red_a >> 2, red_a & 3)
    return ((filler << 61)
            | ((red_a >> 2) << 59)
            | (sign << 58)
            | ((red_a & 3) << 56)
            | (green_a << 52)
            | (blue_a << 48)
            | (red_b << 44)
            | (green_b << 40)
            | (blue_b << 36)
            | ((entry >> 1) << 34)
            | (1 << 33)
            | ((entry & 1) << 32)
            | index_bits(indices))


def h_swap(color_a, color_b, entry):
    return (order_value(color_a) >= order_value(color_b)) != bool(entry & 1)


def pack_h(color_a, color_b, entry, indices):
    if h_swap(color_a, color_b, entry):
        color_a, color_b = color_b, color_a
        indices = [index ^ 2 for index in indices]
    red_1, green_1, blue_1 = color_a
    red_2, green_2, blue_2 = color_b
    filler, sign = overflow_fill(((green_1 & 1) << 1) | (blue_1 >> 3), (blue_1 >> 1) & 3)
    return (((green_1 >> 3) << 63)
            | (red_1 << 59)
            | ((green_1 >> 1) << 56)
            | (filler << 53)
            | ((green_1 & 1) << 52)
            | ((blue_1 >> 3) << 51)
            | (sign << 50)
            | (((blue_1 >> 1) & 3) << 48)
            | ((blue_1 & 1) << 47)
            | (red_2 << 43)
            | ((green_2 >> 1) << 40)
            | ((green_2 & 1) << 39)
            | (blue_2 << 35)
            | ((entry >> 2) << 34)
            | (1 << 33)
            | (((entry >> 1) & 1) << 32)
            | index_bits(indices))


def pack_planar(codes):
    (red_o, green_o, blue_o), (red_h, green_h, blue_h), (red_v, green_v, blue_v) = codes
    filler, sign = overflow_fill((blue_o >> 3) & 3, (blue_o >> 1) & 3)
    return ((((red_o >> 1) & 1) << 63)
            | (red_o << 57)
            | ((green_o >> 6) << 56)
            | (((green_o >> 1) & 1) << 55)
            | ((green_o & 63) << 49)
            | ((blue_o >> 5) << 48)
            | (filler << 45)
            | (((blue_o >> 3) & 3) << 43)
            | (sign << 42)
            | (((blue_o >> 1) & 3) << 40)
            | ((blue_o & 1) << 39)
            | ((red_h >> 1) << 34)
            | (1 << 33)
            | ((red_h & 1) << 32)
            | (green_h << 25)
            | (blue_h << 19)
            | (red_v << 13)
            | (green_v << 6)
            | blue_v)


def pack_result(result):
    candidate = result.candidate
    if result.mode == MODE_T:
        return pack_t(candidate.color_a, candidate.color_b, result.entry, result.indices)
    return pack_h(candidate.color_a, candidate.color_b, result.entry, result.indices)

# ============================================================================
# Selection
# ============================================================================
def select(pixels, t_en, h_en, p_en, count):
    candidates = cluster_candidates(pixels)
    options = []

    if t_en:
        best = best_result(pixels, candidates, MODE_T, count)
        options.append((best.error, MODE_T, best))

    if h_en:
        best = best_result(pixels, candidates, MODE_H, count)
        options.append((best.error, MODE_H, best))

    if p_en:
        codes, error = planar_fit(pixels)
        options.append((error, MODE_PLANAR, codes))

    if not options:
        return MODE_NONE, ERROR_NONE, None
    error, mode, chosen = min(options, key=lambda option: (option[0], option[1]))
    return mode, error, chosen


def encode(pixels, t_en, h_en, p_en, count):
    mode, error, chosen = select(pixels, t_en, h_en, p_en, count)
    if mode == MODE_NONE:
        return mode, error, 0
    if mode == MODE_PLANAR:
        return mode, error, pack_planar(chosen)
    return mode, error, pack_result(chosen)

# ============================================================================
# Settings and vector words
# ============================================================================
SETTINGS = 32


def settings(index):
    return bool(index & 1), bool(index & 2), bool(index & 4), (index >> 3) + 1


def ctrl_value(index):
    return (((index >> 3) + 1) << 4) | (index & 7)


def encode_settings(pixels, index):
    return encode(pixels, *settings(index))


def expect_word(mode, error, code):
    return (mode << 86) | (error << 64) | code


def split_expect_word(word):
    return (word >> 86) & 3, (word >> 64) & ERROR_NONE, word & ((1 << 64) - 1)

# ============================================================================
# Registers
# ============================================================================
ADDR_ID       = 0x0000
ADDR_CTRL     = 0x0004
ADDR_STATUS   = 0x0008
ADDR_BLOCKS   = 0x000C
ADDR_BIST     = 0x0010
ADDR_HOLD     = 0x0014

ID_VALUE      = 0x54434502
CTRL_RESET    = 0x00000047
DEPTH         = 64
STATUS_BUSY   = 1 << 8


def ctrl_stored(value):
    return (clamp((value >> 4) & 7, 1, 4) << 4) | (value & 7)


def settings_index(ctrl):
    return (ctrl & 7) + 8 * (((ctrl >> 4) & 7) - 1)


def word_of(address):
    return (address & 0xFFFF) >> 2


class Registers:
    # A write takes effect at some core edge between its request and its
    # acknowledge, so the model keeps a requested write pending until
    # acknowledge() and answers "either" for that span. Each outstanding tile
    # carries the CTRL values its code may use.
    def __init__(self):
        self.pending = None
        self.core_reset()

    # Resets
    def core_reset(self):
        self.ctrl = CTRL_RESET
        self.hold = 0
        self.tiles = {}
        self.unowned = None
        self.blocks = 0
        self.discarded = 0
        self.bist = 0

    # A register reset during a transfer leaves open whether its write was
    # performed, so the model takes it only with the port idle.
    def register_reset(self):
        if self.pending is not None:
            raise ValueError("register reset with a write in flight")

    # Register port
    def read(self, address):
        word = word_of(address)
        if word == word_of(ADDR_ID):
            return ID_VALUE
        if word == word_of(ADDR_CTRL):
            return self.ctrl
        if word == word_of(ADDR_STATUS):
            return (min(self.discarded, 0xFFFF) << 16) | (STATUS_BUSY if self.busy() else 0) | self.occupancy()
        if word == word_of(ADDR_BLOCKS):
            return self.blocks & 0xFFFFFFFF
        if word == word_of(ADDR_BIST):
            return self.bist
        if word == word_of(ADDR_HOLD):
            return self.hold
        return 0

    def request(self, address, value):
        if self.pending is not None:
            raise ValueError("write requested before the previous one was acknowledged")
        self.pending = (word_of(address), value & 0xFFFFFFFF)

        # Tiles not yet started may still take the new setting
        if self.pending[0] == word_of(ADDR_CTRL):
            for options in self.tiles.values():
                options.add(ctrl_stored(value))

    def acknowledge(self):
        word, value = self.pending
        self.pending = None
        if word == word_of(ADDR_CTRL):
            self.ctrl = ctrl_stored(value)
        elif word == word_of(ADDR_HOLD):
            self.hold = value & 1

    def write(self, address, value):
        self.request(address, value)
        self.acknowledge()

    # Tile input: True, False, or None while a HOLD write that changes it is in flight
    def ready(self):
        if self.occupancy() >= DEPTH:
            return False
        if self.pending is not None and self.pending[0] == word_of(ADDR_HOLD) and (self.pending[1] & 1) != self.hold:
            return None
        return not self.hold

    def accept(self, tile):
        if self.ready() is False:
            return False
        options = {self.ctrl}
        if self.pending is not None and self.pending[0] == word_of(ADDR_CTRL):
            options.add(ctrl_stored(self.pending[1]))
        self.tiles[tile] = options
        return True

    # Code output, in acceptance order
    def code(self, tile):
        if next(iter(self.tiles), None) != tile:
            raise ValueError("code of tile %r out of order" % (tile,))
        if self.unowned == tile:
            self.unowned = None
        self.blocks += 1
        return frozenset(self.tiles.pop(tile))

    def busy(self):
        return bool(self.tiles)

    def occupancy(self):
        return len(self.tiles) - (1 if self.unowned is not None else 0)

    # A BIST start discards every outstanding tile but a held code, which
    # keeps no buffer entry. HOLD and CTRL stay.
    def bist_run(self, held=False):
        kept = list(self.tiles)[:1] if held else []
        self.discarded += len(self.tiles) - len(kept)
        self.tiles = {tile: self.tiles[tile] for tile in kept}
        self.unowned = kept[0] if kept else None
        self.bist = 1
