# ============================================================================
# test_model.py
# Decoder cross-check of the model and its vectors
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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
