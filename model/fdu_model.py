"""Bit-exact model of the Clary-FDU function, as the specification defines it."""

import math

MATRIX = [
    [64, 64, 64, 64, 64, 64, 64, 64],
    [89, 75, 50, 18, -18, -50, -75, -89],
    [83, 36, -36, -83, -83, -36, 36, 83],
    [75, -18, -89, -50, 50, 89, 18, -75],
    [64, -64, -64, 64, 64, -64, -64, 64],
    [50, -89, 18, 75, -75, -18, 89, -50],
    [36, -83, 83, -36, -36, 83, -83, 36],
    [18, -50, 75, -89, 89, -75, 50, -18],
]

SUB_XY = [(0, 0), (0, 1), (1, 0), (1, 1)]
POS_X = [0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 1, 2, 3, 2, 3, 3]
POS_Y = [0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 3, 2, 3]
LAST_GROUP = [0, 1, 2, 3, 4, 4, 5, 5]

COST_MAX = (1 << 40) - 1
Q6_MAX = 2097087

SIG_BYTE = 0
GT1_BYTE = 7
GT2_BYTE = 23
LAST_X_BYTE = 27
LAST_Y_BYTE = 30
CSBF_BYTE = 33


def clip16(value):
    return max(-32768, min(32767, value))


def fracbits_table():
    """(T_MPS, T_LPS), 64 entries each, fractional bits with 11 fractional bits."""
    alpha = (0.01875 / 0.5) ** (1.0 / 63.0)
    mps = []
    lps = []
    for sigma in range(64):
        p = 0.5 * alpha ** sigma
        lps.append(math.floor(2048.0 * math.log2(1.0 / p) + 0.5))
        mps.append(math.floor(2048.0 * math.log2(1.0 / (1.0 - p)) + 0.5))
    return mps, lps


T_MPS, T_LPS = fracbits_table()


def scan_position(n):
    """(x, y, s, xP, yP) of forward scan position n."""
    s = n >> 4
    p = n & 15
    x_sub, y_sub = SUB_XY[s]
    return 4 * x_sub + POS_X[p], 4 * y_sub + POS_Y[p], s, POS_X[p], POS_Y[p]


def forward_transform(residual):
    """residual[y][x] -> coefficient[y][x]."""
    temp = [[0] * 8 for _ in range(8)]
    for y in range(8):
        for u in range(8):
            total = sum(MATRIX[u][x] * residual[y][x] for x in range(8))
            temp[y][u] = clip16((total + 8) >> 4)
    coef = [[0] * 8 for _ in range(8)]
    for u in range(8):
        for v in range(8):
            total = sum(MATRIX[v][y] * temp[y][u] for y in range(8))
            coef[v][u] = clip16((total + 256) >> 9)
    return coef


def rem_bits(r, k):
    if r < (3 << k):
        return (r >> k) + 1 + k
    m = r - (3 << k)
    e = k
    while m >= (1 << e):
        m -= 1 << e
        e += 1
    return 2 * e + 4 - k


class Rates:
    """Lambda-weighted rates of one snapshot and one lambda."""

    def __init__(self, snapshot, lam):
        self.bypass = 16 * lam
        self.weight = []
        for i in range(35):
            state = snapshot[i]
            sigma = state & 63
            mps = (state >> 6) & 1
            pair = []
            for b in (0, 1):
                bits = T_MPS[sigma] if b == mps else T_LPS[sigma]
                pair.append((lam * bits) >> 7)
            self.weight.append(pair)

    def w(self, index, b):
        return self.weight[index][int(b)]

    def last_prefix(self, v, first):
        group = LAST_GROUP[v]
        total = sum(self.w(first + (i >> 1), 1) for i in range(group))
        if group < 5:
            total += self.w(first + (group >> 1), 0)
        if v >= 4:
            total += self.bypass
        return total

    def last(self, x, y):
        return self.last_prefix(x, LAST_X_BYTE) + self.last_prefix(y, LAST_Y_BYTE)


def neighbour_flags(csbf, s):
    x_sub, y_sub = SUB_XY[s]
    right = csbf[SUB_XY.index((1, y_sub))] if x_sub == 0 else 0
    below = csbf[SUB_XY.index((x_sub, 1))] if y_sub == 0 else 0
    return right, below


