#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spce_model as model  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
LAMBDA_LIMIT = (1 << 21) - 1


def sample(value):
    return min(model.SAMPLE_MAX, max(0, math.floor(value + 0.5)))


def realistic_lambdas():
    # qp is the QP plus the 10-bit offset of 12. The SSE lambda 0.57 * 2^((QP - 12) / 3) is scaled by 16 for
    # 10-bit samples and by 16 again for the four fraction bits.
    return [min(LAMBDA_LIMIT, round(0.57 * 2 ** ((qp - 24) / 3) * 256)) for qp in range(64)]


# Content

class Scene:
    """A smooth picture with edges, blobs and texture, defined at any real position of the CTU plane."""

    def __init__(self, rng, contrast=1.0):
        self.base = rng.uniform(200, 800)
        self.gx = rng.uniform(-4, 4) * contrast
        self.gy = rng.uniform(-4, 4) * contrast
        self.edges = []
        for _ in range(rng.randint(0, 3)):
            angle = rng.uniform(0, 2 * math.pi)
            self.edges.append((math.cos(angle), math.sin(angle), rng.uniform(-8, 72), rng.uniform(-8, 72),
                               rng.choice((-1, 1)) * rng.uniform(80, 500) * contrast, rng.uniform(0.4, 4)))
        self.blobs = []
        for _ in range(rng.randint(0, 3)):
            self.blobs.append((rng.uniform(-8, 72), rng.uniform(-8, 72), rng.uniform(2, 12),
                               rng.choice((-1, 1)) * rng.uniform(50, 300) * contrast))
        self.waves = []
        for _ in range(rng.randint(0, 3)):
            angle = rng.uniform(0, 2 * math.pi)
            frequency = rng.uniform(0.03, 0.3)
            self.waves.append((frequency * math.cos(angle), frequency * math.sin(angle), rng.uniform(0, 2 * math.pi),
                               rng.uniform(10, 120) * contrast, rng.uniform(-8, 72), rng.uniform(-8, 72),
                               rng.uniform(10, 40)))
        self.noise = rng.uniform(0.5, 5)

    def value(self, x, y):
        v = self.base + self.gx * (x - 32) + self.gy * (y - 32)
        for cx, cy, px, py, height, width in self.edges:
            v += 0.5 * height * math.tanh(((x - px) * cx + (y - py) * cy) / width)
        for bx, by, radius, height in self.blobs:
            v += height * math.exp(-((x - bx) ** 2 + (y - by) ** 2) / (2 * radius * radius))
        for kx, ky, phase, height, ex, ey, radius in self.waves:
            envelope = math.exp(-((x - ex) ** 2 + (y - ey) ** 2) / (2 * radius * radius))
            v += height * envelope * math.sin(2 * math.pi * (kx * x + ky * y) + phase)
        return v


def scene_ctu(rng, scene):
    return [[sample(scene.value(x, y) + rng.gauss(0, scene.noise)) for x in range(64)] for y in range(64)]


def scene_window(rng, scene, block_x, block_y, tx, ty):
    # The source block matches the window at quarter-pel offset (tx, ty).
    x0 = 8 * block_x - 4 - tx / 4
    y0 = 8 * block_y - 4 - ty / 4
    return [[sample(scene.value(x0 + c, y0 + r) + rng.gauss(0, scene.noise)) for c in range(17)] for r in range(17)]


def random_window(rng):
    return [[rng.randrange(1024) for _ in range(17)] for _ in range(17)]


def true_offset(rng):
    u = rng.random()
    if u < 0.2:
        return 0, 0
    if u < 0.55:
        return rng.choice(model.PASS1_OFFSETS[1:])
    while True:
        tx, ty = rng.randint(-3, 3), rng.randint(-3, 3)
        if tx % 2 or ty % 2:
            return tx, ty


