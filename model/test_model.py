# ============================================================================
# test_model.py
# Decoder cross-check of the model, its vectors and registers
# ============================================================================
import os
import sys

import etc2_decode
import tce_model as model

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILES_HEX  = os.path.join(ROOT, "tests", "cases", "tiles.hex")
EXPECT_HEX = os.path.join(ROOT, "tests", "cases", "expect.hex")
MODE_NAMES = {model.MODE_T: "T", model.MODE_H: "H", model.MODE_PLANAR: "planar"}
TILES      = 256
SHOWN      = 20


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def decoded_error(decoded, pixels):
    return sum((a - b) ** 2 for decoded_pixel, pixel in zip(decoded, pixels)
               for a, b in zip(decoded_pixel, pixel))


def check(pixels, index, word):
    problems = []
    if model.expect_word(*model.encode_settings(pixels, index)) != word:
        problems.append("model result differs from the vector")

    mode, error, code = model.split_expect_word(word)
    decoded_mode, decoded = etc2_decode.decode(code)
    if mode == model.MODE_NONE:
        if error != model.ERROR_NONE or code != 0:
            problems.append("mode 3 with error %06x code %016x" % (error, code))
    elif decoded_mode != MODE_NAMES.get(mode):
        problems.append("decoded mode %s, vector mode %d" % (decoded_mode, mode))
    elif decoded_error(decoded, pixels) != error:
        problems.append("decoded error %d, vector error %d" % (decoded_error(decoded, pixels), error))
    return problems


