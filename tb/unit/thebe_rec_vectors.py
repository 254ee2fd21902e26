# ----------------------------------------------------------------------------
# thebe_rec_vectors.py  Reconstruction unit-test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import thebe_model as model

MAGIC = 0x52454332
LEVEL_MAX = 32767
DQ_MIN = -(1 << 17)
DQ_MAX = (1 << 17) - 1
WRAP = 1 << 24
PIXEL_EXTREMES = [0, 1, 511, 512, 1022, 1023]

# Row DC values whose row results are all -32767, as level times a step of 10
# (8x8) or 5 (4x4)
NEGATIVE_NEAR_LIMIT = {8: (-9269, 10), 4: (-9269, 5)}

# Steps, each with the factor that a level needs for its product with the
# step to be a multiple of 2^24
ZERO_WRAP_STEPS = [(32768, 512), (16384, 1024), (49152, 1024), (8192, 2048), (61440, 4096)]


# ============================================================================
# Field packing, element 0 in the lowest bits
# ============================================================================

def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def concatenate(fields):
    """Fields as (value, width), the first one in the highest bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


# ============================================================================
# Dequantization, lane specification section 5.4
# ============================================================================

def dequantize_formula(level, step):
    magnitude = (abs(level) * step) % WRAP
    if level < 0:
        return -min(magnitude, 131072)
    return min(magnitude, 131071)


def dequantized(levels, dc_step, ac_step, formula=dequantize_formula):
    """Row-major dequantized block, with the DC step at position (0, 0)."""
    return [formula(level, dc_step if index == 0 else ac_step) for index, level in enumerate(levels)]


# The directed clip jobs are searched until one of these gives other pixels
# than the formula, so that a clip bound one off, or a negative product that
# wraps to zero taken as a clip, shows at the outputs.
def negative_bound_off(level, step):
    value = dequantize_formula(level, step)
    return -131071 if value == -131072 else value


def positive_bound_off(level, step):
    value = dequantize_formula(level, step)
    return 131070 if value == 131071 else value


def wrap_zero_clipped(level, step):
    value = dequantize_formula(level, step)
    return -131072 if level < 0 and value == 0 and level * step != 0 else value


VARIANTS = {"negative bound": negative_bound_off, "positive bound": positive_bound_off,
            "wrap to zero": wrap_zero_clipped}


# ============================================================================
# Row clip, lane specification section 5.8
# ============================================================================

# A row result one past a bound of the 16-bit row clip, which a bound one
# off would let through and a 16-bit register would then wrap
ROW_PAST = {"row positive bound": (32768, -32768), "row negative bound": (-32769, 32767)}


def row_clipped(value, variant):
    past, wrapped = ROW_PAST.get(variant, (None, None))
    return wrapped if value == past else model.clip_signed(value, 16)


def inverse_transform(block, variant=None):
    """The reference model's inverse transform, with the row clip of the
    variant."""
    size = len(block)
    transform = model.inverse_dct8 if size == 8 else model.inverse_dct4
    row_shift = 1 if size == 8 else 0
    rows = []
    for i in range(size):
        values = transform([model.clip_signed(value, 18) for value in block[i]], 18)
        rows.append([row_clipped(model.round2(value, row_shift), variant) for value in values])
    result = [[0] * size for _ in range(size)]
    for j in range(size):
        column = transform([rows[i][j] for i in range(size)], 16)
        for i in range(size):
            result[i][j] = model.round2(column[i], 4)
    return result


def row_past_value(size, past):
    """A dequantized value that, alone in its row, makes every row result
    before the clip equal to past."""
    row_shift = 1 if size == 8 else 0
    transform = model.inverse_dct8 if size == 8 else model.inverse_dct4
    start = (past << (12 + row_shift)) // 2896
    for value in range(start - 64, start + 64):
        results = transform([value] + [0] * (size - 1), 18)
        if all(model.round2(result, row_shift) == past for result in results):
            return value
    sys.exit("no %dx%d row value reaches %d" % (size, size, past))


# ============================================================================
# Stimulus
# ============================================================================

def clip_level(chooser, step, sign):
    """A level whose product with the step lies above 131072 and below 2^24,
    so that its dequantized value is clipped whatever its sign."""
    low = 131072 // step + 1
    high = min(LEVEL_MAX, (WRAP - 1) // step)
    return sign * chooser.randint(low, high)


def wrap_level(chooser, step):
    """A level whose product just passes a multiple of 2^24."""
    turns = chooser.randint(1, max(1, (LEVEL_MAX * step) // WRAP))
    level = min(LEVEL_MAX, -(-turns * WRAP // step) + chooser.randrange(2))
    return chooser.choice([-1, 1]) * level


def level_block(kind, size, chooser):
    """Levels with their DC and AC steps."""
    count = size * size
    if kind == "zero":
        return [0] * count, chooser.randrange(65536), chooser.randrange(65536)
    if kind == "sparse":
        levels = [0] * count
        for _ in range(chooser.randrange(1, 6)):
            levels[chooser.randrange(count)] = chooser.randint(-200, 200)
        return levels, chooser.randint(4, 2000), chooser.randint(4, 2000)
    if kind == "moderate":
        return [chooser.randint(-40, 40) for _ in range(count)], chooser.randint(1, 400), chooser.randint(1, 400)
    if kind == "uniform":
        return ([chooser.randint(-LEVEL_MAX, LEVEL_MAX) for _ in range(count)],
                chooser.randrange(65536), chooser.randrange(65536))
    if kind == "extreme":
        choices = [-LEVEL_MAX, -1, 0, 1, LEVEL_MAX]
        return [chooser.choice(choices) for _ in range(count)], chooser.choice([0, 1, 65535]), \
            chooser.choice([0, 1, 65535])
    if kind in ("maximum", "minimum", "checker"):
        dc_step = chooser.randint(66, 4000)
        ac_step = chooser.randint(66, 4000)
        levels = []
        for index in range(count):
            if kind == "checker":
                sign = 1 if (index // size + index % size) % 2 else -1
            else:
                sign = 1 if kind == "maximum" else -1
            levels.append(clip_level(chooser, dc_step if index == 0 else ac_step, sign))
        return levels, dc_step, ac_step
    if kind == "dc":
        dc_step = chooser.randint(66, 4000)
        return [clip_level(chooser, dc_step, chooser.choice([-1, 1]))] + [0] * (count - 1), \
            dc_step, chooser.randrange(65536)
    if kind == "boundary":
        # Row 0 saturates the row results, row 2 lands exactly one above the
        # negative limit, and a small row 1 moves the columns across rounding
        # steps, so an off-by-one limit shows in unsaturated pixels.
        level, step = NEGATIVE_NEAR_LIMIT[size]
        levels = [0] * count
        levels[0] = clip_level(chooser, step, 1)
        levels[size] = chooser.randint(-64 // step, 64 // step)
        levels[2 * size] = level
        return levels, step, step
    if kind == "wrap":
        dc_step = chooser.randint(1024, 65535)
        ac_step = chooser.randint(1024, 65535)
        levels = [wrap_level(chooser, dc_step if index == 0 else ac_step) for index in range(count)]
        return levels, dc_step, ac_step
    if kind == "wrap_zero":
        dc_step, dc_factor = chooser.choice(ZERO_WRAP_STEPS)
        ac_step, ac_factor = chooser.choice(ZERO_WRAP_STEPS)
        levels = []
        for index in range(count):
            factor = dc_factor if index == 0 else ac_factor
            levels.append(chooser.choice([-1, 1]) * factor * chooser.randint(1, LEVEL_MAX // factor))
        return levels, dc_step, ac_step
    raise ValueError(kind)


def clip_probe(size, variant, chooser):
    """Levels with one coefficient on the variant's bound and the rest of its
    row spread over the whole range, so that some row results stay clear of
    the 16-bit clip."""
    count = size * size
    row = chooser.randrange(size)
    column = chooser.randrange(size)
    dc_step = chooser.randint(2, 4000)
    ac_step = chooser.randint(2, 4000)
    levels = [0] * count
    for j in range(size):
        step = dc_step if row == 0 and j == 0 else ac_step
        levels[size * row + j] = chooser.randint(-min(LEVEL_MAX, 140000 // step), min(LEVEL_MAX, 140000 // step))
    for _ in range(chooser.randrange(3)):
        levels[chooser.randrange(count)] = chooser.randint(-20, 20)
    index = size * row + column
    if variant == "wrap to zero":
        step, factor = chooser.choice(ZERO_WRAP_STEPS)
        if index == 0:
            dc_step = step
        else:
            ac_step = step
            for j in range(count):
                if j != 0:
                    levels[j] = max(-(131072 // step), min(131071 // step, levels[j]))
        levels[index] = -factor * chooser.randint(1, LEVEL_MAX // factor)
    else:
        step = dc_step if index == 0 else ac_step
        levels[index] = clip_level(chooser, step, -1 if variant == "negative bound" else 1)
    return levels, dc_step, ac_step


def pixel_block(kind, count, chooser):
    if kind == "extreme":
        return [chooser.choice(PIXEL_EXTREMES) for _ in range(count)]
    if kind == "zero":
        return [0] * count
    if kind == "full":
        return [1023] * count
    if kind == "middle":
        return [chooser.randint(300, 700) for _ in range(count)]
    return [chooser.randrange(1024) for _ in range(count)]


LEVEL_KINDS = ["zero", "maximum", "minimum", "checker", "dc", "boundary", "wrap", "wrap_zero", "extreme",
               "uniform", "moderate", "sparse"]
PIXEL_KINDS = ["random", "extreme", "zero", "full"]
CLIP_JOBS = 2


def reconstruct(levels, dc_step, ac_step, pred, size, formula=dequantize_formula, variant=None):
    values = dequantized(levels, dc_step, ac_step, formula)
    block = [[values[size * i + j] for j in range(size)] for i in range(size)]
    residual = inverse_transform(block, variant) if variant else model.inverse_transform(block)
    return [model.clip1(pred[size * i + j] + residual[i][j]) for i in range(size) for j in range(size)]


def shows(levels, dc_step, ac_step, pred, size, variant):
    if variant in ROW_PAST:
        return reconstruct(levels, dc_step, ac_step, pred, size) \
            != reconstruct(levels, dc_step, ac_step, pred, size, variant=variant)
    return reconstruct(levels, dc_step, ac_step, pred, size) \
        != reconstruct(levels, dc_step, ac_step, pred, size, VARIANTS[variant])


def searched_block(size, variant, chooser):
    for _ in range(20000):
        levels, dc_step, ac_step = clip_probe(size, variant, chooser)
        pred = pixel_block("middle", size * size, chooser)
        if shows(levels, dc_step, ac_step, pred, size, variant):
            return levels, dc_step, ac_step, pred
    sys.exit("no %dx%d job found on which the %s shows" % (size, size, variant))


def carried_fields(chooser):
    return {
        "mode": chooser.randrange(5),
        "dist": chooser.randrange(1 << 32),
        "rate": chooser.randrange(1 << 16),
        "cost": chooser.randrange(1 << 32),
    }


def random_job(index, chooser):
    directed = index < len(LEVEL_KINDS) * len(PIXEL_KINDS)
    if directed:
        level_kind = LEVEL_KINDS[index % len(LEVEL_KINDS)]
        pixel_kind = PIXEL_KINDS[index // len(LEVEL_KINDS)]
    else:
        level_kind = chooser.choice(LEVEL_KINDS[6:] * 3 + LEVEL_KINDS[:6])
        pixel_kind = chooser.choice(PIXEL_KINDS[:2] * 3 + PIXEL_KINDS[2:])
    job = carried_fields(chooser)
    job["levels"], job["dc_step"], job["ac_step"] = level_block(level_kind, 8, chooser)
    job["source"] = pixel_block(chooser.choice(PIXEL_KINDS), 64, chooser)
    job["pred"] = pixel_block(pixel_kind, 64, chooser)
    chroma_kind = level_kind if directed else chooser.choice(LEVEL_KINDS)
    job["cb_levels"], job["chroma_dc_step"], job["chroma_ac_step"] = level_block(chroma_kind, 4, chooser)
    job["cr_levels"] = level_block(chroma_kind, 4, chooser)[0]
    job["cb_pred"] = pixel_block(pixel_kind, 16, chooser)
    job["cr_pred"] = pixel_block(pixel_kind, 16, chooser)
    return job


def clip_job(variant, plane, chooser):
    """A job on which the variant shows in the luma block, or in one chroma
    plane, with the other blocks at random."""
    job = random_job(len(LEVEL_KINDS) * len(PIXEL_KINDS), chooser)
    if plane == "luma":
        job["levels"], job["dc_step"], job["ac_step"], job["pred"] = searched_block(8, variant, chooser)
    else:
        levels, dc_step, ac_step, pred = searched_block(4, variant, chooser)
        job[plane + "_levels"], job[plane + "_pred"] = levels, pred
        job["chroma_dc_step"], job["chroma_ac_step"] = dc_step, ac_step
        other = "cr" if plane == "cb" else "cb"
        job[other + "_levels"] = [chooser.randint(-40, 40) for _ in range(16)]
    return job


def row_past_block(size, variant, chooser):
    """Levels with one row whose results all lie one past a bound of the row
    clip, the value split into a level and a step, and small levels in
    other rows."""
    count = size * size
    value = row_past_value(size, ROW_PAST[variant][0])
    steps = [step for step in range(1, 65536) if value % step == 0 and abs(value) // step <= LEVEL_MAX]
    for _ in range(20000):
        row = chooser.randrange(size)
        step = chooser.choice(steps)
        other_step = chooser.randint(1, 400)
        dc_step, ac_step = (step, other_step) if row == 0 else (other_step, step)
        levels = [0] * count
        levels[size * row] = value // step
        for _ in range(chooser.randrange(4)):
            index = chooser.randrange(count)
            if index // size != row:
                levels[index] = chooser.randint(-3, 3)
        pred = pixel_block("middle", count, chooser)
        if shows(levels, dc_step, ac_step, pred, size, variant):
            return levels, dc_step, ac_step, pred
    sys.exit("no %dx%d job found on which the %s shows" % (size, size, variant))


def row_past_job(variant, plane, chooser):
    """A job whose luma block, or one chroma plane, has a row one past a
    bound of the row clip."""
    job = random_job(len(LEVEL_KINDS) * len(PIXEL_KINDS), chooser)
    if plane == "luma":
        job["levels"], job["dc_step"], job["ac_step"], job["pred"] = row_past_block(8, variant, chooser)
    else:
        levels, dc_step, ac_step, pred = row_past_block(4, variant, chooser)
        job[plane + "_levels"], job[plane + "_pred"] = levels, pred
        job["chroma_dc_step"], job["chroma_ac_step"] = dc_step, ac_step
        other = "cr" if plane == "cb" else "cb"
        job[other + "_levels"] = [chooser.randint(-40, 40) for _ in range(16)]
    return job


def make_jobs(count, chooser):
    jobs = [random_job(index, chooser) for index in range(len(LEVEL_KINDS) * len(PIXEL_KINDS))]
    for variant in VARIANTS:
        for plane in ("luma", "cb", "cr"):
            for _ in range(CLIP_JOBS):
                jobs.append(clip_job(variant, plane, chooser))
    while len(jobs) < count:
        jobs.append(random_job(len(jobs), chooser))
    # Drawn after the others, which they leave as they were
    for variant in ROW_PAST:
        for plane in ("luma", "cb", "cr"):
            for _ in range(CLIP_JOBS):
                jobs.append(row_past_job(variant, plane, chooser))
    return jobs


# ============================================================================
# Expected results
# ============================================================================

COVERAGE = {"negative bound": 0, "positive bound": 0, "wrapped": 0, "wrapped to zero": 0,
            "negative wrapped to zero": 0}
SHOWN = {variant: 0 for variant in list(VARIANTS) + list(ROW_PAST)}


def check_model(levels, dc_step, ac_step, size):
    """The reference model must give the formula's values."""
    block = [[levels[size * i + j] for j in range(size)] for i in range(size)]
    model_values = [value for row in model.dequantize(block, dc_step, ac_step) for value in row]
    if model_values != dequantized(levels, dc_step, ac_step):
        sys.exit("model dequantization differs from the formula")
    for index, level in enumerate(levels):
        step = dc_step if index == 0 else ac_step
        value = dequantize_formula(level, step)
        COVERAGE["negative bound"] += value == DQ_MIN
        COVERAGE["positive bound"] += value == DQ_MAX
        COVERAGE["wrapped"] += abs(level) * step >= WRAP
        COVERAGE["wrapped to zero"] += level * step != 0 and value == 0
        COVERAGE["negative wrapped to zero"] += level < 0 and step != 0 and value == 0