def vector_difference(rng):
    u = rng.random()
    if u < 0.35:
        return rng.randint(-8, 8)
    if u < 0.85:
        return rng.randint(-300, 300)
    return rng.randint(-4096, 4095)


def morton_blocks():
    order = []
    for n in range(64):
        x = (n & 1) | (n >> 1 & 2) | (n >> 2 & 4)
        y = (n >> 1 & 1) | (n >> 2 & 2) | (n >> 3 & 4)
        order.append((x, y))
    return order


# Streams

class Stream:
    def __init__(self, rng, ctu_row=None):
        self.rng = rng
        self.ctu_row = rng.randint(0, 67) if ctu_row is None else ctu_row
        self.ctus = []
        self.jobs = []
        self.windows = []

    def add_ctu(self, samples):
        self.ctus.append(samples)
        return len(self.ctus) - 1

    def add_job(self, ctu, block_x, block_y, mvd_x, mvd_y, qp, last, window, tag=None, window_row=None):
        if window_row is None:
            window_row = 64 * self.ctu_row + 8 * block_y + self.rng.randint(-64, 64) - 4
        job = model.Job(tag=self.rng.randrange(1024) if tag is None else tag, mvd_x=mvd_x, mvd_y=mvd_y, qp=qp,
                        block_x=block_x, block_y=block_y, src_half=ctu % 2, last=int(last),
                        window_row=window_row)
        self.jobs.append(job)
        self.windows.append(window)
        return job

    def beats(self, filler_rng=None):
        src_filler = ref_filler = None
        if filler_rng is not None:
            src_filler = ref_filler = filler_rng.getrandbits
        src = [beat for samples in self.ctus for beat in model.pack_ctu(samples, src_filler)]
        ref = [beat for window in self.windows for beat in model.pack_window(window, ref_filler)]
        return src, ref, [job.word() for job in self.jobs]


def write_case(name, stream, lambdas, regs, regs_alt=None, junk_seed=None, out_dir=None):
    path = (out_dir or REPO / "tests" / "cases") / name
    path.mkdir(parents=True, exist_ok=True)
    src, ref, jobs = stream.beats(random.Random(junk_seed) if junk_seed is not None else None)
    results = model.run_stream(src, ref, jobs, lambdas, regs)

    model.write_hex(path / "counts.hex", [len(src), len(ref), len(jobs), len(results)], 8)
    model.write_hex(path / "lambda.hex", lambdas, 6)
    model.write_hex(path / "regs.hex", regs.words(), 8)
    model.write_hex(path / "src.hex", src, 32)
    model.write_hex(path / "ref.hex", ref, 64)
    model.write_hex(path / "job.hex", jobs, 16)
    model.write_hex(path / "res.hex", [r.word() for r in results], 24)
    outcome = {"default": results}
    if regs_alt is not None:
        alternate = model.run_stream(src, ref, jobs, lambdas, regs_alt)
        model.write_hex(path / "regs_alt.hex", regs_alt.words(), 8)
        model.write_hex(path / "res_alt.hex", [r.word() for r in alternate], 24)
        outcome["alternate"] = alternate

    # read back through the model's own file reader
    for alt in ([False, True] if regs_alt is not None else [False]):
        case = model.load_case(path, alt)
        again = [r.word() for r in model.run_case(case)]
        if again != case.expected:
            raise model.ModelError(f"{path}: results read back differ")
    return outcome


# Cases

def require(condition, what):
    if not condition:
        raise model.ModelError(f"the generated case misses its purpose: {what}")


def workload(out_dir):
    rng = random.Random(20260101)
    stream = Stream(rng)
    lambdas = realistic_lambdas()
    for c in range(8):
        scene = Scene(rng)
        ctu = stream.add_ctu(scene_ctu(rng, scene))
        for n, (bx, by) in enumerate(morton_blocks()):
            tx, ty = true_offset(rng)
            qp = rng.randint(24, 54) if rng.random() < 0.9 else rng.randrange(64)
            stream.add_job(ctu, bx, by, vector_difference(rng), vector_difference(rng), qp, n == 63,
                           scene_window(rng, scene, bx, by, tx, ty))
    outcome = write_case("workload", stream, lambdas, model.Registers(), out_dir=out_dir)
    winners = Counter(r.best.number for r in outcome["default"])
    require(min(winners[n] for n in range(17)) >= 8, "every candidate number wins at least 8 jobs")
    return outcome


