# ----------------------------------------------------------------------------
# thebe_fwd_vectors.py  Forward-path unit-test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import thebe_model as model

MAGIC = 0x46574432
RESIDUAL_LOW = -1024
RESIDUAL_HIGH = 1023

# Record layout, one value a line, shared with thebe_fwd_tb.sv
WORDS_A = 0
WORDS_B = 40
LUMA_PARAMETERS = 80
CHROMA_PARAMETERS = 85
CB_RESIDUAL = 90
CR_RESIDUAL = 106
LUMA_RESULT = 122
LUMA_LEVELS = 126
CHROMA_RESULT = 190
CB_LEVELS = 194
CR_LEVELS = 210
RECORD = 226


# ============================================================================
# Residual blocks
# ============================================================================

def clamp_residual(value):
    return max(RESIDUAL_LOW, min(RESIDUAL_HIGH, value))


def residual_block(size, chooser):
    kind = chooser.choice(["random", "random", "small", "zero", "low", "high",
                           "checker", "extreme", "predicted", "predicted", "ramp"])
    if kind == "random":
        return [[chooser.randint(RESIDUAL_LOW, RESIDUAL_HIGH) for _ in range(size)] for _ in range(size)]
    if kind == "small":
        return [[chooser.randint(-6, 6) for _ in range(size)] for _ in range(size)]
    if kind == "zero":
        return [[0] * size for _ in range(size)]
    if kind == "low":
        return [[RESIDUAL_LOW] * size for _ in range(size)]
    if kind == "high":
        return [[RESIDUAL_HIGH] * size for _ in range(size)]
    if kind == "checker":
        return [[RESIDUAL_HIGH if (i + j) % 2 else RESIDUAL_LOW for j in range(size)] for i in range(size)]
    if kind == "extreme":
        return [[chooser.choice([RESIDUAL_LOW, RESIDUAL_HIGH, 0, -1, 1]) for _ in range(size)]
                for _ in range(size)]
    if kind == "ramp":
        start = chooser.randint(-200, 200)
        slope = chooser.randint(-120, 120)
        return [[clamp_residual(start + slope * (i + j)) for j in range(size)] for i in range(size)]
    # Source minus a filter-intra prediction from random neighbours
    above = [chooser.randrange(1024) for _ in range(9)]
    left = [chooser.randrange(1024) for _ in range(8)]
    pred = model.filter_intra_block(above, left, chooser.randrange(5))
    base = chooser.randrange(1024)
    source = [[max(0, min(1023, base + chooser.randint(-60, 60))) for _ in range(8)] for _ in range(8)]
    return [[source[i][j] - pred[i][j] for j in range(size)] for i in range(size)]


def luma_blocks(chooser):
    blocks = [residual_block(8, chooser) for _ in range(5)]
    tie = chooser.random()
    if tie < 0.15:
        first = chooser.randrange(5)
        blocks = [blocks[first]] * 5
    elif tie < 0.35:
        source, target = chooser.sample(range(5), 2)
        blocks[target] = blocks[source]
    return blocks


# ============================================================================
# Quantizer parameters
# ============================================================================

