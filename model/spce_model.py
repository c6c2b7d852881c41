#!/usr/bin/env python3
"""Bit-exact reference model of the Poerava-SPCE results (results only, no timing)."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# interpolation filters by phase
TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

# candidate offsets in number order
PASS1_OFFSETS = ((0, 0), (-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2))
PASS2_STEPS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))

ONE = 16384
COST_MAX = (1 << 24) - 1
SAMPLE_MAX = 1023

WINDOW_SIZE = 17
WINDOW_BEATS = 12
CTU_SIZE = 64
CTU_BEATS = 512
LAMBDA_ENTRIES = 64


class ModelError(Exception):
    pass


def check_width(name, value, width, signed=False):
    if signed:
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        low, high = 0, (1 << width) - 1
    if not low <= value <= high:
        raise ModelError(f"{name} = {value} does not fit its {width} bits")
    return value


def to_signed(value, width):
    if value >> (width - 1) & 1:
        return value - (1 << width)
    return value


@dataclass(frozen=True)
class Registers:
    k_sse: int = 64
    k_ssim: int = 256
    c1: int = 428658
    c2: int = 3857925

    def words(self):
        return [self.k_sse, self.k_ssim, self.c1, self.c2]

    @classmethod
    def from_words(cls, words):
        if len(words) != 4:
            raise ModelError(f"register file needs 4 words, got {len(words)}")
        k_sse, k_ssim, c1, c2 = words
        return cls(k_sse & 0xFF, k_ssim & 0xFFFF, c1 & 0xFFFFF, c2 & 0xFFFFFF)


# Prediction

def split_offset(f):
    n = -1 if f < 0 else 0
    return n, f - 4 * n


def predict(window, fx, fy):
    """Prediction P[j][i] of the candidate at offset (fx, fy); window[r][c] is W(c, r)."""
    if not (-3 <= fx <= 3 and -3 <= fy <= 3):
        raise ModelError(f"offset ({fx}, {fy}) is outside the search range")
    nx, px = split_offset(fx)
    ny, py = split_offset(fy)
    hx = TAPS[px]
    hy = TAPS[py]

    h_rows = []
    for r in range(16):
        row = window[r]
        h_rows.append([sum(hx[k] * row[i + nx + k + 1] for k in range(8)) >> 2 for i in range(8)])

    prediction = []
    for j in range(8):
        out = []
        for i in range(8):
            if py == 0:
                q = h_rows[j + 4][i]
            else:
                q = sum(hy[k] * h_rows[j + ny + k + 1][i] for k in range(8)) >> 6
            out.append(min(SAMPLE_MAX, max(0, (q + 8) >> 4)))
        prediction.append(out)
    return prediction


# Source statistics

def block_stats(samples):
    total = sum(samples)
    squares = sum(s * s for s in samples)
    activity = 16 * squares - total * total
    weight = 20 - (activity.bit_length() >> 1)
    check_width("4x4 sum", total, 14)
    check_width("4x4 sum of squares", squares, 24)
    check_width("weight", weight, 5)
    return total, squares, weight


class SourceCtu:
    def __init__(self, samples):
        self.samples = samples
        self.stats = []
        for y4 in range(16):
            row = []
            for x4 in range(16):
                block = [samples[4 * y4 + v][4 * x4 + u] for v in range(4) for u in range(4)]
                row.append(block_stats(block))
            self.stats.append(row)


@dataclass
class BlockSource:
    samples: list
    weights: tuple
    sum_s: int
    sum_ss: int


def block_source(ctu, block_x, block_y):
    samples = [[ctu.samples[8 * block_y + j][8 * block_x + i] for i in range(8)] for j in range(8)]
    quadrants = [ctu.stats[2 * block_y + (q >> 1)][2 * block_x + (q & 1)] for q in range(4)]
    sum_s = check_width("sum_s", sum(s for s, _, _ in quadrants), 16)
    sum_ss = check_width("sum_ss", sum(ss for _, ss, _ in quadrants), 26)
    return BlockSource(samples, tuple(w for _, _, w in quadrants), sum_s, sum_ss)


# Accumulators

def accumulate(prediction, source):
    sum_p = sum_pp = sum_ps = sse = 0
    quadrant_sse = [0, 0, 0, 0]
    for j in range(8):
        for i in range(8):
            p = prediction[j][i]
            s = source.samples[j][i]
            d = p - s
            sum_p += p
            sum_pp += p * p
            sum_ps += p * s
            sse += d * d
            quadrant_sse[2 * (j >> 2) + (i >> 2)] += d * d
    wsse = sum(w * e for w, e in zip(source.weights, quadrant_sse))
    return {
        "sum_p": check_width("sum_p", sum_p, 16),
        "sum_pp": check_width("sum_pp", sum_pp, 26),
        "sum_ps": check_width("sum_ps", sum_ps, 26),
        "sse": check_width("sse", sse, 26),
        "wsse": check_width("wsse", wsse, 31),
    }


# SSIM and distortion

def reciprocal(m):
    if not 32768 <= m <= 65535:
        raise ModelError(f"reciprocal input {m} is not normalised")
    x = (m >> 9) % 64
    t = (131201 + 2 * x) // (258 + 4 * x)
    return (t * ((1 << 25) - m * t)) >> 17


def ratio(num, den):
    if num < 0:
        raise ModelError("ratio numerator must not be negative")
    if den == 0:
        return ONE
    s = den.bit_length() - 1 - 15
    if s >= 0:
        m = den >> s
        n = num >> s
    else:
        m = den << -s
        n = num << -s
    return min(ONE, (n * reciprocal(m)) >> 17)


def bits(v):
    c = 2 * v - 1 if v > 0 else -2 * v
    return 2 * ((c + 1).bit_length() - 1) + 1


def rate(lam, mvd_x, mvd_y, fx, fy):
    return (lam * (bits(mvd_x + fx) + bits(mvd_y + fy))) >> 4


def score(sums, source, regs):
    a = sums["sum_p"]
    b = source.sum_s
    num1 = check_width("num1", 2 * a * b + regs.c1, 34)
    den1 = check_width("den1", a * a + b * b + regs.c1, 34)
    num2 = check_width("num2", 2 * (64 * sums["sum_ps"] - a * b) + regs.c2, 35, signed=True)
    den2 = check_width("den2", (64 * sums["sum_pp"] - a * a) + (64 * source.sum_ss - b * b) + regs.c2, 34)
    q1 = ratio(num1, den1)
    q2 = -ratio(-num2, den2) if num2 < 0 else ratio(num2, den2)
    ssim = check_width("ssim", (q1 * q2) >> 14, 16, signed=True)
    dist = min(COST_MAX, (((sums["wsse"] >> 4) * regs.k_sse) >> 6) + (((ONE - ssim) * regs.k_ssim) >> 6))
    return {"num1": num1, "den1": den1, "num2": num2, "den2": den2, "q1": q1, "q2": q2, "ssim": ssim, "dist": dist}


# Search

@dataclass
class Candidate:
    number: int
    fx: int
    fy: int
    cost: int
    terms: dict = field(default_factory=dict)


def search(evaluate):
    """Run both passes; evaluate(number, fx, fy) returns a Candidate. Returns (candidates, pass-1 winner, best)."""
    candidates = []
    best = None
    for number, (fx, fy) in enumerate(PASS1_OFFSETS):
        candidate = evaluate(number, fx, fy)
        candidates.append(candidate)
        if best is None or candidate.cost < best.cost:
            best = candidate
    pass1 = best

    for k, (dx, dy) in enumerate(PASS2_STEPS):
        candidate = evaluate(9 + k, pass1.fx + dx, pass1.fy + dy)
        candidates.append(candidate)
        if candidate.cost < best.cost:
            best = candidate
    return candidates, pass1, best


# Job and result words

@dataclass(frozen=True)
class Job:
    tag: int
    mvd_x: int
    mvd_y: int
    qp: int
    block_x: int
    block_y: int
    src_half: int
    last: int
    window_row: int

    def word(self):
        check_width("tag", self.tag, 10)
        check_width("mvd_x", self.mvd_x, 13, signed=True)
        check_width("mvd_y", self.mvd_y, 13, signed=True)
        check_width("qp", self.qp, 6)
        check_width("block_x", self.block_x, 3)
        check_width("block_y", self.block_y, 3)
        check_width("src_half", self.src_half, 1)
        check_width("last", self.last, 1)
        check_width("window_row", self.window_row, 14, signed=True)
        return (self.tag
                | (self.mvd_x & 0x1FFF) << 10
                | (self.mvd_y & 0x1FFF) << 23
                | self.qp << 36
                | self.block_x << 42
                | self.block_y << 45
                | self.src_half << 48
                | self.last << 49
                | (self.window_row & 0x3FFF) << 50)

    @classmethod
    def from_word(cls, word):
        return cls(
            tag=word & 0x3FF,
            mvd_x=to_signed(word >> 10 & 0x1FFF, 13),
            mvd_y=to_signed(word >> 23 & 0x1FFF, 13),
            qp=word >> 36 & 0x3F,
            block_x=word >> 42 & 7,
            block_y=word >> 45 & 7,
            src_half=word >> 48 & 1,
            last=word >> 49 & 1,
            window_row=to_signed(word >> 50 & 0x3FFF, 14),
        )


@dataclass
class JobResult:
    index: int
    job: Job
    ctu: int
    lam: int
    source: BlockSource
    candidates: list
    pass1: Candidate
    best: Candidate

    def word(self):
        best = self.best
        sse = best.terms["sse"]
        return (self.job.tag
                | (best.fx & 7) << 10
                | (best.fy & 7) << 13
                | best.cost << 16
                | (best.terms["ssim"] & 0xFFFF) << 40
                | sse << 56)


def score_job(job, window, source, lam, regs, index=0, ctu=0):
    def evaluate(number, fx, fy):
        sums = accumulate(predict(window, fx, fy), source)
        terms = dict(sums)
        terms.update(score(sums, source, regs))
        terms["rate"] = rate(lam, job.mvd_x, job.mvd_y, fx, fy)
        cost = min(COST_MAX, terms["dist"] + terms["rate"])
        return Candidate(number, fx, fy, cost, terms)

    candidates, pass1, best = search(evaluate)
    return JobResult(index, job, ctu, lam, source, candidates, pass1, best)


# Streams

def unpack_window(beats):
    if len(beats) != WINDOW_BEATS:
        raise ModelError("a window is 12 reference beats")
    lines = [beats[2 * k] | beats[2 * k + 1] << 256 for k in range(6)]
    return [[lines[r // 3] >> (170 * (r % 3) + 10 * c) & 0x3FF for c in range(WINDOW_SIZE)]
            for r in range(WINDOW_SIZE)]


def pack_window(window, filler=None):
    """Reference beats of window[r][c]; filler(line, bit_count) gives the ignored bits, zero by default."""
    beats = []
    for k in range(6):
        line = 0
        for r in range(3 * k, min(3 * k + 3, WINDOW_SIZE)):
            for c in range(WINDOW_SIZE):
                line |= check_width("window sample", window[r][c], 10) << (170 * (r % 3) + 10 * c)
        if filler is not None:
            used = 510 if k < 5 else 340
            line |= filler(512 - used) << used
        beats.append(line & (1 << 256) - 1)
        beats.append(line >> 256)
    return beats


def unpack_ctu(beats):
    if len(beats) != CTU_BEATS:
        raise ModelError("a CTU is 512 source beats")
    samples = [[0] * CTU_SIZE for _ in range(CTU_SIZE)]
    for b, beat in enumerate(beats):
        for k in range(8):
            samples[b // 8][8 * (b % 8) + k] = beat >> 16 * k & 0x3FF
    return samples


def pack_ctu(samples, filler=None):
    """Source beats of samples[row][column]; filler(6) gives each sample's ignored bits, zero by default."""
    beats = []
    for b in range(CTU_BEATS):
        beat = 0
        for k in range(8):
            value = check_width("source sample", samples[b // 8][8 * (b % 8) + k], 10)
            if filler is not None:
                value |= filler(6) << 10
            beat |= value << 16 * k
        beats.append(beat)
    return beats


def assign_ctus(job_words, ctu_count):
    """CTU number of every job. CTU k goes to half k mod 2, and a half moves on after a job with last set."""
    current = [0, 1]
    numbers = []
    for index, word in enumerate(job_words):
        job = Job.from_word(word)
        number = current[job.src_half]
        if number >= ctu_count:
            raise ModelError(f"job {index} names source half {job.src_half}, which receives no further CTU")
        numbers.append(number)
        if job.last:
            current[job.src_half] += 2
    left = [n for n in range(ctu_count) if n >= current[n % 2]]
    if left:
        raise ModelError(f"CTUs {left} are never released by a job with last set")
    return numbers


def score_stream_job(index, src_beats, ref_beats, job_words, lambdas, regs, number, ctus):
    job = Job.from_word(job_words[index])
    if number not in ctus:
        ctus[number] = SourceCtu(unpack_ctu(src_beats[CTU_BEATS * number:CTU_BEATS * (number + 1)]))
    window = unpack_window(ref_beats[WINDOW_BEATS * index:WINDOW_BEATS * (index + 1)])
    source = block_source(ctus[number], job.block_x, job.block_y)
    lam = check_width("lambda", lambdas[job.qp], 21)
    return score_job(job, window, source, lam, regs, index, number)


def check_stream(src_beats, ref_beats, job_words, lambdas):
    if len(src_beats) % CTU_BEATS:
        raise ModelError(f"{len(src_beats)} source beats is not a whole number of CTUs")
    if len(ref_beats) != WINDOW_BEATS * len(job_words):
        raise ModelError(f"{len(ref_beats)} reference beats for {len(job_words)} jobs")
    if len(lambdas) != LAMBDA_ENTRIES:
        raise ModelError("the lambda table has 64 entries")
    return assign_ctus(job_words, len(src_beats) // CTU_BEATS)


def run_stream(src_beats, ref_beats, job_words, lambdas, regs, only=None):
    """Score a stream that starts after reset, every job or only job number only. Job n takes window n."""
    numbers = check_stream(src_beats, ref_beats, job_words, lambdas)
    ctus = {}
    indices = range(len(job_words)) if only is None else [only]
    return [score_stream_job(n, src_beats, ref_beats, job_words, lambdas, regs, numbers[n], ctus) for n in indices]


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            if value < 0 or value >> 4 * digits:
                raise ModelError(f"{path}: {value:#x} does not fit {digits} hex digits")
            handle.write(f"{value:0{digits}x}\n")


@dataclass
class Case:
    path: Path
    counts: list
    lambdas: list
    regs: Registers
    src: list
    ref: list
    jobs: list
    expected: list


def load_case(case_dir, alternate=False):
    path = Path(case_dir)
    counts = read_hex(path / "counts.hex")
    regs_file, res_file = ("regs_alt.hex", "res_alt.hex") if alternate else ("regs.hex", "res.hex")
    case = Case(
        path=path,
        counts=counts,
        lambdas=read_hex(path / "lambda.hex"),
        regs=Registers.from_words(read_hex(path / regs_file)),
        src=read_hex(path / "src.hex"),
        ref=read_hex(path / "ref.hex"),
        jobs=read_hex(path / "job.hex"),
        expected=read_hex(path / res_file),
    )
    found = [len(case.src), len(case.ref), len(case.jobs), len(case.expected)]
    if counts != found or len(case.expected) != len(case.jobs):
        raise ModelError(f"{path}: counts.hex says {counts}, the files hold {found}")
    return case


def run_case(case, only=None):
    return run_stream(case.src, case.ref, case.jobs, case.lambdas, case.regs, only)


# Command line

TRACE_COLUMNS = ("sum_p", "sum_pp", "sum_ps", "sse", "wsse", "num1", "den1", "num2", "den2",
                 "q1", "q2", "ssim", "dist", "rate")


def print_trace(result, regs, expected=None, out=sys.stdout):
    job = result.job
    source = result.source
    print(f"job {result.index}  tag {job.tag:#05x}  CTU {result.ctu} in half {job.src_half}"
          f"  block ({job.block_x}, {job.block_y})  last {job.last}", file=out)
    print(f"mvd ({job.mvd_x}, {job.mvd_y})  qp {job.qp}  lambda {result.lam}  window_row {job.window_row}", file=out)
    print(f"sum_s {source.sum_s}  sum_ss {source.sum_ss}  weights {list(source.weights)}", file=out)
    print(f"k_sse {regs.k_sse}  k_ssim {regs.k_ssim}  c1 {regs.c1}  c2 {regs.c2}", file=out)
    print(file=out)

    header = ["no", "fx", "fy"] + list(TRACE_COLUMNS) + ["cost"]
    rows = [[str(c.number), str(c.fx), str(c.fy)] + [str(c.terms[name]) for name in TRACE_COLUMNS] + [str(c.cost)]
            for c in result.candidates]
    widths = [max(len(header[k]), *(len(row[k]) for row in rows)) for k in range(len(header))]
    print("  ".join(h.rjust(w) for h, w in zip(header, widths)), file=out)
    for row in rows:
        print("  ".join(v.rjust(w) for v, w in zip(row, widths)), file=out)
    print(file=out)

    pass1 = result.pass1
    best = result.best
    print(f"pass-1 winner {pass1.number} at ({pass1.fx}, {pass1.fy}), cost {pass1.cost}", file=out)
    print(f"winner {best.number} at ({best.fx}, {best.fy}), cost {best.cost}", file=out)
    print(f"result {result.word():024x}", file=out)
    if expected is not None:
        print(f"file   {expected:024x}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Poerava-SPCE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="print every candidate of one job")
    trace.add_argument("case_dir")
    trace.add_argument("--job", type=int, required=True)
    trace.add_argument("--alt", action="store_true", help="use regs_alt.hex")
    check = commands.add_parser("check", help="score a case and compare with its expected results")
    check.add_argument("case_dir")
    check.add_argument("--alt", action="store_true", help="use regs_alt.hex and res_alt.hex")
    args = parser.parse_args(argv)

    try:
        case = load_case(args.case_dir, args.alt)
        if args.command == "trace":
            if not 0 <= args.job < len(case.jobs):
                raise ModelError(f"job {args.job} is not in {args.case_dir} ({len(case.jobs)} jobs)")
            result = run_case(case, args.job)[0]
            print_trace(result, case.regs, case.expected[args.job])
            return 0

        results = run_case(case)
        mismatches = [(r.index, r.word(), e) for r, e in zip(results, case.expected) if r.word() != e]
        for index, got, expected in mismatches[:20]:
            print(f"job {index}: model {got:024x}, file {expected:024x}")
        print(f"{args.case_dir}: {len(results)} jobs, {len(mismatches)} mismatches")
        return 1 if mismatches else 0
    except (ModelError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