def sig_context(n, csbf):
    _, _, s, xp, yp = scan_position(n)
    if n == 0:
        return SIG_BYTE
    right, below = neighbour_flags(csbf, s)
    pattern = right + 2 * below
    if pattern == 0:
        t = 2 if xp + yp == 0 else (1 if xp + yp < 3 else 0)
    elif pattern == 1:
        t = 2 if yp == 0 else (1 if yp == 1 else 0)
    elif pattern == 2:
        t = 2 if xp == 0 else (1 if xp == 1 else 0)
    else:
        t = 2
    return SIG_BYTE + 1 + t + (3 if s > 0 else 0)


def quantise(c, params):
    a = abs(c)
    q = a * params["scale"]
    q6 = min(q >> params["qshift"], Q6_MAX)
    lf = q6 >> 6
    f = q6 & 63
    return q6, lf, f


def decide_candidate(coef, mvbits, rates, params, trace=None):
    """Levels in forward scan order (signed) and the candidate's total.

    trace, if given, receives (n, level, lf, f, costs) for every position.
    """
    levels = [0] * 64
    csbf = [0, 0, 0, 0]
    seen = False
    g1last = 0
    total = 0
    zero_rates = [0, 0, 0, 0]
    last_sub = None
    for n in range(63, -1, -1):
        x, y, s, _, _ = scan_position(n)
        if (n & 15) == 15:
            ctx_set = (0 if s == 0 else 2) + g1last
            c1 = 1
            g1n = 0
            g2 = False
            k = 0
        c = coef[y][x]
        q6, lf, f = quantise(c, params)
        sig = sig_context(n, csbf)
        candidates = [(0, min(q6 * q6, COST_MAX))]
        if lf > 0:
            candidates.append((lf, f * f))
        if f >= params["offset"]:
            candidates.append((lf + 1, (64 - f) * (64 - f)))
        g1c = g1n < 8
        base = 1 if not g1c else (2 if g2 else 3)
        best = None
        costs = {}
        for level, distortion in candidates:
            if level == 0:
                rate = rates.w(sig, 0) if seen else 0
            else:
                rate = rates.w(sig, 1) if seen else rates.last(x, y)
                rate += rates.bypass
                if g1c:
                    rate += rates.w(GT1_BYTE + 4 * ctx_set + c1, level > 1)
                    if not g2 and level > 1:
                        rate += rates.w(GT2_BYTE + ctx_set, level > 2)
                if level >= base:
                    rate += rates.bypass * rem_bits(level - base, k)
            cost = distortion + rate
            costs[level] = cost
            if best is None or cost < best[1] or (cost == best[1] and level < best[0]):
                best = (level, cost)
        level, cost = best
        if trace is not None:
            trace.append((n, level, lf, f, dict(costs)))
        total += cost
        if level == 0:
            zero_rates[s] += cost - candidates[0][1]
        if level != 0:
            if not seen:
                last_sub = s
            csbf[s] = 1
            seen = True
            if g1c:
                g1n += 1
                if level > 1:
                    c1 = 0
                elif 0 < c1 < 3:
                    c1 += 1
                if level > 1 and not g2:
                    g2 = True
            if level >= base and level > (3 << k):
                k = min(k + 1, 4)
        if (n & 15) == 0 and csbf[s]:
            g1last = 1 if c1 == 0 else 0
        levels[n] = -level if c < 0 else level
    # no significance flags are sent in an uncoded sub-block
    for s in range(1, 4):
        if not csbf[s]:
            total -= zero_rates[s]
    total += rates.bypass * mvbits
    if last_sub is not None:
        for s in range(1, last_sub):
            right, below = neighbour_flags(csbf, s)
            total += rates.w(CSBF_BYTE + min(1, right + below), csbf[s])
    return levels, min(total, COST_MAX)


def run_block(residuals, mvbits, snapshot, params):
    """residuals[k][y][x] for each candidate k. Returns (winner, levels, totals)."""
    rates = Rates(snapshot, params["lambda"])
    results = []
    for k, residual in enumerate(residuals):
        coef = forward_transform(residual)
        results.append(decide_candidate(coef, mvbits[k], rates, params))
    totals = [total for _, total in results]
    winner = min(range(len(totals)), key=lambda k: (totals[k], k))
    return winner, results[winner][0], totals


def pack_set(params):
    return (params["scale"] | (params["qshift"] << 16) | (params["offset"] << 21)
            | (params["lambda"] << 27))