def quantizer_pair(chooser):
    kind = chooser.choice(["typical", "typical", "typical", "random", "zero", "large", "one"])
    if kind == "typical":
        step = chooser.randint(4, 2000)
        return step, min(65535, (65536 + step // 2) // step)
    if kind == "random":
        return chooser.randrange(65536), chooser.randrange(65536)
    if kind == "zero":
        return chooser.randrange(65536), 0
    if kind == "large":
        return chooser.choice([65535, chooser.randint(40000, 65535)]), chooser.choice([65535, 65534, 40000])
    return 1, 65535


def lambda_value(chooser):
    return chooser.choice([0, 1, 65535, chooser.randrange(65536), chooser.randint(1, 3000),
                           chooser.randint(1, 3000)])


def parameters(chooser):
    dc_step, dc_recip = quantizer_pair(chooser)
    ac_step, ac_recip = quantizer_pair(chooser)
    return {"lambda": lambda_value(chooser), "dc_step": dc_step, "dc_recip": dc_recip,
            "ac_step": ac_step, "ac_recip": ac_recip}


# ============================================================================
# Expected results
# ============================================================================

COVERAGE = {"level limit": 0, "escape": 0, "dq wrapped": 0, "dq negative limit": 0,
            "dq positive limit": 0, "error limit": 0, "cost limit": 0, "luma tie": 0}


def cost_block(residual, values, table):
    coefficients = model.forward_transform(residual)
    levels = model.quantize(coefficients, values["dc_recip"], values["ac_recip"])
    dequantized = model.dequantize(levels, values["dc_step"], values["ac_step"])
    distortion, rate, cost = model.block_cost(coefficients, levels, dequantized, table, values["lambda"])
    size = len(residual)
    for u in range(size):
        for v in range(size):
            level = levels[u][v]
            step = values["dc_step"] if u == 0 and v == 0 else values["ac_step"]
            COVERAGE["level limit"] += abs(level) == 32767
            COVERAGE["escape"] += abs(level) >= 15
            COVERAGE["dq wrapped"] += abs(level) * step >= 1 << 24
            COVERAGE["dq negative limit"] += dequantized[u][v] == -131072
            COVERAGE["dq positive limit"] += dequantized[u][v] == 131071
            COVERAGE["error limit"] += abs(coefficients[u][v] - dequantized[u][v]) > 65535
    COVERAGE["cost limit"] += cost == (1 << 32) - 1
    return {"levels": levels, "dq": dequantized, "dist": distortion, "rate": rate, "cost": cost}


def flatten(block):
    return [value for row in block for value in row]


def residual_words(blocks):
    """Macro words in read order: address 8 m + p, even rows in A, odd in B."""
    words_a = []
    words_b = []
    for block in blocks:
        for patch in range(8):
            top = 2 * (patch >> 1)
            left = 4 * (patch & 1)
            for row, words in ((top, words_a), (top + 1, words_b)):
                word = 0
                for k in range(4):
                    word |= (block[row][left + k] & 0xFFFF) << (16 * k)
                words.append(word)
    return words_a, words_b


def window_record(chooser, table):
    blocks = luma_blocks(chooser)
    luma_values = parameters(chooser)
    chroma_values = parameters(chooser)
    cb = residual_block(4, chooser)
    cr = residual_block(4, chooser)

    modes = [cost_block(block, luma_values, table) for block in blocks]
    winner = min(range(5), key=lambda mode: (modes[mode]["cost"], mode))
    best = modes[winner]
    COVERAGE["luma tie"] += sum(mode["cost"] == best["cost"] for mode in modes) > 1
    cb_result = cost_block(cb, chroma_values, table)
    cr_result = cost_block(cr, chroma_values, table)

    words_a, words_b = residual_words(blocks)
    record = [0] * RECORD
    record[WORDS_A:WORDS_A + 40] = words_a
    record[WORDS_B:WORDS_B + 40] = words_b
    for base, values in ((LUMA_PARAMETERS, luma_values), (CHROMA_PARAMETERS, chroma_values)):
        record[base:base + 5] = [values["lambda"], values["dc_step"], values["dc_recip"],
                                 values["ac_step"], values["ac_recip"]]
    record[CB_RESIDUAL:CB_RESIDUAL + 16] = flatten(cb)
    record[CR_RESIDUAL:CR_RESIDUAL + 16] = flatten(cr)
    record[LUMA_RESULT:LUMA_RESULT + 4] = [winner, best["dist"], best["rate"], best["cost"]]
    record[LUMA_LEVELS:LUMA_LEVELS + 64] = flatten(best["levels"])
    record[CHROMA_RESULT:CHROMA_RESULT + 4] = [cb_result["rate"], cb_result["cost"],
                                               cr_result["rate"], cr_result["cost"]]
    record[CB_LEVELS:CB_LEVELS + 16] = flatten(cb_result["levels"])
    record[CR_LEVELS:CR_LEVELS + 16] = flatten(cr_result["levels"])
    return record, winner, best["cost"]


# ============================================================================
# Lone lane beyond the column pass
# ============================================================================

# The column pass gives magnitudes of at most 65,522, and below 65,536 the
# error clip hides which bound the dequantizer clipped to. Lane cases take
# magnitudes up to 131,071, so a clip value one off changes the square.
LANE_MAGIC = 0x46574C31
LANE_CASES = 2000
MAGNITUDE_MAX = 131071
CLIP_FIRST = 65536
DQ_WRAP = 1 << 24


def lane_expected(coefficient, recip, step, dequantizer=model.dequantize):
    level = model.quantize([[coefficient]], recip, recip)[0][0]
    dequantized = dequantizer([[level]], step, step)[0][0]
    error = model.clip3(-65535, 65535, coefficient - dequantized)
    return level, error * error


def negative_bound_off(levels, dc_step, ac_step):
    value = model.dequantize(levels, dc_step, ac_step)[0][0]
    return [[-131071 if value == -131072 else value]]


def positive_bound_off(levels, dc_step, ac_step):
    value = model.dequantize(levels, dc_step, ac_step)[0][0]
    return [[131070 if value == 131071 else value]]


LANE_VARIANTS = {"negative bound": negative_bound_off, "positive bound": positive_bound_off}


def clipping_step(chooser, level):
    """A step whose product with the level lies above 131,072 and below 2^24."""
    magnitude = abs(level)
    low = 131072 // magnitude + 1
    high = min(65535, (DQ_WRAP - 1) // magnitude)
    if magnitude == 0 or low > high:
        return chooser.randrange(65536)
    return chooser.randint(low, high)


def lane_case(chooser, index):
    if index < 8:
        magnitude = [CLIP_FIRST - 1, CLIP_FIRST, CLIP_FIRST + 1, CLIP_FIRST + 2,
                     MAGNITUDE_MAX - 2, MAGNITUDE_MAX - 1, MAGNITUDE_MAX, 98304][index]
    elif index % 4 == 3:
        coefficient = chooser.randint(-MAGNITUDE_MAX, MAGNITUDE_MAX)
        recip = chooser.randrange(65536)
        return coefficient, recip, chooser.randrange(65536)
    else:
        magnitude = chooser.randint(CLIP_FIRST - 16, MAGNITUDE_MAX)
    coefficient = magnitude if chooser.randrange(2) else -magnitude
    recip = chooser.choice([65535, 65535, chooser.randint(1, 65535), chooser.randint(16384, 65535)])
    level, _ = lane_expected(coefficient, recip, 0)
    return coefficient, recip, clipping_step(chooser, level)


def lane_vectors(chooser):
    cases = []
    changed = {name: 0 for name in LANE_VARIANTS}
    for index in range(LANE_CASES):
        coefficient, recip, step = lane_case(chooser, index)
        level, square = lane_expected(coefficient, recip, step)
        for name, variant in LANE_VARIANTS.items():
            changed[name] += lane_expected(coefficient, recip, step, variant)[1] != square
        cases.append([coefficient, recip, step, level, square])
    return cases, changed


# ============================================================================
# Files
# ============================================================================

def rate_table(chooser):
    kind = chooser.choice(["random", "ramp"])
    if kind == "ramp":
        return [min(255, 4 * (entry % 16) + 8 * (entry // 16) + chooser.randrange(8)) for entry in range(128)]
    return [chooser.randrange(256) for _ in range(128)]


def main():
    parser = argparse.ArgumentParser(description="Write forward-path unit-test vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--windows", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    chooser = random.Random(arguments.seed)
    table = rate_table(chooser)
    records = []
    winners = [0] * 5
    saturated = 0
    for _ in range(arguments.windows):
        record, winner, cost = window_record(chooser, table)
        records.append(record)
        winners[winner] += 1
        saturated += cost == (1 << 32) - 1

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "thebe_fwd_vectors.hex"), "w") as handle:
        handle.write("%016x\n" % MAGIC)
        handle.write("%016x\n" % arguments.windows)
        for entry in table:
            handle.write("%016x\n" % entry)
        for record in records:
            for value in record:
                handle.write("%016x\n" % (value & 0xFFFFFFFFFFFFFFFF))
    print("windows %d, winners by mode %s, saturated luma costs %d"
          % (arguments.windows, winners, saturated))
    print("coefficients and blocks: " + ", ".join("%s %d" % item for item in COVERAGE.items()))

    cases, changed = lane_vectors(chooser)
    with open(os.path.join(arguments.out, "thebe_fwd_lane_vectors.hex"), "w") as handle:
        handle.write("%016x\n" % LANE_MAGIC)
        handle.write("%016x\n" % len(cases))
        for case in cases:
            for value in case:
                handle.write("%016x\n" % (value & 0xFFFFFFFFFFFFFFFF))
    print("lane cases %d, squares changed by a clip value one off: " % len(cases)
          + ", ".join("%s %d" % item for item in changed.items()))
    if 0 in changed.values():
        sys.exit("thebe_fwd_vectors: a lane clip value one off would change no square")


if __name__ == "__main__":
    main()