def random_content_jobs(rng, stream, ctu, scene, count):
    for n in range(count):
        bx, by = rng.randrange(8), rng.randrange(8)
        if rng.random() < 0.25:
            window = random_window(rng)
        else:
            tx, ty = true_offset(rng)
            window = scene_window(rng, scene, bx, by, tx, ty)
        stream.add_job(ctu, bx, by, vector_difference(rng), vector_difference(rng), rng.randrange(64),
                       n == count - 1, window)


def random_ctu(rng, scene):
    samples = scene_ctu(rng, scene)
    # a few blocks of plain noise
    for _ in range(rng.randint(0, 12)):
        bx, by = rng.randrange(8), rng.randrange(8)
        for y in range(8 * by, 8 * by + 8):
            for x in range(8 * bx, 8 * bx + 8):
                samples[y][x] = rng.randrange(1024)
    return samples


def random_case(name, seed, jobs_per_ctu, out_dir, regs_alt=None, regs=None, last_ctu=None):
    rng = random.Random(seed)
    stream = Stream(rng)
    for count in jobs_per_ctu:
        scene = Scene(rng, contrast=rng.uniform(0.3, 1.5))
        ctu = stream.add_ctu(random_ctu(rng, scene))
        random_content_jobs(rng, stream, ctu, scene, count)
    if last_ctu:
        last_ctu(stream)
    return write_case(name, stream, realistic_lambdas(), regs or model.Registers(), regs_alt, junk_seed=seed + 1,
                      out_dir=out_dir)


def black_ctu(stream):
    # A flat window at 925 over a black block: wsse = 1280 * 925^2, and with K_SSE at 255 the weighted SSE term is
    # 2^28 plus less than 2^23, so only bit 28 of that term saturates the distortion.
    ctu = stream.add_ctu([[0] * 64 for _ in range(64)])
    stream.add_job(ctu, 7, 7, 0, 0, 30, True, [[925] * 17 for _ in range(17)])


def stalls(out_dir):
    regs = model.Registers(k_sse=255)
    outcome = random_case("stalls", 31, (40, 1, 23), out_dir, regs=regs, last_ctu=black_ctu)
    last = outcome["default"][-1].best
    weighted = ((last.terms["wsse"] >> 4) * regs.k_sse) >> 6
    require(1 << 28 <= weighted < (1 << 28) + (1 << 23), "the last job's weighted SSE term just past 2^28")
    require(last.terms["dist"] == model.COST_MAX, "the last job's distortion saturated by that term")
    return outcome


def reset(out_dir):
    return random_case("reset", 47, (32, 32), out_dir)


def single(out_dir):
    rng = random.Random(53)
    stream = Stream(rng)
    scene = Scene(rng)
    ctu = stream.add_ctu(scene_ctu(rng, scene))
    for n in range(6):
        bx, by = rng.randrange(8), rng.randrange(8)
        tx, ty = true_offset(rng)
        stream.add_job(ctu, bx, by, vector_difference(rng), vector_difference(rng), rng.randint(24, 54), n == 5,
                       scene_window(rng, scene, bx, by, tx, ty))
    return write_case("single", stream, realistic_lambdas(), model.Registers(), junk_seed=54, out_dir=out_dir)


