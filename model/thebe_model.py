# ----------------------------------------------------------------------------
# thebe_model.py  Bit-exact reference model of the Thebe-IRD lane
# ----------------------------------------------------------------------------

import math

ALPHAS = 4
WINDOW = 96

# Filter-intra taps, AV1 specification section 7.11.2.3
FILTER_TAPS = [
    [[-6, 10, 0, 0, 0, 12, 0], [-5, 2, 10, 0, 0, 9, 0], [-3, 1, 1, 10, 0, 7, 0],
     [-3, 1, 1, 2, 10, 5, 0], [-4, 6, 0, 0, 0, 2, 12], [-3, 2, 6, 0, 0, 2, 9],
     [-3, 2, 2, 6, 0, 2, 7], [-3, 1, 2, 2, 6, 3, 5]],
    [[-10, 16, 0, 0, 0, 10, 0], [-6, 0, 16, 0, 0, 6, 0], [-4, 0, 0, 16, 0, 4, 0],
     [-2, 0, 0, 0, 16, 2, 0], [-10, 16, 0, 0, 0, 0, 10], [-6, 0, 16, 0, 0, 0, 6],
     [-4, 0, 0, 16, 0, 0, 4], [-2, 0, 0, 0, 16, 0, 2]],
    [[-8, 8, 0, 0, 0, 16, 0], [-8, 0, 8, 0, 0, 16, 0], [-8, 0, 0, 8, 0, 16, 0],
     [-8, 0, 0, 0, 8, 16, 0], [-4, 4, 0, 0, 0, 0, 16], [-4, 0, 4, 0, 0, 0, 16],
     [-4, 0, 0, 4, 0, 0, 16], [-4, 0, 0, 0, 4, 0, 16]],
    [[-2, 8, 0, 0, 0, 10, 0], [-1, 3, 8, 0, 0, 6, 0], [-1, 2, 3, 8, 0, 4, 0],
     [0, 1, 2, 3, 8, 2, 0], [-1, 4, 0, 0, 0, 3, 10], [-1, 3, 4, 0, 0, 4, 6],
     [-1, 2, 3, 4, 0, 4, 4], [-1, 2, 2, 3, 4, 3, 3]],
    [[-12, 14, 0, 0, 0, 14, 0], [-10, 0, 14, 0, 0, 12, 0], [-9, 0, 0, 14, 0, 11, 0],
     [-8, 0, 0, 0, 14, 10, 0], [-10, 12, 0, 0, 0, 0, 14], [-9, 1, 12, 0, 0, 0, 12],
     [-8, 0, 0, 12, 0, 1, 11], [-7, 0, 0, 1, 12, 1, 9]],
]


# ============================================================================
# Integer helpers
# ============================================================================

def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def round2_signed(value, bits):
    if value >= 0:
        return round2(value, bits)
    return -round2(-value, bits)


def clip3(low, high, value):
    return max(low, min(high, value))


def clip1(value):
    return clip3(0, 1023, value)


def clip_signed(value, bits):
    return clip3(-(1 << (bits - 1)), (1 << (bits - 1)) - 1, value)


def cos128(angle):
    return round(4096 * math.cos(angle * math.pi / 128))


def sin128(angle):
    return cos128(angle - 64)


# ============================================================================
# Filter-intra prediction
# ============================================================================