def expected_block(levels, dc_step, ac_step, pred, size):
    check_model(levels, dc_step, ac_step, size)
    for variant in SHOWN:
        SHOWN[variant] += shows(levels, dc_step, ac_step, pred, size, variant)
    return reconstruct(levels, dc_step, ac_step, pred, size)


def expected_job(job):
    luma = expected_block(job["levels"], job["dc_step"], job["ac_step"], job["pred"], 8)
    rows = [luma[8 * i:8 * i + 8] for i in range(8)]
    sums = model.subsampled_sums(rows)
    result = {
        "luma_recon": luma,
        "luma_bottom": rows[7],
        "luma_right": [rows[i][7] for i in range(8)],
        "luma_sums": [sums[u][v] for u in range(4) for v in range(4)],
    }
    for plane in ("cb", "cr"):
        chroma = expected_block(job[plane + "_levels"], job["chroma_dc_step"], job["chroma_ac_step"],
                                job[plane + "_pred"], 4)
        result[plane + "_recon"] = chroma
        result[plane + "_bottom"] = chroma[12:16]
        result[plane + "_right"] = [chroma[4 * i + 3] for i in range(4)]
    return result


# ============================================================================
# Vector files
# ============================================================================

LUMA_IN_BITS = 3 + 32 + 16 + 32 + 1024 + 16 + 16 + 640 + 1024
CHROMA_IN_BITS = 256 + 256 + 16 + 16 + 160 + 160