def regs_case(out_dir):
    rng = random.Random(61)
    stream = Stream(rng)
    for c in range(2):
        scene = Scene(rng)
        ctu = stream.add_ctu(scene_ctu(rng, scene))
        for n in range(32):
            bx, by = rng.randrange(8), rng.randrange(8)
            tx, ty = true_offset(rng)
            stream.add_job(ctu, bx, by, vector_difference(rng), vector_difference(rng), rng.randint(24, 54),
                           n == 31, scene_window(rng, scene, bx, by, tx, ty))
    alternate = model.Registers(k_sse=128, k_ssim=1000, c1=150000, c2=1200000)
    outcome = write_case("regs", stream, realistic_lambdas(), model.Registers(), alternate, junk_seed=62,
                         out_dir=out_dir)
    require(sum(a.best.number != r.best.number for a, r in zip(outcome["alternate"], outcome["default"])) >= 8,
            "the alternate registers change at least 8 winners")
    return outcome


def integer_window(rng, scene, samples, block_x, block_y):
    # the integer block is the source block itself, the rest comes from the scene
    window = []
    for r in range(17):
        row = []
        for c in range(17):
            x, y = 8 * block_x + c - 4, 8 * block_y + r - 4
            if 0 <= x < 64 and 0 <= y < 64:
                row.append(samples[y][x])
            else:
                row.append(sample(scene.value(x, y) + rng.gauss(0, scene.noise)))
        window.append(row)
    return window


def flip_lambda(job, window, source, regs):
    """Smallest lambda at which the integer position stops winning, or None."""
    def integer_wins(lam):
        return model.score_job(job, window, source, lam, regs).best.number == 0

    if not integer_wins(0) or integer_wins(LAMBDA_LIMIT):
        return None
    low, high = 0, LAMBDA_LIMIT
    while high - low > 1:
        middle = (low + high) // 2
        if integer_wins(middle):
            low = middle
        else:
            high = middle
    return high


def integer(out_dir):
    rng = random.Random(71)
    stream = Stream(rng)
    regs = model.Registers()
    lambdas = realistic_lambdas()
    scene = Scene(rng, contrast=0.6)
    samples = scene_ctu(rng, scene)
    ctu_stats = model.SourceCtu(samples)
    ctu = stream.add_ctu(samples)
    blocks = rng.sample(range(64), 64)

    def take_block():
        b = blocks.pop()
        return b % 8, b // 8

    # integer position wins: exact source, and mvd 0 with a large lambda for half of them
    for n in range(16):
        bx, by = take_block()
        window = integer_window(rng, scene, samples, bx, by)
        if n < 8:
            mvd_x = mvd_y = 0
            qp = rng.randint(36, 47)
        else:
            mvd_x, mvd_y = vector_difference(rng), vector_difference(rng)
            qp = rng.randint(24, 35)
        stream.add_job(ctu, bx, by, mvd_x, mvd_y, qp, False, window)

    # Pairs at the flip point: the first job of a pair narrowly loses, the second narrowly wins.
    pulls = [(2, 2), (2, 0), (0, -2), (-2, 2), (1, 1), (-1, 0), (3, -3), (2, -1)]
    for pair, (mx, my) in enumerate(pulls):
        qp = 48 + 2 * pair
        while True:
            bx, by = take_block()
            window = integer_window(rng, scene, samples, bx, by)
            source = model.block_source(ctu_stats, bx, by)
            probe = model.Job(0, mx, my, qp, bx, by, 0, 0, 0)
            flip = flip_lambda(probe, window, source, regs)
            if flip is not None:
                break
        lambdas[qp] = flip
        lambdas[qp + 1] = flip - 1
        stream.add_job(ctu, bx, by, mx, my, qp, False, window)
        stream.add_job(ctu, bx, by, mx, my, qp + 1, pair == len(pulls) - 1, window)
    outcome = write_case("integer", stream, lambdas, regs, junk_seed=72, out_dir=out_dir)

    winners = [r.best.number for r in outcome["default"]]
    require(winners[:16] == [0] * 16, "the integer position wins jobs 0 to 15")
    require(all(w != 0 for w in winners[16::2]) and all(w == 0 for w in winners[17::2]),
            "the integer position narrowly loses and wins in turn from job 16")
    return outcome


