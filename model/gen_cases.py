"""Writes the bench's vector files in tests/cases/ from the model.

Each file is read by $readmemh into 128-bit words:

    word 0                 [15:0] block count, [19:16] LANES
    words 1 to 8           parameter set of slots 0 to 7 (43 bits, as on the ring)
    then for each block, 17 + 8 LANES + 16 words:
      header               [2:0] slot, [3] the slot's snapshot must be sent before
                           the block, [35:4] mvbits (8 bits a candidate, candidate 0
                           lowest), [37:36] winner, [77:38] winner's total
      16 words             the snapshot of the slot, words 0 to 15
      8 LANES words        residual beats in link order, res_data in [87:0]
      16 words             expected level beats, lvl_data in [63:0]

Usage: python3 model/gen_cases.py [--lanes N] [--out tests/cases]
"""

import argparse
import os
import random

import fdu_model

QUANT_SCALES = [26214, 23302, 20560, 18396, 16384, 14564]


def hevc_params(qp, lam, offset):
    return {"scale": QUANT_SCALES[qp % 6], "qshift": 10 + qp // 6, "offset": offset,
            "lambda": lam}


def random_snapshot(rng):
    return [rng.randrange(256) for _ in range(128)]


def covering_snapshots(rng, count):
    """Snapshots whose first 35 bytes together use every state and both MPS values."""
    states = list(range(128))
    rng.shuffle(states)
    snapshots = []
    for index in range(count):
        snapshot = random_snapshot(rng)
        for byte in range(35):
            state = states[(index * 35 + byte) % 128]
            snapshot[byte] = state | (rng.randrange(2) << 7)
        snapshots.append(snapshot)
    return snapshots


def laplace_residual(rng, spread):
    rows = []
    for _ in range(8):
        row = []
        for _ in range(8):
            value = int(rng.expovariate(1.0 / spread)) if spread > 0 else 0
            value = value if rng.random() < 0.5 else -value
            row.append(max(-1024, min(1023, value)))
        rows.append(row)
    return rows


class Case:
    def __init__(self, lanes, param_sets):
        self.lanes = lanes
        self.param_sets = param_sets
        self.sent = [None] * 8
        self.records = []

    def add(self, slot, snapshot, residuals, mvbits):
        assert len(residuals) == self.lanes
        params = self.param_sets[slot]
        winner, levels, totals = fdu_model.run_block(residuals, mvbits, snapshot, params)
        new = self.sent[slot] != snapshot
        self.sent[slot] = list(snapshot)
        self.records.append((slot, new, list(snapshot), residuals, mvbits, winner, levels,
                             totals[winner]))
        return winner, totals

    def words(self):
        out = [len(self.records) | (self.lanes << 16)]
        out += [fdu_model.pack_set(p) for p in self.param_sets]
        for slot, new, snapshot, residuals, mvbits, winner, levels, total in self.records:
            header = slot | (int(new) << 3) | (winner << 36) | (total << 38)
            for k, bits in enumerate(mvbits):
                header |= bits << (4 + 8 * k)
            out.append(header)
            for word in range(16):
                out.append(sum(snapshot[8 * word + j] << (8 * j) for j in range(8)))
            for residual in residuals:
                for row in residual:
                    out.append(sum((sample & 0x7FF) << (11 * x) for x, sample in enumerate(row)))
            for beat in range(16):
                out.append(sum((levels[4 * beat + m] & 0xFFFF) << (16 * m) for m in range(4)))
        return out

    def write(self, path):
        with open(path, "w") as handle:
            for word in self.words():
                handle.write("%032x\n" % word)


def workload_sets(rng):
    sets = []
    for slot in range(8):
        qp = rng.randrange(22, 38)
        sets.append(hevc_params(qp, rng.randrange(8, 400), rng.randrange(0, 40)))
    return sets


def make_workload(rng, lanes, blocks):
    case = Case(lanes, workload_sets(rng))
    snapshots = covering_snapshots(rng, 8)
    for index in range(blocks):
        slot = index % 8
        spreads = [rng.choice([2, 4, 8, 16, 32, 64]) for _ in range(lanes)]
        residuals = [laplace_residual(rng, spread) for spread in spreads]
        mvbits = [rng.randrange(256) for _ in range(lanes)]
        case.add(slot, snapshots[slot], residuals, mvbits)
    return case


def make_reuse(rng, lanes, blocks):
    case = Case(lanes, workload_sets(rng))
    for index in range(blocks):
        slot = index % 2
        residuals = [laplace_residual(rng, rng.choice([4, 16, 48])) for _ in range(lanes)]
        mvbits = [rng.randrange(256) for _ in range(lanes)]
        case.add(slot, random_snapshot(rng), residuals, mvbits)
    return case


def make_ties(rng, lanes):
    case = Case(lanes, workload_sets(rng))
    snapshots = covering_snapshots(rng, 8)
    for index in range(8):
        slot = index % 8
        base = laplace_residual(rng, 12)
        mv = rng.randrange(256)
        residuals = [base] * lanes
        mvbits = [mv] * lanes
        if index % 2:
            first = index % (lanes - 1)
            for k in range(lanes):
                if k < first:
                    residuals[k] = laplace_residual(rng, 200)
                    mvbits[k] = 255
        winner, totals = case.add(slot, snapshots[slot], residuals, mvbits)
        assert totals.count(min(totals)) > 1 or lanes == 1
    return case


