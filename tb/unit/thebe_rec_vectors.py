# ----------------------------------------------------------------------------
# thebe_rec_vectors.py  Reconstruction unit-test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import thebe_model as model

MAGIC = 0x52454331
DQ_MIN = -(1 << 17)
DQ_MAX = (1 << 17) - 1
DQ_EXTREMES = [DQ_MIN, DQ_MIN + 1, -4096, -1, 0, 1, 4095, DQ_MAX - 1, DQ_MAX]
PIXEL_EXTREMES = [0, 1, 511, 512, 1022, 1023]

# Row DC values whose row results are all -32767
NEGATIVE_NEAR_LIMIT = {8: -92690, 4: -46345}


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
# Stimulus
# ============================================================================

def dequantized_block(kind, size, chooser):
    count = size * size
    if kind == "sparse":
        block = [0] * count
        for _ in range(chooser.randrange(1, 6)):
            block[chooser.randrange(count)] = chooser.randrange(-3000, 3001)
        return block
    if kind == "moderate":
        return [chooser.randrange(-20000, 20001) for _ in range(count)]
    if kind == "uniform":
        return [chooser.randrange(DQ_MIN, DQ_MAX + 1) for _ in range(count)]
    if kind == "extreme":
        return [chooser.choice(DQ_EXTREMES) for _ in range(count)]
    if kind == "zero":
        return [0] * count
    if kind == "maximum":
        return [DQ_MAX] * count
    if kind == "minimum":
        return [DQ_MIN] * count
    if kind == "checker":
        return [DQ_MAX if (index // size + index % size) % 2 else DQ_MIN for index in range(count)]
    if kind == "dc":
        return [chooser.choice([DQ_MIN, DQ_MAX])] + [0] * (count - 1)
    if kind == "boundary":
        # Row 0 saturates the row results, row 2 lands exactly one above the
        # negative limit, and a small row 1 moves the columns across rounding
        # steps, so an off-by-one limit shows in unsaturated pixels.
        block = [0] * count
        block[0] = DQ_MAX
        block[size] = chooser.randrange(-64, 65)
        block[2 * size] = NEGATIVE_NEAR_LIMIT[size]
        return block
    raise ValueError(kind)


def pixel_block(kind, count, chooser):
    if kind == "extreme":
        return [chooser.choice(PIXEL_EXTREMES) for _ in range(count)]
    if kind == "zero":
        return [0] * count
    if kind == "full":
        return [1023] * count
    return [chooser.randrange(1024) for _ in range(count)]


DQ_KINDS = ["zero", "maximum", "minimum", "checker", "dc", "boundary", "extreme", "uniform", "moderate",
            "sparse"]
PIXEL_KINDS = ["random", "extreme", "zero", "full"]


def make_job(index, chooser):
    directed = index < len(DQ_KINDS) * len(PIXEL_KINDS)
    if directed:
        dq_kind = DQ_KINDS[index % len(DQ_KINDS)]
        pixel_kind = PIXEL_KINDS[index // len(DQ_KINDS)]
    else:
        dq_kind = chooser.choice(DQ_KINDS[5:] * 3 + DQ_KINDS[:5])
        pixel_kind = chooser.choice(PIXEL_KINDS[:2] * 3 + PIXEL_KINDS[2:])
    job = {
        "mode": chooser.randrange(5),
        "dist": chooser.randrange(1 << 32),
        "rate": chooser.randrange(1 << 16),
        "cost": chooser.randrange(1 << 32),
        "levels": [chooser.randrange(1 << 16) for _ in range(64)],
        "dq": dequantized_block(dq_kind, 8, chooser),
        "source": pixel_block(chooser.choice(PIXEL_KINDS), 64, chooser),
        "pred": pixel_block(pixel_kind, 64, chooser),
    }
    for plane in ("cb", "cr"):
        job[plane + "_dq"] = dequantized_block(dq_kind if directed else chooser.choice(DQ_KINDS), 4, chooser)
        job[plane + "_pred"] = pixel_block(pixel_kind, 16, chooser)
    return job


# ============================================================================
# Expected results
# ============================================================================

def reconstruct(dq, pred, size):
    block = [[dq[size * i + j] for j in range(size)] for i in range(size)]
    residual = model.inverse_transform(block)
    return [[model.clip1(pred[size * i + j] + residual[i][j]) for j in range(size)] for i in range(size)]


def expected_job(job):
    luma = reconstruct(job["dq"], job["pred"], 8)
    sums = model.subsampled_sums(luma)
    result = {
        "luma_recon": [luma[i][j] for i in range(8) for j in range(8)],
        "luma_bottom": list(luma[7]),
        "luma_right": [luma[i][7] for i in range(8)],
        "luma_sums": [sums[u][v] for u in range(4) for v in range(4)],
    }
    for plane in ("cb", "cr"):
        chroma = reconstruct(job[plane + "_dq"], job[plane + "_pred"], 4)
        result[plane + "_recon"] = [chroma[i][j] for i in range(4) for j in range(4)]
        result[plane + "_bottom"] = list(chroma[3])
        result[plane + "_right"] = [chroma[i][3] for i in range(4)]
    return result


# ============================================================================
# Vector files
# ============================================================================

def luma_stimulus(job):
    residual = [job["source"][k] - job["pred"][k] for k in range(64)]
    return concatenate([
        (job["mode"], 3), (job["dist"], 32), (job["rate"], 16), (job["cost"], 32),
        (pack(job["levels"], 16), 1024), (pack(job["dq"], 18), 1152),
        (pack(job["source"], 10), 640), (pack(residual, 16), 1024),
    ])


def chroma_stimulus(job):
    return concatenate([
        (pack(job["cb_dq"], 18), 288), (pack(job["cr_dq"], 18), 288),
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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=".")
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected luma pixel of this job, to see the testbench fail")
    arguments = parser.parse_args()

    chooser = random.Random(arguments.seed)
    jobs = [make_job(index, chooser) for index in range(arguments.jobs)]
    results = [expected_job(job) for job in jobs]
    if 0 <= arguments.corrupt < len(results):
        results[arguments.corrupt]["luma_recon"][27] ^= 1

    os.makedirs(arguments.output, exist_ok=True)
    write_words(os.path.join(arguments.output, "thebe_rec_count.hex"), [(MAGIC << 32) | len(jobs)], 64)
    write_words(os.path.join(arguments.output, "thebe_rec_luma_in.hex"), [luma_stimulus(job) for job in jobs], 3923)
    write_words(os.path.join(arguments.output, "thebe_rec_chroma_in.hex"), [chroma_stimulus(job) for job in jobs], 896)
    write_words(os.path.join(arguments.output, "thebe_rec_luma_out.hex"), [luma_expected(result) for result in results], 992)
    write_words(os.path.join(arguments.output, "thebe_rec_chroma_out.hex"), [chroma_expected(result) for result in results], 480)
    print("%d jobs written to %s" % (len(jobs), arguments.output))


if __name__ == "__main__":
    main()