# ============================================================================
# Registers and HOLD
# ============================================================================
def register_checks():
    checks = []

    def expect(name, seen, wanted):
        checks.append((name, seen == wanted, "%r, expected %r" % (seen, wanted)))

    # Settings words
    for index in range(model.SETTINGS):
        value = model.ctrl_value(index)
        expect("settings %d stored" % index, model.ctrl_stored(value), value)
        expect("settings %d index" % index, model.settings_index(value), index)
    expect("COUNT 0 stored", model.ctrl_stored(0x00000000), 0x10)
    expect("COUNT 7 stored", model.ctrl_stored(0x00000070), 0x40)
    expect("CTRL all ones stored", model.ctrl_stored(0xFFFFFFFF), model.CTRL_RESET)

    # Reset values
    block = model.Registers()
    for address, value in ((model.ADDR_ID, model.ID_VALUE), (model.ADDR_CTRL, model.CTRL_RESET),
                           (model.ADDR_STATUS, 0), (model.ADDR_BLOCKS, 0), (model.ADDR_BIST, 0),
                           (model.ADDR_HOLD, 0), (0x0018, 0), (0x0024, 0)):
        expect("reset read 0x%04x" % address, block.read(address), value)

    # HOLD bits and addresses
    block.write(model.ADDR_HOLD, 0xFFFFFFFF)
    for low in range(4):
        expect("HOLD read at 0x%04x" % (model.ADDR_HOLD | low), block.read(model.ADDR_HOLD | low), 1)
    expect("CTRL beside HOLD", block.read(model.ADDR_CTRL), model.CTRL_RESET)
    block.write(model.ADDR_HOLD | 2, 0xFFFFFFFE)
    expect("HOLD after bit 0 clear", block.read(model.ADDR_HOLD), 0)
    block.write(model.ADDR_HOLD | 3, 0x00000001)
    expect("HOLD written unaligned", block.read(model.ADDR_HOLD | 1), 1)
    block.write(model.ADDR_HOLD, 0x80000000)
    expect("HOLD after bit 31 alone", block.read(model.ADDR_HOLD), 0)
    block.write(0x0018, 0xFFFFFFFF)
    expect("HOLD after an unmapped write", block.read(model.ADDR_HOLD), 0)

    # CTRL with all ones leaves tiles accepted
    block.write(model.ADDR_CTRL, 0xFFFFFFFF)
    expect("HOLD after CTRL all ones", block.read(model.ADDR_HOLD), 0)
    expect("ready after CTRL all ones", block.ready(), True)
    expect("accept after CTRL all ones", block.accept("t0"), True)
    expect("setting after CTRL all ones", block.code("t0"), {model.CTRL_RESET})

    # Drain sequence
    block = model.Registers()
    block.write(model.ADDR_CTRL, 0x41)
    for tile in ("a0", "a1", "a2"):
        block.accept(tile)
    block.request(model.ADDR_HOLD, 1)
    expect("ready during the HOLD write", block.ready(), None)
    expect("accept before the performing edge", block.accept("a3"), True)
    block.acknowledge()
    expect("ready after the HOLD write", block.ready(), False)
    expect("accept after the HOLD write", block.accept("x0"), False)
    expect("STATUS under HOLD", block.read(model.ADDR_STATUS), model.STATUS_BUSY | 4)
    for tile in ("a0", "a1", "a2", "a3"):
        expect("setting of %s" % tile, block.code(tile), {0x41})
    expect("STATUS after the drain", block.read(model.ADDR_STATUS), 0)
    block.request(model.ADDR_CTRL, 0x42)
    expect("accept during the CTRL write", block.accept("x1"), False)
    block.acknowledge()
    block.request(model.ADDR_HOLD, 0)
    expect("ready during the HOLD clear", block.ready(), None)
    expect("accept after the clear request", block.accept("b0"), True)
    block.acknowledge()
    expect("accept after the clear", block.accept("b1"), True)
    expect("setting of b0", block.code("b0"), {0x42})
    expect("setting of b1", block.code("b1"), {0x42})
    expect("BLOCKS after the drain", block.read(model.ADDR_BLOCKS), 6)

    # CTRL write with no HOLD, as in release 1.0
    block = model.Registers()
    block.accept("c0")
    block.request(model.ADDR_CTRL, 0x14)
    block.accept("c1")
    block.acknowledge()
    block.accept("c2")
    expect("setting of a tile before the request", block.code("c0"), {model.CTRL_RESET, 0x14})
    expect("setting of a tile before the acknowledge", block.code("c1"), {model.CTRL_RESET, 0x14})
    expect("setting of a tile after the acknowledge", block.code("c2"), {0x14})

    # Resets
    block = model.Registers()
    block.write(model.ADDR_CTRL, 0x22)
    block.write(model.ADDR_HOLD, 1)
    block.register_reset()
    expect("HOLD after register reset", block.read(model.ADDR_HOLD), 1)
    expect("ready after register reset", block.ready(), False)
    block.core_reset()
    expect("HOLD after core reset", block.read(model.ADDR_HOLD), 0)
    expect("CTRL after core reset", block.read(model.ADDR_CTRL), model.CTRL_RESET)
    expect("ready after core reset", block.ready(), True)

    # BIST during HOLD
    block = model.Registers()
    for tile in range(5):
        block.accept(tile)
    block.write(model.ADDR_HOLD, 1)
    block.bist_run(held=True)
    expect("STATUS after BIST with a held code", block.read(model.ADDR_STATUS), (4 << 16) | model.STATUS_BUSY)
    expect("ready after BIST under HOLD", block.ready(), False)
    expect("HOLD after BIST", block.read(model.ADDR_HOLD), 1)
    expect("BIST after a run", block.read(model.ADDR_BIST), 1)
    expect("held code after BIST", block.code(0), {model.CTRL_RESET})
    block.write(model.ADDR_HOLD, 0)
    expect("ready after HOLD cleared", block.ready(), True)

    # Full buffer
    block = model.Registers()
    for tile in range(model.DEPTH):
        block.accept(tile)
    expect("ready with a full buffer", block.ready(), False)
    expect("STATUS with a full buffer", block.read(model.ADDR_STATUS), model.STATUS_BUSY | model.DEPTH)
    return checks


def main():
    tiles_path, expect_path = sys.argv[1:3] if len(sys.argv) == 3 else (TILES_HEX, EXPECT_HEX)
    tiles = read_hex(tiles_path)
    words = read_hex(expect_path)
    if len(tiles) != TILES or len(words) != TILES * model.SETTINGS:
        print("FAIL: expected %d tiles and %d codes, read %d and %d"
              % (TILES, TILES * model.SETTINGS, len(tiles), len(words)))
        return 1

    passed = 0
    failed = 0
    for number, value in enumerate(tiles):
        pixels = model.unpack_tile(value)
        for index in range(model.SETTINGS):
            problems = check(pixels, index, words[model.SETTINGS * number + index])
            if not problems:
                passed += 1
                continue
            failed += 1
            if failed <= SHOWN:
                print("FAIL tile %d settings %d: %s" % (number, index, "; ".join(problems)))

    print("%d passed, %d failed" % (passed, failed))

    register_failed = 0
    try:
        checks = register_checks()
    except ValueError as error:
        checks = [("sequence", False, str(error))]
    for name, ok, detail in checks:
        if not ok:
            register_failed += 1
            print("FAIL registers: %s: %s" % (name, detail))
    print("registers: %d passed, %d failed" % (len(checks) - register_failed, register_failed))
    return 1 if failed or register_failed else 0


if __name__ == "__main__":
    sys.exit(main())