def filter_intra_block(above, left, mode):
    """above[0] is AboveRow[-1], above[1..8] AboveRow[0..7]; left is LeftCol[0..7]."""
    pred = [[0] * 8 for _ in range(8)]

    def pixel(row, col):
        if row < 0:
            return above[col + 1]
        if col < 0:
            return left[row]
        return pred[row][col]

    for patch in range(8):
        i = patch >> 1
        j = patch & 1
        neighbours = [pixel(2 * i - 1, 4 * j - 1)]
        neighbours += [pixel(2 * i - 1, 4 * j + k) for k in range(4)]
        neighbours += [pixel(2 * i, 4 * j - 1), pixel(2 * i + 1, 4 * j - 1)]
        for k in range(8):
            total = sum(FILTER_TAPS[mode][k][t] * neighbours[t] for t in range(7))
            pred[2 * i + k // 4][4 * j + k % 4] = clip1(round2_signed(total, 4))
    return pred


def luma_neighbours(line, entry, x, have_above, have_left):
    """Availability rules of the AV1 specification section 7.11.2."""
    base = 8 * x
    raw_above = [line[base + i] for i in range(8)]
    raw_left = list(entry["luma"])
    if have_above:
        above_row = raw_above
    elif have_left:
        above_row = [raw_left[0]] * 8
    else:
        above_row = [511] * 8
    if have_left:
        left_col = raw_left
    elif have_above:
        left_col = [raw_above[0]] * 8
    else:
        left_col = [513] * 8
    if have_above and have_left:
        corner = entry["luma_corner"]
    elif have_above:
        corner = raw_above[0]
    elif have_left:
        corner = raw_left[0]
    else:
        corner = 512
    return [corner] + above_row, left_col


# ============================================================================
# Forward transforms
# ============================================================================

def dct_matrix(size):
    half_angle = 64 // size
    matrix = []
    for k in range(size):
        if k == 0:
            matrix.append([2896] * size)
        else:
            matrix.append([round(4096 * math.cos((2 * n + 1) * k * math.pi / (2 * size)))
                           for n in range(size)])
    # Every entry is a value of the cos128 table
    for k in range(1, size):
        for n in range(size):
            angle = ((2 * n + 1) * k * half_angle) % 256
            assert matrix[k][n] == cos128(angle)
    return matrix


C8 = dct_matrix(8)
C4 = dct_matrix(4)


def forward_transform(residual):
    size = len(residual)
    matrix = C8 if size == 8 else C4
    row_shift = 11 if size == 8 else 10
    rows = [[round2(sum(matrix[l][j] * residual[i][j] for j in range(size)), row_shift)
             for l in range(size)] for i in range(size)]
    return [[round2(sum(matrix[k][i] * rows[i][l] for i in range(size)), 12)
             for l in range(size)] for k in range(size)]


# ============================================================================
# Quantization, rate and cost
# ============================================================================

def quantize(coefficients, dc_recip, ac_recip):
    size = len(coefficients)
    levels = [[0] * size for _ in range(size)]
    for u in range(size):
        for v in range(size):
            value = coefficients[u][v]
            recip = dc_recip if u == 0 and v == 0 else ac_recip
            magnitude = min((abs(value) * recip + (1 << 15)) >> 16, 32767)
            levels[u][v] = -magnitude if value < 0 else magnitude
    return levels


def dequantize(levels, dc_step, ac_step):
    size = len(levels)
    result = [[0] * size for _ in range(size)]
    for u in range(size):
        for v in range(size):
            level = levels[u][v]
            step = dc_step if u == 0 and v == 0 else ac_step
            magnitude = (abs(level) * step) & 0xFFFFFF
            if level < 0:
                result[u][v] = -min(magnitude, 131072)
            else:
                result[u][v] = min(magnitude, 131071)
    return result


def rate_context(u, v, size):
    total = u + v
    if size == 8:
        if total == 0:
            return 0
        if total <= 2:
            return 1
        if total <= 5:
            return 2
        return 3
    if total == 0:
        return 4
    if total == 1:
        return 5
    if total <= 3:
        return 6
    return 7


def coefficient_rate(level, context, table):
    magnitude = abs(level)
    rate = table[16 * context + min(magnitude, 15)]
    if magnitude >= 15:
        rate += 8 * (2 * int(math.floor(math.log2(magnitude - 14))) + 1)
    return rate


def block_cost(coefficients, levels, dequantized, table, lam):
    size = len(coefficients)
    squares = 0
    rate = 0
    for u in range(size):
        for v in range(size):
            error = clip3(-65535, 65535, coefficients[u][v] - dequantized[u][v])
            squares += error * error
            rate += coefficient_rate(levels[u][v], rate_context(u, v, size), table)
    distortion = squares >> 6
    assert rate < (1 << 16)
    cost = min(distortion + ((lam * rate) >> 3), (1 << 32) - 1)
    return distortion, rate, cost


# ============================================================================
# Inverse transforms, AV1 specification sections 7.13.2.3 and 7.13.3
# ============================================================================

def rotation(weight0, input0, weight1, input1):
    return round2(weight0 * input0 + weight1 * input1, 12)


def inverse_dct4(values, bits):
    a = [values[0], values[2], values[1], values[3]]
    b0 = rotation(cos128(32), a[0], cos128(32), a[1])
    b1 = rotation(cos128(32), a[0], -cos128(32), a[1])
    b2 = rotation(cos128(48), a[2], -cos128(16), a[3])
    b3 = rotation(cos128(16), a[2], cos128(48), a[3])
    return [clip_signed(b0 + b3, bits), clip_signed(b1 + b2, bits),
            clip_signed(b1 - b2, bits), clip_signed(b0 - b3, bits)]


def inverse_dct8(values, bits):
    a = [values[0], values[4], values[2], values[6], values[1], values[5], values[3], values[7]]
    # Stage 2
    s4 = rotation(cos128(56), a[4], -cos128(8), a[7])
    s5 = rotation(cos128(24), a[5], -cos128(40), a[6])
    s6 = rotation(cos128(40), a[5], cos128(24), a[6])
    s7 = rotation(cos128(8), a[4], cos128(56), a[7])
    # Stage 3
    t0 = rotation(cos128(32), a[0], cos128(32), a[1])
    t1 = rotation(cos128(32), a[0], -cos128(32), a[1])
    t2 = rotation(cos128(48), a[2], -cos128(16), a[3])
    t3 = rotation(cos128(16), a[2], cos128(48), a[3])
    t4 = clip_signed(s4 + s5, bits)
    t5 = clip_signed(s4 - s5, bits)
    t6 = clip_signed(-s6 + s7, bits)
    t7 = clip_signed(s6 + s7, bits)
    # Stage 4
    u0 = clip_signed(t0 + t3, bits)
    u1 = clip_signed(t1 + t2, bits)
    u2 = clip_signed(t1 - t2, bits)
    u3 = clip_signed(t0 - t3, bits)
    u5 = rotation(-cos128(32), t5, cos128(32), t6)
    u6 = rotation(cos128(32), t5, cos128(32), t6)
    # Stage 5
    return [clip_signed(u0 + t7, bits), clip_signed(u1 + u6, bits),
            clip_signed(u2 + u5, bits), clip_signed(u3 + t4, bits),
            clip_signed(u3 - t4, bits), clip_signed(u2 - u5, bits),
            clip_signed(u1 - u6, bits), clip_signed(u0 - t7, bits)]


def inverse_transform(dequantized):
    size = len(dequantized)
    transform = inverse_dct8 if size == 8 else inverse_dct4
    row_shift = 1 if size == 8 else 0
    rows = []
    for i in range(size):
        values = [clip_signed(dequantized[i][j], 18) for j in range(size)]
        values = transform(values, 18)
        rows.append([clip_signed(round2(value, row_shift), 16) for value in values])
    result = [[0] * size for _ in range(size)]
    for j in range(size):
        column = transform([rows[i][j] for i in range(size)], 16)
        for i in range(size):
            result[i][j] = round2(column[i], 4)
    return result


# ============================================================================
# CfL and chroma DC
# ============================================================================

def subsampled_sums(recon):
    return [[sum(recon[2 * u + a][2 * v + b] for a in range(2) for b in range(2))
             for v in range(4)] for u in range(4)]


def cfl_ac(sums):
    scaled = [[2 * sums[u][v] for v in range(4)] for u in range(4)]
    average = round2(sum(sum(row) for row in scaled), 4)
    return [[scaled[u][v] - average for v in range(4)] for u in range(4)]


def chroma_dc(above, left, have_above, have_left):
    if have_above and have_left:
        return (sum(above) + sum(left) + 4) >> 3
    if have_above:
        return (sum(above) + 2) >> 2
    if have_left:
        return (sum(left) + 2) >> 2
    return 512


def cfl_prediction(ac, dc, alpha):
    return [[clip1(dc + round2_signed(alpha * ac[u][v], 6)) for v in range(4)] for u in range(4)]


def cfl_survivor(ac, dc, source, start, count):
    best_alpha = 0
    best_sse = None
    for index in range(count):
        alpha = start + index
        if alpha < -16 or alpha > 16:
            continue
        pred = cfl_prediction(ac, dc, alpha)
        sse = sum((source[u][v] - pred[u][v]) ** 2 for u in range(4) for v in range(4))
        if best_sse is None or sse < best_sse:
            best_sse = sse
            best_alpha = alpha
    return best_alpha, cfl_prediction(ac, dc, best_alpha)


# ============================================================================
# Lane state and one job
# ============================================================================

class Lane:
    """Line buffers, left-column store and the rate table, as the lane keeps them."""

    def __init__(self, table, alpha_count=ALPHAS):
        self.luma_line = [0] * 2560
        self.cb_line = [0] * 1280
        self.cr_line = [0] * 1280
        self.entries = [{"luma": [0] * 8, "cb": [0] * 4, "cr": [0] * 4,
                         "luma_corner": 0, "cb_corner": 0, "cr_corner": 0}
                        for _ in range(8)]
        self.table = list(table)
        self.alpha_count = alpha_count

    def run(self, job):
        header = job["header"]
        x = header["x"]
        y = header["y"]
        have_above = header["above"]
        have_left = header["left"]
        lam = header["lambda"]
        entry = self.entries[y % 8]

        # Stage P: luma neighbours, corner for the next block of the row
        above, left = luma_neighbours(self.luma_line, entry, x, have_above, have_left)
        entry["luma_corner"] = self.luma_line[8 * x + 7]

        source = job["luma"]
        modes = []
        for mode in range(5):
            pred = filter_intra_block(above, left, mode)
            residual = [[source[i][j] - pred[i][j] for j in range(8)] for i in range(8)]
            coefficients = forward_transform(residual)
            levels = quantize(coefficients, header["luma_dc_recip"], header["luma_ac_recip"])
            dequantized = dequantize(levels, header["luma_dc_step"], header["luma_ac_step"])
            distortion, rate, cost = block_cost(coefficients, levels, dequantized, self.table, lam)
            modes.append({"pred": pred, "levels": levels, "dq": dequantized,
                          "dist": distortion, "rate": rate, "cost": cost})
        winner = min(range(5), key=lambda mode: (modes[mode]["cost"], mode))
        best = modes[winner]

        # Stage R: luma reconstruction and edges
        residual = inverse_transform(best["dq"])
        luma_recon = [[clip1(best["pred"][i][j] + residual[i][j]) for j in range(8)]
                      for i in range(8)]
        for i in range(8):
            self.luma_line[8 * x + i] = luma_recon[7][i]
        entry["luma"] = [luma_recon[i][7] for i in range(8)]
        sums = subsampled_sums(luma_recon)

        # Stage C: CfL
        ac = cfl_ac(sums)
        planes = {}
        for plane, line, start_key in (("cb", self.cb_line, "alpha_cb"), ("cr", self.cr_line, "alpha_cr")):
            raw_above = [line[4 * x + i] for i in range(4)]
            raw_left = list(entry[plane])
            dc = chroma_dc(raw_above, raw_left, have_above, have_left)
            entry[plane + "_corner"] = line[4 * x + 3]
            alpha, pred = cfl_survivor(ac, dc, job[plane], header[start_key], self.alpha_count)
            planes[plane] = {"alpha": alpha, "pred": pred, "line": line}

        # Stages T (chroma part) and O: chroma cost and reconstruction
        for plane, data in planes.items():
            source = job[plane]
            pred = data["pred"]
            residual = [[source[u][v] - pred[u][v] for v in range(4)] for u in range(4)]
            coefficients = forward_transform(residual)
            levels = quantize(coefficients, header["chroma_dc_recip"], header["chroma_ac_recip"])
            dequantized = dequantize(levels, header["chroma_dc_step"], header["chroma_ac_step"])
            distortion, rate, cost = block_cost(coefficients, levels, dequantized, self.table, lam)
            inverse = inverse_transform(dequantized)
            recon = [[clip1(pred[u][v] + inverse[u][v]) for v in range(4)] for u in range(4)]
            line = data["line"]
            for i in range(4):
                line[4 * x + i] = recon[3][i]
            entry[plane] = [recon[i][3] for i in range(4)]
            data.update({"levels": levels, "dist": distortion, "rate": rate,
                         "cost": cost, "recon": recon})

        cfl = planes["cb"]["alpha"] != 0 or planes["cr"]["alpha"] != 0
        return {
            "x": x, "y": y, "luma_mode": winner, "cfl": cfl,
            "alpha_cb": planes["cb"]["alpha"] if cfl else 0,
            "alpha_cr": planes["cr"]["alpha"] if cfl else 0,
            "luma_cost": best["cost"], "luma_dist": best["dist"], "luma_rate": best["rate"],
            "cb_rate": planes["cb"]["rate"], "cr_rate": planes["cr"]["rate"],
            "cb_cost": planes["cb"]["cost"], "cr_cost": planes["cr"]["cost"],
            "luma_levels": best["levels"], "cb_levels": planes["cb"]["levels"],
            "cr_levels": planes["cr"]["levels"],
            "luma_recon": luma_recon, "cb_recon": planes["cb"]["recon"],
            "cr_recon": planes["cr"]["recon"],
            "luma_modes": modes, "cfl_ac": ac, "sums": sums,
            "above": above, "left": left,
        }


# ============================================================================
# Stream beats
# ============================================================================

def pack_fields(fields):
    beat = 0
    for index, value in enumerate(fields):
        beat |= (value & 0xFFFF) << (16 * index)
    return beat


def chroma_beats(block):
    flat = [block[u][v] for u in range(4) for v in range(4)]
    return [pack_fields(flat[0:8]), pack_fields(flat[8:16])]


def job_beats(job):
    header = job["header"]
    flags = (1 if header["above"] else 0) | (2 if header["left"] else 0)
    alphas = (header["alpha_cb"] & 0xFF) | ((header["alpha_cr"] & 0xFF) << 8)
    beats = [pack_fields([header["x"], header["y"], flags, alphas, header["lambda"], 0, 0, 0]),
             pack_fields([header["luma_dc_step"], header["luma_dc_recip"],
                          header["luma_ac_step"], header["luma_ac_recip"],
                          header["chroma_dc_step"], header["chroma_dc_recip"],
                          header["chroma_ac_step"], header["chroma_ac_recip"]])]
    beats += [pack_fields(job["luma"][row]) for row in range(8)]
    beats += chroma_beats(job["cb"]) + chroma_beats(job["cr"])
    return beats


def result_beats(result):
    mode_field = result["luma_mode"] | (16 if result["cfl"] else 0)
    alphas = (result["alpha_cb"] & 0xFF) | ((result["alpha_cr"] & 0xFF) << 8)
    beats = [pack_fields([result["x"], result["y"], mode_field, alphas,
                          result["luma_cost"], result["luma_cost"] >> 16,
                          result["luma_dist"], result["luma_dist"] >> 16]),
             pack_fields([result["luma_rate"], result["cb_rate"], result["cr_rate"], 0,
                          result["cb_cost"], result["cb_cost"] >> 16,
                          result["cr_cost"], result["cr_cost"] >> 16])]
    beats += [pack_fields(result["luma_levels"][row]) for row in range(8)]
    beats += chroma_beats(result["cb_levels"]) + chroma_beats(result["cr_levels"])
    beats += [pack_fields(result["luma_recon"][row]) for row in range(8)]
    beats += chroma_beats(result["cb_recon"]) + chroma_beats(result["cr_recon"])
    return beats