def pattern_block(name, rng):
    """8x8 test pattern as rows."""
    if name == "zero":
        return [[0] * 8 for _ in range(8)]
    if name == "full":
        return [[1023] * 8 for _ in range(8)]
    if name == "checker":
        return [[1023 * ((i + j) % 2) for i in range(8)] for j in range(8)]
    if name == "inverse":
        return [[1023 * ((i + j + 1) % 2) for i in range(8)] for j in range(8)]
    if name == "columns":
        return [[1023 * (i % 4 >= 2) for i in range(8)] for j in range(8)]
    if name == "extreme":
        return [[1023 * rng.randrange(2) for i in range(8)] for j in range(8)]
    if name == "nearflat":
        block = [[512] * 8 for _ in range(8)]
        block[rng.randrange(8)][rng.randrange(8)] = 513
        return block
    if name == "flat":
        level = rng.randrange(1024)
        return [[level] * 8 for _ in range(8)]
    return [[rng.randrange(1024) for _ in range(8)] for _ in range(8)]


def pattern_window(name, rng):
    """17x17 window of a repeating pattern, so every candidate sees the same kind of content."""
    if name in ("checker", "inverse", "columns", "zero", "full"):
        tile = pattern_block(name, rng)
        return [[tile[r % 8][c % 8] for c in range(17)] for r in range(17)]
    if name == "nearflat":
        window = [[512] * 17 for _ in range(17)]
        window[rng.randint(4, 11)][rng.randint(4, 11)] = 513
        return window
    if name == "flat":
        level = rng.randrange(1024)
        return [[level] * 17 for _ in range(17)]
    if name == "extreme":
        return [[1023 * rng.randrange(2) for _ in range(17)] for _ in range(17)]
    return random_window(rng)


def edges(out_dir):
    rng = random.Random(83)
    stream = Stream(rng)
    regs = model.Registers(k_sse=255, k_ssim=65535, c1=0, c2=0)

    lambdas = [rng.randrange(LAMBDA_LIMIT + 1) for _ in range(64)]
    lambdas[0] = 0
    lambdas[1] = LAMBDA_LIMIT
    lambdas[2] = 1
    lambdas[3] = 1 << 20
    lambdas[4:12] = realistic_lambdas()[40:48]

    # source blocks in a fixed layout, the window beside each job says what it is scored against
    layout = ["zero", "full", "checker", "inverse", "columns", "extreme", "nearflat", "flat", "random"]
    plans = [
        ("zero", "zero"), ("zero", "zero"), ("full", "full"), ("flat", "flat"), ("checker", "checker"),
        ("inverse", "checker"), ("checker", "inverse"), ("columns", "columns"), ("extreme", "extreme"),
        ("nearflat", "nearflat"), ("nearflat", "flat"), ("flat", "nearflat"), ("zero", "full"), ("full", "zero"),
        ("checker", "zero"), ("zero", "checker"), ("random", "random"), ("extreme", "checker"),
        ("full", "checker"), ("columns", "inverse"), ("random", "zero"), ("nearflat", "nearflat"),
        ("flat", "flat"), ("random", "full"),
    ]
    vectors = [(4095, 4095), (-4096, -4096), (4095, -4096), (-4096, 4095), (0, 0), (-4095, 1), (2047, -2048),
               (-1, 4094)]

    for c in range(2):
        samples = [[0] * 64 for _ in range(64)]
        where = {}
        for b in range(64):
            bx, by = b % 8, b // 8
            name = layout[(b + 3 * c) % len(layout)]
            where.setdefault(name, []).append((bx, by))
            block = pattern_block(name, rng)
            for j in range(8):
                for i in range(8):
                    samples[8 * by + j][8 * bx + i] = block[j][i]
        ctu = stream.add_ctu(samples)

        for n, (window_name, source_name) in enumerate(plans):
            bx, by = rng.choice(where[source_name])
            mvd_x, mvd_y = vectors[(n + c) % len(vectors)] if n % 3 else (vector_difference(rng),
                                                                          vector_difference(rng))
            qp = (n + 5 * c) % 12
            window_row = rng.choice((-8192, 8191, -1, 0)) if n % 4 == 0 else None
            tag = rng.choice((0, 1023, 0x2AA, 0x155)) if n % 5 == 0 else None
            stream.add_job(ctu, bx, by, mvd_x, mvd_y, qp, n == len(plans) - 1, pattern_window(window_name, rng),
                           tag=tag, window_row=window_row)
    outcome = write_case("edges", stream, lambdas, regs, junk_seed=84, out_dir=out_dir)

    candidates = [(r, c) for r in outcome["default"] for c in r.candidates]
    require(any(c.terms["den1"] == 0 for _, c in candidates), "den1 = 0")
    require(any(c.terms["den2"] == 0 for _, c in candidates), "den2 = 0")
    require(any(0 < c.terms["den2"] < 1 << 15 for _, c in candidates), "a den2 that is shifted left")
    require(any(c.terms["q2"] < -16000 for _, c in candidates), "q2 near -1.0")
    require(any(c.terms["dist"] == model.COST_MAX for _, c in candidates), "dist saturated")
    require(any(c.terms["dist"] < c.cost == model.COST_MAX for _, c in candidates), "cost saturated by the rate")
    require(any(model.bits(r.job.mvd_x + c.fx) == 27 for r, c in candidates), "27 bits")
    require(any(c.terms["wsse"] >> 30 for _, c in candidates), "wsse above 2^30")
    require(any(r.best.number == 0 and any(c.cost == r.best.cost for c in r.candidates[1:])
                for r in outcome["default"]), "a tie resolved to the integer position")
    return outcome