def luma_stimulus(job):
    residual = [job["source"][k] - job["pred"][k] for k in range(64)]
    return concatenate([
        (job["mode"], 3), (job["dist"], 32), (job["rate"], 16), (job["cost"], 32),
        (pack(job["levels"], 16), 1024), (job["dc_step"], 16), (job["ac_step"], 16),
        (pack(job["source"], 10), 640), (pack(residual, 16), 1024),
    ])


def chroma_stimulus(job):
    return concatenate([
        (pack(job["cb_levels"], 16), 256), (pack(job["cr_levels"], 16), 256),
        (job["chroma_dc_step"], 16), (job["chroma_ac_step"], 16),
        (pack(job["cb_pred"], 10), 160), (pack(job["cr_pred"], 10), 160),
    ])


def luma_expected(result):
    return concatenate([
        (pack(result["luma_recon"], 10), 640), (pack(result["luma_bottom"], 10), 80),
        (pack(result["luma_right"], 10), 80), (pack(result["luma_sums"], 12), 192),
    ])


def chroma_expected(result):
    return concatenate([
        (pack(result["cb_recon"], 10), 160), (pack(result["cr_recon"], 10), 160),
        (pack(result["cb_bottom"], 10), 40), (pack(result["cr_bottom"], 10), 40),
        (pack(result["cb_right"], 10), 40), (pack(result["cr_right"], 10), 40),
    ])


