#!/usr/bin/env python3
"""Hand-off stimulus and expected candidates for the cost unit testbench, scored by the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import spce_model as model  # noqa: E402

ROUND = 16
# Hand-off timing of the lane array, in cycles after the round start
HAND_FIRST = 36
WSSE_DELAY = 2
SUMS_FROM = 34
DEADLINE = 59


def window_of(rng, kind):
    if kind == "random":
        return [[rng.randrange(1024) for _ in range(17)] for _ in range(17)]
    if kind == "flat":
        value = rng.choice((0, 1023, rng.randrange(1024)))
        return [[value] * 17 for _ in range(17)]
    if kind == "edges":
        return [[1023 if (r + c) % 2 else 0 for c in range(17)] for r in range(17)]
    if kind == "stripes":
        return [[1023 if c % 3 == 0 else rng.choice((0, 5)) for c in range(17)] for r in range(17)]
    base = rng.randrange(600)
    step_x, step_y = rng.randrange(-20, 21), rng.randrange(-20, 21)
    return [[min(1023, max(0, base + step_x * c + step_y * r + rng.randrange(-8, 9))) for c in range(17)]
            for r in range(17)]


def source_of(rng, kind, window):
    if kind == "flat":
        value = rng.choice((0, 1023, window[4][4], rng.randrange(1024)))
        samples = [[value] * 8 for _ in range(8)]
    elif kind == "integer":
        samples = [[window[4 + j][4 + i] for i in range(8)] for j in range(8)]
    elif kind == "near":
        samples = [[min(1023, max(0, window[4 + j][4 + i] + rng.randrange(-6, 7))) for i in range(8)]
                   for j in range(8)]
    elif kind == "inverse":
        samples = [[1023 - window[4 + j][4 + i] for i in range(8)] for j in range(8)]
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
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-one", action="store_true", help="spoil one expected value, for the failing run")
    args = parser.parse_args()
    lanes = args.lanes
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Rounds in groups of eight, 16 cycles apart, with gaps between some groups
    rounds = []
    cycle = 4
    regs = model.Registers()
    for r in range(args.rounds):
        group = r % 8 == 0
        if group:
            kind = "zero" if r == 8 else "large" if r == 16 else rng.choice(("default", "random", "random", "zero"))
            regs = registers_of(rng, kind)
            if r and rng.random() < 0.4:
                cycle += rng.randrange(1, 40)
        window = window_of(rng, rng.choice(("random", "smooth", "smooth", "flat", "edges", "stripes")))
        source = source_of(rng, rng.choice(("random", "integer", "near", "near", "flat", "inverse")), window)
        pass2 = rng.random() < 0.5
        slots = []
        if not pass2 and rng.random() < 0.6:
            slots.append((0, 0, 0))
        for lane in range(lanes):
            if rng.random() > 0.15:
                slots.append((lane + 1, rng.randrange(-3, 4), rng.randrange(-3, 4)))
        if rng.random() < 0.05:
            slots = []
        rounds.append({"start": cycle, "group": group, "regs": regs, "window": window, "source": source,
                       "pass2": pass2, "slot": rng.randrange(4), "last": rng.random() < 0.5, "slots": slots})
        cycle += ROUND

    # Hand-off lines and expected candidates
    total = cycle + HAND_FIRST + lanes + 40
    lines = [None] * total
    sums_at = {}
    wsse_at = {}
    group_at = set()
    regs_from = []
    expected = []
    seen = {"den1 = 0": 0, "den2 = 0": 0, "num2 < 0": 0, "dist saturated": 0, "ssim < 0": 0}
    for index, rnd in enumerate(rounds):
        start = rnd["start"]
        source = rnd["source"]
        if rnd["group"]:
            group_at.add(start + HAND_FIRST)
            regs_from.append((start + 1, rnd["regs"]))
        for t in range(start + SUMS_FROM, start + HAND_FIRST + lanes + 1):
            sums_at[t] = (source.sum_s, source.sum_ss)
        for n, (slot, fx, fy) in enumerate(rnd["slots"]):
            sums = model.accumulate(model.predict(rnd["window"], fx, fy), source)
            terms = model.score(sums, source, rnd["regs"])
            seen["den1 = 0"] += terms["den1"] == 0
            seen["den2 = 0"] += terms["den2"] == 0
            seen["num2 < 0"] += terms["num2"] < 0
            seen["dist saturated"] += terms["dist"] == model.COST_MAX
            seen["ssim < 0"] += terms["ssim"] < 0
            hand = start + HAND_FIRST + slot
            tag = {"slot": rnd["slot"], "pass2": int(rnd["pass2"]), "first": int(slot == 0),
                   "last": int(rnd["last"] and n == len(rnd["slots"]) - 1), "fx": fx, "fy": fy}
            lines[hand] = (tag, sums)
            wsse_at[hand + WSSE_DELAY] = sums["wsse"]
            expected.append(dict(tag, hand=hand, deadline=start + DEADLINE, round=index,
                                 dist=terms["dist"], ssim=terms["ssim"], sse=sums["sse"]))
    if args.break_one and expected:
        expected[len(expected) // 2]["dist"] ^= 1

    # Fields the lane array does not promise outside their cycles are random
    words = []
    regs_now = model.Registers()
    changes = iter(regs_from + [(total + 1, None)])
    next_change = next(changes)
    for t in range(total):
        while t >= next_change[0]:
            regs_now = next_change[1]
            next_change = next(changes)
        entry = lines[t]
        if entry is None:
            tag_fields = [(0, 1), (rng.randrange(4), 2), (rng.randrange(2), 1), (rng.randrange(2), 1),
                          (rng.randrange(2), 1)]
            offsets = [(rng.randrange(8), 3), (rng.randrange(8), 3)]
            sums = [(rng.randrange(1 << 16), 16), (rng.randrange(1 << 26), 26), (rng.randrange(1 << 26), 26),
                    (rng.randrange(1 << 26), 26)]
        else:
            tag, s = entry
            tag_fields = [(1, 1), (tag["slot"], 2), (tag["pass2"], 1), (tag["first"], 1), (tag["last"], 1)]
            offsets = [(tag["fx"], 3), (tag["fy"], 3)]
            sums = [(s["sum_p"], 16), (s["sum_pp"], 26), (s["sum_ps"], 26), (s["sse"], 26)]
        wsse = wsse_at.get(t, rng.randrange(1 << 31))
        job = sums_at.get(t, (rng.randrange(1 << 16), rng.randrange(1 << 26)))
        fields = (tag_fields + [(int(t in group_at), 1)] + offsets + sums
                  + [(wsse, 31), (job[0], 16), (job[1], 26),
                     (regs_now.k_sse, 8), (regs_now.k_ssim, 16), (regs_now.c1, 20), (regs_now.c2, 24)])
        words.append(f"{bits_of(fields):064x}")

    with open(out / "stimulus.hex", "w") as handle:
        handle.write("\n".join(words) + "\n")
    with open(out / "expected.hex", "w") as handle:
        for e in expected:
            word = bits_of([(e["sse"], 26), (e["ssim"], 16), (e["dist"], 24), (e["fy"], 3), (e["fx"], 3),
                            (e["last"], 1), (e["first"], 1), (e["pass2"], 1), (e["slot"], 2),
                            (e["hand"], 20), (e["deadline"], 20), (e["round"], 12)])
            handle.write(f"{word:040x}\n")
    with open(out / "counts.txt", "w") as handle:
        handle.write(f"{total} {len(expected)}\n")
    print(f"{len(rounds)} rounds, {len(expected)} candidates, {total} cycles; "
          + ", ".join(f"{name}: {count}" for name, count in seen.items()))


if __name__ == "__main__":
    main()