CASES = {
    "workload": workload,
    "stalls": stalls,
    "single": single,
    "integer": integer,
    "edges": edges,
    "regs": regs_case,
    "reset": reset,
}


# Summary

def summary(name, outcome):
    results = outcome["default"]
    winners = Counter(r.best.number for r in results)
    counts = Counter()
    for r in results:
        if any(c.cost == r.best.cost and c.number != r.best.number for c in r.candidates):
            counts["equal cost to winner"] += 1
        for c in r.candidates:
            t = c.terms
            counts["den1 = 0"] += t["den1"] == 0
            counts["den2 = 0"] += t["den2"] == 0
            counts["num2 < 0"] += t["num2"] < 0
            counts["sse = 0"] += t["sse"] == 0
            counts["dist saturated"] += t["dist"] == model.COST_MAX
            counts["cost saturated"] += c.cost == model.COST_MAX
        counts["weight 7"] += 7 in r.source.weights
        counts["weight 20"] += 20 in r.source.weights
    largest_bits = max(model.bits(r.job.mvd_x + c.fx) for r in results for c in r.candidates)
    print(f"{name}: {len(results)} jobs")
    print("  winners " + " ".join(f"{n}:{winners[n]}" for n in range(17)))
    seen = [f"{key} {value}" for key, value in counts.items() if value]
    if seen:
        print("  " + ", ".join(seen))
    print(f"  largest bits {largest_bits}, ssim {min(r.best.terms['ssim'] for r in results)}"
          f" to {max(r.best.terms['ssim'] for r in results)}")
    if "alternate" in outcome:
        changed = sum(a.best.number != r.best.number for a, r in zip(outcome["alternate"], results))
        print(f"  winner changes under the alternate registers: {changed}")


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default: " + " ".join(CASES))
    parser.add_argument("--out", type=Path, help="folder for the cases, tests/cases by default")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")
    for name in args.cases or CASES:
        summary(name, CASES[name](args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