def write_words(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(format(word, "0%dx" % digits) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write reconstruction unit-test vectors")
    parser.add_argument("--jobs", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=".")
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected luma pixel of this job, to see the testbench fail")
    arguments = parser.parse_args()

    chooser = random.Random(arguments.seed)
    jobs = make_jobs(arguments.jobs, chooser)
    results = [expected_job(job) for job in jobs]
    if 0 <= arguments.corrupt < len(results):
        results[arguments.corrupt]["luma_recon"][27] ^= 1

    os.makedirs(arguments.output, exist_ok=True)
    write_words(os.path.join(arguments.output, "thebe_rec_count.hex"), [(MAGIC << 32) | len(jobs)], 64)
    write_words(os.path.join(arguments.output, "thebe_rec_luma_in.hex"), [luma_stimulus(job) for job in jobs],
                LUMA_IN_BITS)
    write_words(os.path.join(arguments.output, "thebe_rec_chroma_in.hex"), [chroma_stimulus(job) for job in jobs],
                CHROMA_IN_BITS)
    write_words(os.path.join(arguments.output, "thebe_rec_luma_out.hex"), [luma_expected(result) for result in results], 992)
    write_words(os.path.join(arguments.output, "thebe_rec_chroma_out.hex"), [chroma_expected(result) for result in results], 480)
    print("%d jobs written to %s" % (len(jobs), arguments.output))
    print("dequantized values: " + ", ".join("%s %d" % item for item in COVERAGE.items()))
    print("blocks whose pixels show a dequantizer or row clip fault: "
          + ", ".join("%s %d" % item for item in SHOWN.items()))


if __name__ == "__main__":
    main()
