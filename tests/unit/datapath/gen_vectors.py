#!/usr/bin/env python3
"""Cycle-by-cycle stimulus and expected candidates for the datapath unit testbench, scored by the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import spce_model as model  # noqa: E402

MAX_LANES = 9
ROUND = 16

# Cycles after the round start, as the datapath's contract gives them
ROW_FIRST = 3
SOURCE_FIRST = 3
SUMS_AT = 12
DEADLINE = 59


def window_of(rng, kind):
    if kind == "random":
        return [[rng.randrange(1024) for _ in range(17)] for _ in range(17)]
    if kind == "flat":
        value = rng.randrange(1024)
        return [[value] * 17 for _ in range(17)]
    if kind == "edges":
        return [[1023 if (r + c) % 2 else 0 for c in range(17)] for r in range(17)]
    if kind == "stripes":
        return [[1023 if c % 3 == 0 else rng.choice((0, 5)) for c in range(17)] for r in range(17)]
    if kind == "extreme":
        # Rows and columns of 0 and 1023 drive the filters to both ends of their range and the clip
        columns = [rng.randrange(2) for _ in range(17)]
        rows = [rng.randrange(2) for _ in range(17)]
        return [[1023 * (columns[c] ^ rows[r]) for c in range(17)] for r in range(17)]
    base = rng.randrange(600)
    step_x, step_y = rng.randrange(-20, 21), rng.randrange(-20, 21)
    return [[min(1023, max(0, base + step_x * c + step_y * r + rng.randrange(-8, 9))) for c in range(17)]
            for r in range(17)]


def source_of(rng, kind, window):
    if kind == "flat":
        value = rng.randrange(1024)
        samples = [[value] * 8 for _ in range(8)]
    elif kind == "integer":
        samples = [[window[4 + j][4 + i] for i in range(8)] for j in range(8)]
    elif kind == "near":
        samples = [[min(1023, max(0, window[4 + j][4 + i] + rng.randrange(-6, 7))) for i in range(8)]
                   for j in range(8)]
    else:
        samples = [[rng.randrange(1024) for _ in range(8)] for _ in range(8)]
    quadrants = []
    for q in range(4):
        block = [samples[4 * (q >> 1) + v][4 * (q & 1) + u] for v in range(4) for u in range(4)]
        quadrants.append(model.block_stats(block))
    return model.BlockSource(samples, tuple(w for _, _, w in quadrants),
                             sum(s for s, _, _ in quadrants), sum(ss for _, ss, _ in quadrants))


def registers_of(rng, kind):
    if kind == "default":
        return model.Registers()
    if kind == "zero":
        return model.Registers(k_sse=rng.randrange(256), k_ssim=rng.randrange(65536), c1=0, c2=0)
    if kind == "large":
        return model.Registers(k_sse=255, k_ssim=65535, c1=(1 << 20) - 1, c2=(1 << 24) - 1)
    return model.Registers(rng.randrange(256), rng.randrange(65536), rng.randrange(1 << 20), rng.randrange(1 << 24))


def bits_of(fields):
    """Pack (value, width) pairs, first pair in the low bits."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--rounds", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-one", action="store_true", help="spoil one expected value, for the failing run")
    args = parser.parse_args()
    lanes = args.lanes
    rounds_per_pass = (8 + lanes - 1) // lanes
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Rounds: start cycle, fields, and the candidates they score
    starts = []
    cycle = 8
    regs = model.Registers()
    rounds = []
    for r in range(args.rounds):
        group = r % 8 == 0
        if group:
            kind = "zero" if r == 8 else "large" if r == 16 else rng.choice(("default", "random", "random", "zero"))
            regs = registers_of(rng, kind)
            if r and rng.random() < 0.3:
                cycle += rng.randrange(1, 40)
        valid = rng.random() > 0.08
        window = window_of(rng, rng.choice(("random", "smooth", "smooth", "flat", "edges", "stripes", "extreme")))
        source = source_of(rng, rng.choice(("random", "integer", "near", "near", "flat")), window)
        if rng.random() < 0.1 or r in (9, 10, 17):
            flat = {9: 0, 10: 1023}.get(r, window[0][0])
            window = [[flat] * 17 for _ in range(17)]
            source = source_of(rng, "flat", window)
            source = model.BlockSource([[flat] * 8 for _ in range(8)], source.weights, 64 * flat, 64 * flat * flat)
        # Lane l scores candidate index * lanes + l of the pass, as the job control issues them, so the lanes of a
        # column group share their horizontal offset. Pass 2 moves around a pass-1 winner.
        pass2 = rng.random() < 0.5
        index = rng.randrange(rounds_per_pass)
        winner = rng.choice(model.PASS1_OFFSETS)
        offsets = []
        enable = []
        for lane in range(lanes):
            candidate = index * lanes + lane
            if candidate >= 8:
                offsets.append((rng.randrange(-3, 4), rng.randrange(-3, 4)))
                enable.append(False)
            elif pass2:
                step = model.PASS2_STEPS[candidate]
                offsets.append((winner[0] + step[0], winner[1] + step[1]))
                enable.append(rng.random() > 0.1)
            else:
                offsets.append(model.PASS1_OFFSETS[candidate + 1])
                enable.append(rng.random() > 0.1)
        rounds.append({
            "start": cycle, "group": group, "valid": valid, "window": window, "source": source, "regs": regs,
            "offsets": offsets, "enable": enable, "pass2": pass2, "first": index == 0,
            "last": index == rounds_per_pass - 1, "slot": rng.randrange(4),
        })
        starts.append(cycle)
        cycle += ROUND

    # Expected candidates, in hand-off order
    expected = []
    seen = {"den1 = 0": 0, "den2 = 0": 0, "num2 < 0": 0, "dist saturated": 0, "ssim < 0": 0}
    for index, rnd in enumerate(rounds):
        if not rnd["valid"]:
            continue
        slots = []
        if rnd["first"] and not rnd["pass2"]:
            slots.append((0, 0, 0))
        for lane in range(lanes):
            if rnd["enable"][lane]:
                slots.append((lane + 1,) + rnd["offsets"][lane])
        for n, (slot, fx, fy) in enumerate(slots):
            sums = model.accumulate(model.predict(rnd["window"], fx, fy), rnd["source"])
            terms = model.score(sums, rnd["source"], rnd["regs"])
            seen["den1 = 0"] += terms["den1"] == 0
            seen["den2 = 0"] += terms["den2"] == 0
            seen["num2 < 0"] += terms["num2"] < 0
            seen["dist saturated"] += terms["dist"] == model.COST_MAX
            seen["ssim < 0"] += terms["ssim"] < 0
            expected.append({
                "start": rnd["start"], "hand": slot, "deadline": rnd["start"] + DEADLINE, "round": index,
                "slot": rnd["slot"], "pass2": int(rnd["pass2"]), "first": int(slot == 0),
                "last": int(rnd["last"] and n == len(slots) - 1), "fx": fx, "fy": fy,
                "dist": terms["dist"], "ssim": terms["ssim"], "sse": sums["sse"],
            })
    if args.break_one and expected:
        expected[len(expected) // 2]["dist"] ^= 1

    # Stimulus, one line a cycle
    total = cycle + 80
    lines = []
    by_start = {rnd["start"]: rnd for rnd in rounds}
    active = []
    regs_now = model.Registers()
    for t in range(total):
        rnd = by_start.get(t)
        start_fields = [(0, 1), (0, 1), (0, 1), (0, 2), (0, 1), (0, 1), (0, 1), (0, MAX_LANES),
                        (rng.randrange(1 << 27), 27), (rng.randrange(1 << 27), 27)]
        if rnd is not None:
            active.append(rnd)
            fx = sum((x & 7) << 3 * lane for lane, (x, _) in enumerate(rnd["offsets"]))
            fy = sum((y & 7) << 3 * lane for lane, (_, y) in enumerate(rnd["offsets"]))
            enable = sum(1 << lane for lane, on in enumerate(rnd["enable"]) if on)
            start_fields = [(1, 1), (int(rnd["valid"]), 1), (int(rnd["pass2"]), 1), (rnd["slot"], 2),
                            (int(rnd["first"]), 1), (int(rnd["last"]), 1), (int(rnd["group"]), 1),
                            (enable, MAX_LANES), (fx, 27), (fy, 27)]
        row = (0, rng.randrange(1 << 160))
        srow = (0, rng.randrange(1 << 80))
        sums = (0, rng.randrange(1 << 16), rng.randrange(1 << 26), rng.randrange(1 << 20))
        for a in active:
            age = t - a["start"]
            if ROW_FIRST <= age < ROW_FIRST + 16 and a["valid"]:
                r = age - ROW_FIRST
                row = (1, bits_of((a["window"][r][c], 10) for c in range(16)))
            if SOURCE_FIRST <= age < SOURCE_FIRST + 8 and a["valid"]:
                k = age - SOURCE_FIRST
                srow = (1, bits_of((a["source"].samples[k][i], 10) for i in range(8)))
            if age == SUMS_AT and a["valid"]:
                src = a["source"]
                sums = (1, src.sum_s, src.sum_ss, bits_of((w, 5) for w in src.weights))
        active = [a for a in active if t - a["start"] < 40]
        fields = start_fields + [(row[0], 1), (row[1], 160), (srow[0], 1), (srow[1], 80),
                                 (sums[0], 1), (sums[1], 16), (sums[2], 26), (sums[3], 20),
                                 (regs_now.k_sse, 8), (regs_now.k_ssim, 16), (regs_now.c1, 20), (regs_now.c2, 24)]
        lines.append(f"{bits_of(fields):0120x}")
        # The register file takes a group's values at the end of its first round-start cycle
        if rnd is not None and rnd["group"]:
            regs_now = rnd["regs"]

    with open(out / "stimulus.hex", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(out / "expected.hex", "w") as handle:
        for e in expected:
            word = bits_of([(e["sse"], 26), (e["ssim"], 16), (e["dist"], 24), (e["fy"], 3), (e["fx"], 3),
                            (e["last"], 1), (e["first"], 1), (e["pass2"], 1), (e["slot"], 2),
                            (e["start"], 20), (e["deadline"], 20), (e["round"], 12), (e["hand"], 4)])
            handle.write(f"{word:040x}\n")
    with open(out / "counts.txt", "w") as handle:
        handle.write(f"{total} {len(expected)}\n")
    print(f"{len(rounds)} rounds, {len(expected)} candidates, {total} cycles; "
          + ", ".join(f"{name}: {count}" for name, count in seen.items()))


if __name__ == "__main__":
    main()
