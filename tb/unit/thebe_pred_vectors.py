# ----------------------------------------------------------------------------
# thebe_pred_vectors.py  Predictor unit-test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import thebe_model as model

MAGIC = 0x50524544
SOURCE_MODE = 5
EXTREMES = [0, 1, 2, 511, 512, 513, 1021, 1022, 1023]


# ============================================================================
# Window contents
# ============================================================================

def pattern_values(kind, count, chooser):
    if kind == "random":
        return [chooser.randrange(1024) for _ in range(count)]
    if kind == "binary":
        return [chooser.choice([0, 1023]) for _ in range(count)]
    if kind == "extreme":
        return [chooser.choice(EXTREMES) for _ in range(count)]
    if kind == "zero":
        return [0] * count
    if kind == "full":
        return [1023] * count
    if kind == "smooth":
        start = chooser.randrange(1024)
        return [min(1023, max(0, start + chooser.randrange(-12, 13))) for _ in range(count)]
    raise ValueError(kind)


def make_window(index, chooser):
    kinds = ["random", "binary", "extreme", "zero", "full", "smooth"]
    neighbour_kind = kinds[index % len(kinds)] if index < 36 else chooser.choice(kinds)
    source_kind = kinds[(index // len(kinds)) % len(kinds)] if index < 36 else chooser.choice(kinds)
    window = {
        "valid": 0 if index % 11 == 5 else 1,
        "slot": index % 2,
        "above": pattern_values(neighbour_kind, 9, chooser),
        "left": pattern_values(neighbour_kind, 8, chooser),
        "source": pattern_values(source_kind, 64, chooser),
    }
    # Tap sums far below zero and far above the clip
    if index == 36:
        window["above"] = [1023] + [0] * 8
        window["left"] = [0] * 8
    if index == 37:
        window["above"] = [0] + [1023] * 8
        window["left"] = [1023] * 8
    return window


def expected_words(window, predictions):
    words = []
    for patch in range(8):
        i = patch >> 1
        j = patch & 1
        for mode in range(5):
            halves = []
            for row in (2 * i, 2 * i + 1):
                word = 0
                for k in range(4):
                    col = 4 * j + k
                    residual = window["source"][8 * row + col] - predictions[mode][row][col]
                    word |= (residual & 0xFFFF) << (16 * k)
                halves.append(word)
            address = 64 * window["slot"] + 8 * mode + patch
            words.append((address, halves[0], halves[1]))
    # Source words after the residuals, in the same layout
    for patch in range(8):
        i = patch >> 1
        j = patch & 1
        halves = []
        for row in (2 * i, 2 * i + 1):
            word = 0
            for k in range(4):
                word |= window["source"][8 * row + 4 * j + k] << (16 * k)
            halves.append(word)
        address = 64 * window["slot"] + 8 * SOURCE_MODE + patch
        words.append((address, halves[0], halves[1]))
    return words


# ============================================================================
# Files
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    chooser = random.Random(arguments.seed)
    windows = [make_window(index, chooser) for index in range(arguments.windows)]

    os.makedirs(arguments.out, exist_ok=True)
    clipped_low = 0
    clipped_high = 0
    residuals = set()
    with open(os.path.join(arguments.out, "thebe_pred_stimulus.hex"), "w") as stimulus, \
         open(os.path.join(arguments.out, "thebe_pred_expected.hex"), "w") as expected:
        stimulus.write("%08x\n%08x\n" % (MAGIC, len(windows)))
        expected.write("%034x\n" % ((MAGIC << 32) | len(windows)))
        for window in windows:
            values = [window["valid"], window["slot"]] + window["above"] + window["left"] + window["source"]
            stimulus.write("".join("%08x\n" % value for value in values))
            predictions = [model.filter_intra_block(window["above"], window["left"], mode) for mode in range(5)]
            for address, even, odd in expected_words(window, predictions):
                expected.write("%034x\n" % ((address << 128) | (even << 64) | odd))
            for mode in range(5):
                for row in range(8):
                    for col in range(8):
                        value = predictions[mode][row][col]
                        clipped_low += value == 0
                        clipped_high += value == 1023
                        residuals.add(window["source"][8 * row + col] - value)

    valid = sum(window["valid"] for window in windows)
    print("windows %d (valid %d)  predictions 0: %d  1023: %d  residuals %d to %d" % (
        len(windows), valid, clipped_low, clipped_high, min(residuals), max(residuals)))


if __name__ == "__main__":
    main()