def make_extremes(rng, lanes):
    sets = [
        {"scale": 65535, "qshift": 0, "offset": 0, "lambda": 65535},
        {"scale": 65535, "qshift": 0, "offset": 63, "lambda": 0},
        {"scale": 16384, "qshift": 13, "offset": 0, "lambda": 0},
        {"scale": 16384, "qshift": 13, "offset": 63, "lambda": 65535},
        {"scale": 1, "qshift": 31, "offset": 0, "lambda": 1},
        {"scale": 26214, "qshift": 10, "offset": 32, "lambda": 256},
        {"scale": 14564, "qshift": 18, "offset": 21, "lambda": 65535},
        {"scale": 65535, "qshift": 6, "offset": 1, "lambda": 12},
    ]
    case = Case(lanes, sets)
    extremes = [
        [[1023] * 8 for _ in range(8)],
        [[-1024] * 8 for _ in range(8)],
        [[1023 if (x + y) % 2 else -1024 for x in range(8)] for y in range(8)],
        [[1023 if y % 2 else -1024 for x in range(8)] for y in range(8)],
        [[1023 if x < 4 else -1024 for x in range(8)] for y in range(8)],
        [[0] * 8 for _ in range(8)],
    ]
    snapshots = covering_snapshots(rng, 8)
    saturated = [[255 if i < 35 else rng.randrange(256) for i in range(128)],
                 [0 if i < 35 else rng.randrange(256) for i in range(128)]]
    for index in range(24):
        slot = index % 8
        residuals = []
        for k in range(lanes):
            if rng.random() < 0.7:
                residuals.append(rng.choice(extremes))
            else:
                residuals.append(laplace_residual(rng, rng.choice([300, 1000])))
        mvbits = [rng.choice([0, 255]) for _ in range(lanes)]
        snapshot = saturated[index % 2] if index >= 16 else snapshots[slot]
        case.add(slot, snapshot, residuals, mvbits)
    return case


def basis_residual(rng, params):
    """A residual with one coefficient of sub-block (0,1) near a level boundary and one
    larger coefficient in a later sub-block, so that the last position comes first."""
    terms = []
    for first, last, low, high in ((16, 32, 40, 100), (32, 64, 150, 300)):
        n = rng.randrange(first, last)
        x, y, _, _, _ = fdu_model.scan_position(n)
        target_q6 = rng.randrange(low, high)
        target = ((target_q6 << params["qshift"]) + params["scale"] - 1) // params["scale"]
        terms.append((x, y, target * 8 / (64.0 * 64.0) * 20))
    residual = []
    for row in range(8):
        line = []
        for column in range(8):
            value = rng.choice([-1, 0, 0, 0, 1])
            for x, y, amplitude in terms:
                value += amplitude * fdu_model.MATRIX[y][row] * fdu_model.MATRIX[x][column] / 4096.0
            line.append(max(-1024, min(1023, int(round(value)))))
        residual.append(line)
    return residual


def boundary_in_subblock_one(residual, snapshot, params):
    """Sub-block (0,1) ends with one small level whose cost lies close to another choice."""
    coef = fdu_model.forward_transform(residual)
    rates = fdu_model.Rates(snapshot, params["lambda"])
    trace = []
    fdu_model.decide_candidate(coef, 0, rates, params, trace)
    chosen = [entry for entry in trace if 16 <= entry[0] < 32 and entry[1] != 0]
    if len(chosen) != 1:
        return False
    n, level, lf, f, costs = chosen[0]
    if level > 2 or len(costs) < 2:
        return False
    others = [cost for other, cost in costs.items() if other != level]
    return (min(others) - costs[level]) * 2 < costs[level] + 1


def make_subblock_boundary(rng, lanes, blocks):
    sets = [hevc_params(rng.randrange(22, 30), rng.randrange(8, 64), rng.randrange(0, 24))
            for _ in range(8)]
    case = Case(lanes, sets)
    snapshots = covering_snapshots(rng, 8)
    found = 0
    tries = 0
    while found < blocks and tries < 20000:
        tries += 1
        slot = found % 8
        params = case.param_sets[slot]
        residual = basis_residual(rng, params)
        if not boundary_in_subblock_one(residual, snapshots[slot], params):
            continue
        residuals = [residual] + [laplace_residual(rng, 30) for _ in range(lanes - 1)]
        mvbits = [0] + [rng.randrange(256) for _ in range(lanes - 1)]
        case.add(slot, snapshots[slot], residuals, mvbits)
        found += 1
    if found < blocks:
        raise SystemExit("sub-block boundary search found only %d blocks" % found)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = {
        "workload": make_workload(random.Random(1), args.lanes, 96),
        "reuse": make_reuse(random.Random(2), args.lanes, 12),
        "ties": make_ties(random.Random(3), args.lanes),
        "extremes": make_extremes(random.Random(4), args.lanes),
        "boundary": make_subblock_boundary(random.Random(5), args.lanes, 12),
    }
    for name, case in cases.items():
        case.write(os.path.join(args.out, name + ".memh"))
        winners = [record[5] for record in case.records]
        print("%-9s %3d blocks, winners %s" % (name, len(case.records),
                                             [winners.count(k) for k in range(args.lanes)]))


if __name__ == "__main__":
    main()
