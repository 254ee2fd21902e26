# ----------------------------------------------------------------------------
# thebe_cfl_vectors.py  CfL array unit-test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import thebe_model as model

CASE_WORDS = 118


# ============================================================================
# Inputs
# ============================================================================

def textured_ac(rng):
    sums = [[rng.randint(0, 4092) for _ in range(4)] for _ in range(4)]
    return model.cfl_ac(sums)


def smooth_ac(rng):
    base = rng.randint(0, 4092)
    slope_u = rng.randint(-300, 300)
    slope_v = rng.randint(-300, 300)
    sums = [[model.clip3(0, 4092, base + slope_u * u + slope_v * v + rng.randint(-20, 20))
             for v in range(4)] for u in range(4)]
    return model.cfl_ac(sums)


def wide_ac(rng):
    return [[rng.randint(-16384, 16383) for _ in range(4)] for _ in range(4)]


def flat(value):
    return [[value] * 4 for _ in range(4)]


def following(ac, dc, alpha, noise, rng):
    return [[model.clip1(dc + model.round2_signed(alpha * ac[u][v], 6) + rng.randint(-noise, noise))
             for v in range(4)] for u in range(4)]


def random_case(rng):
    kind = rng.random()
    if kind < 0.5:
        ac = textured_ac(rng)
    elif kind < 0.8:
        ac = smooth_ac(rng)
    else:
        ac = wide_ac(rng)
    dc_cb = rng.choice([rng.randint(0, 1023), 0, 1023, rng.randint(400, 600)])
    dc_cr = rng.randint(0, 1023)
    if rng.random() < 0.15:
        starts = (rng.randint(-128, 127), rng.randint(-128, 127))
    else:
        starts = (rng.randint(-24, 20), rng.randint(-24, 20))
    sources = []
    for dc in (dc_cb, dc_cr):
        if rng.random() < 0.2:
            sources.append([[rng.randint(0, 1023) for _ in range(4)] for _ in range(4)])
        else:
            sources.append(following(ac, dc, rng.randint(-20, 20), rng.choice([0, 2, 8, 40]), rng))
    return {"starts": starts, "dc": (dc_cb, dc_cr), "ac": ac, "src": sources}


# ============================================================================
# Directed cases
# ============================================================================

def directed_cases(rng):
    cases = []

    # Flat chroma, textured luma: alpha 0 best in both planes
    for starts in ((-3, -1), (-7, 0), (0, -2)):
        ac = textured_ac(rng)
        cases.append({"starts": starts, "dc": (300, 700), "ac": ac, "src": [flat(300), flat(700)]})

    # Windows partly or wholly outside -16 to 16
    for starts in ((-20, 12), (12, -20), (40, -20), (-20, 40), (12, 40), (40, 40), (-20, -20), (12, 12)):
        ac = textured_ac(rng)
        sources = [following(ac, 500, 14, 4, rng), following(ac, 520, -15, 4, rng)]
        cases.append({"starts": starts, "dc": (500, 520), "ac": ac, "src": sources})

    # Ties: identical predictions, lower index must win
    cases.append({"starts": (-5, -18), "dc": (400, 600), "ac": flat(0),
                  "src": [flat(410), flat(590)]})
    cases.append({"starts": (1, -2), "dc": (400, 600), "ac": flat(32),
                  "src": [flat(401), flat(601)]})
    cases.append({"starts": (-2, 0), "dc": (400, 600), "ac": flat(-32),
                  "src": [flat(401), flat(599)]})
    mixed = [[32, -32, 32, -32], [-32, 32, -32, 32], [32, 32, -32, -32], [-32, -32, 32, 32]]
    cases.append({"starts": (-3, 1), "dc": (100, 900), "ac": mixed,
                  "src": [following(mixed, 100, 1, 0, rng), following(mixed, 900, -1, 0, rng)]})

    # Extremes of the pixel range and of the AC
    cases.append({"starts": (-4, 10), "dc": (1023, 0), "ac": flat(0), "src": [flat(0), flat(1023)]})
    cases.append({"starts": (12, -16), "dc": (0, 1023), "ac": flat(16383), "src": [flat(1023), flat(0)]})
    cases.append({"starts": (12, -16), "dc": (1023, 0), "ac": flat(-16384), "src": [flat(0), flat(1023)]})
    checker = [[16383 if (u + v) % 2 else -16384 for v in range(4)] for u in range(4)]
    cases.append({"starts": (-16, 9), "dc": (512, 511), "ac": checker,
                  "src": [[[1023 if (u + v) % 2 else 0 for v in range(4)] for u in range(4)],
                          [[0 if (u + v) % 2 else 1023 for v in range(4)] for u in range(4)]]})
    cases.append({"starts": (-128, 127), "dc": (0, 1023), "ac": wide_ac(rng), "src": [flat(1023), flat(0)]})
    cases.append({"starts": (-19, 13), "dc": (0, 1023), "ac": wide_ac(rng),
                  "src": [[[rng.choice([0, 1023]) for _ in range(4)] for _ in range(4)] for _ in range(2)]})
    return cases


# ============================================================================
# Expected results and file
# ============================================================================

def words(case, alpha_count):
    out = []
    out += [case["starts"][0] & 0xFF, case["starts"][1] & 0xFF]
    out += list(case["dc"])
    out += [case["ac"][u][v] & 0x7FFF for u in range(4) for v in range(4)]
    for source in case["src"]:
        out += [source[u][v] for u in range(4) for v in range(4)]
    survivors = []
    for plane in range(2):
        survivors.append(model.cfl_survivor(case["ac"], case["dc"][plane], case["src"][plane],
                                            case["starts"][plane], alpha_count))
    out += [alpha & 0x3F for alpha, _ in survivors]
    for _, pred in survivors:
        out += [pred[u][v] for u in range(4) for v in range(4)]
    for plane, (_, pred) in enumerate(survivors):
        source = case["src"][plane]
        out += [(source[u][v] - pred[u][v]) & 0x7FF for u in range(4) for v in range(4)]
    assert len(out) == CASE_WORDS
    return out, survivors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--alphas", type=int, default=model.ALPHAS)
    parser.add_argument("--cases", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of this case's expected Cr residual")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = directed_cases(rng)
    while len(cases) < arguments.cases:
        cases.append(random_case(rng))

    lines = ["%x" % len(cases)]
    zero_both = 0
    unscored = 0
    for index, case in enumerate(cases):
        values, survivors = words(case, arguments.alphas)
        if index == arguments.corrupt:
            values[CASE_WORDS - 1] ^= 1
        lines += ["%x" % value for value in values]
        if survivors[0][0] == 0 and survivors[1][0] == 0:
            zero_both += 1
        for plane in range(2):
            start = case["starts"][plane]
            if all(alpha < -16 or alpha > 16 for alpha in range(start, start + arguments.alphas)):
                unscored += 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cases %d, both alphas 0 in %d, planes with no candidate scored %d"
          % (len(cases), zero_both, unscored))


if __name__ == "__main__":
    main()
